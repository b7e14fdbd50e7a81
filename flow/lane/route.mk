# Lane clock tree, routing and finishing settings

include $(dir $(DESIGN_CONFIG))config.mk

# Clock tree
export PRE_CTS_TCL = $(LTM_ROOT)/flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LTM_ROOT)/flow/post_cts.tcl
export LTM_ROOT
export LTM_SDC := $(SDC_FILE)
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# Port registers
# A port register clocked more than 15 ps after the mean arrival is moved one
# level up the tree (flow/port_clock.tcl). In the first routed lane they came
# 40 to 64 ps late, against the 47 ps that sign-off allows.
export LTM_PORT_ADVANCE_ABOVE = 15

# Repair margins
# Hold inside the lane reads a few ps worse in the assembled top than alone.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Finishing
# The SRAM views have no layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fake.*
