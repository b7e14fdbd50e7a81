# Lane clock tree, routing and finishing settings

include $(dir $(DESIGN_CONFIG))config.mk

# Clock tree
export PRE_CTS_TCL = $(LTM_ROOT)/flow/lane/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LTM_ROOT)/flow/lane/post_cts.tcl
export LTM_ROOT
export LTM_SDC := $(SDC_FILE)
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# Clock plan
# The tree builder balances the branches behind clock gates against the
# ungated tree only coarsely (registers from 384 to 553 ps at SS on the
# placement's wire estimate). flow/lane/clock_plan.tcl takes single-load
# buffers out of branches that come late and delays every branch that comes
# earlier than the 95th percentile of the ungated registers by BUFx4 stages
# (24 ps each at SS). It stops the flow if a class of sinks leaves its
# window around the registers' mean at SS or FF: 45 ps for the registers,
# since a few small gated branches stay up to 50 ps late where the tree's
# buffers above them also drive early branches. The SRAM clock pins sit on
# a tree of their own, 30 ps ahead of the registers' mean at SS and 25 ps at
# FF (where the SRAM tree's longer wires weigh more), within 25 ps. Their
# root's delay comes in BUFx4 stages of 24 ps at SS, and stages are then
# swapped one at a time for the SLVT twin, about 5 ps faster at SS, to
# bring the pins onto the lead at SS.
export LTM_CLOCK_TARGET_QUANTILE = 0.95
export LTM_CLOCK_REGISTER_WINDOW = 45
export LTM_CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export LTM_CLOCK_DELAY_STEP = 24
export LTM_CLOCK_DELAY_PASSES = 6
export LTM_CLOCK_RELOCATE = 25
export LTM_SRAM_LEAD = 30
export LTM_SRAM_LEAD_FAST = 25
export LTM_SRAM_WINDOW = 25
export LTM_SRAM_TRIM_BUFFER = BUFx4_ASAP7_75t_SL
export LTM_SRAM_COLUMN_WIDTH = 30
export LTM_SRAM_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export LTM_SRAM_COLUMN_BUFFER = BUFx8_ASAP7_75t_L
export LTM_SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_L

# Repair margins
# Hold inside the lane reads a few ps worse in the assembled top than alone.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Finishing
# The SRAM views have no layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fake.*
