# Top clock tree, routing and finishing settings

include $(dir $(DESIGN_CONFIG))config.mk

# Clock tree
export PRE_CTS_TCL = $(LTM_ROOT)/flow/top/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LTM_ROOT)/flow/post_cts.tcl
export LTM_ROOT
export LTM_SDC := $(SDC_FILE)
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# Own trunk
# The tree is built only behind the two pad chains. The lanes' trunk stays as
# placed. On the first routed lane's views, eleven BUFx6f put the top's core
# flops at a mean of 552 ps at SS (lanes about 620 with their own trees), and
# 27 behind the register-clock multiplexer put the register block at 684 ps
# (runs record of the top clock tree). On lane-eco-1's views (top-route-6)
# eleven left the top's flops at 466.5 ps, 128.5 ps short of the plan's
# 595 ps. In shift mode the inputs' hold counts from that mean, so the scan
# inputs into the lanes and the register block (about 725 ps) took long hold
# chains: sixteen HB1xp67 from scan_in[17]. A BUFx6f stage driving the
# next adds 17.1 ps at SS (18 with the 5% derate), so seven more stages.
export LTM_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export LTM_PAD_BUFFER = BUFx6f_ASAP7_75t_L
export LTM_PAD_STAGES = 18
export LTM_REG_PAD_STAGES = 27
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -clk_nets {clock_pad_root reg_clock_root}

# Repair margins
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Finishing
# The lane's layout is merged from its own GDS. The SRAM views have no
# layout, so their cells stay empty.
export ADDITIONAL_GDS = $(LANE_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
