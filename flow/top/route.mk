# Top clock tree, routing and finishing settings

include $(dir $(DESIGN_CONFIG))config.mk

# Clock tree
export PRE_CTS_TCL = $(LTM_ROOT)/flow/top/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LTM_ROOT)/flow/top/post_cts.tcl
export POST_GLOBAL_ROUTE_TCL = $(LTM_ROOT)/flow/top/post_grt.tcl
export LTM_ROOT
export LTM_SDC := $(SDC_FILE)
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# The tree is built only behind the two root nets that flow/top/trunk.tcl
# names. The trunk, the lane tap and the pad chains stay as built.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -clk_nets {clock_pad_root reg_clock_root}

# Own trunk
# A BUFx16f at the clock port drives a wire up the spine through one BUFx12f
# repeater to a BUFx12f between the four lane clock pins. Without the
# repeater the tap's input read 194 ps of slew at SS on the placed top of
# top-route-9, far over the clock slew limit, and with one it read 62 ps.
# More repeaters only added delay. The three-buffer trunk of top-route-9 read
# 214 ps at SS once routed. Global route had put half of the trunk on M5, and
# with the clock's upper nets held to M6 and M7 (flow/top/post_cts.tcl) the
# lane clock pins read 145.9 ps at SS instead of 172.9 ps at global route on
# the placement of top-route-11. The tree stage still estimates every
# clock wire on M5 and reads them at 173.3 ps, so the lane window below is
# judged on that estimate.
# The repeater is SLVT. At sign-off of top-route-12 the lane clock pins read
# 177.3 ps at SS: 32.1 ps to the port buffer's output, 37.9 ps of wire to the
# repeater, 35.7 ps through it, 30.0 ps of wire to the tap and 41.6 ps through
# the tap and its branches. That put the lanes' register mean at 604.4 ps,
# 9.4 ps after the plan's 595 ps, and their last sink 0.3 ps inside the
# window. At the repeater's load and input slew the libraries' tables give an
# SLVT BUFx12f about 8 ps less than the LVT one at SS and 3 ps less at FF.
export LTM_PORT_BUFFER = BUFx16f_ASAP7_75t_L
export LTM_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export LTM_TRUNK_REPEATER_BUFFER = BUFx12f_ASAP7_75t_SL
export LTM_TRUNK_REPEATERS = 1

# Lane window
# At sign-off of top-route-12 the lanes' sinks lay from 39.9 ps before to
# 40.3 ps after their register mean at SS (564.5 to 644.7 ps about 604.4 ps),
# so the plan's window of 545 to 645 ps holds every lane sink while that mean
# lies between 585 and 605 ps. The tree stage's estimate read the mean 0.6 ps
# early there (603.8 ps). A lane that comes earlier gets pad stages before its
# tap. A later one is reported, since the trunk cannot get shorter.
export LTM_LANE_ARRIVAL_MIN = 585
export LTM_LANE_ARRIVAL_MAX = 605

# Pad chains
# The top's core-clock tree is padded at the tap point to the lanes' register
# arrival, which the lane views give for each corner. BUFx4 is the lane's own
# delay buffer (24 ps a stage at SS). The buffers that drive the tree roots
# before the tree is built are BUFx6f, which is not one of the tree's cells,
# or the tree builder would skip their nets. Each chain is built at most one
# stage long, and then up to four of its stages are swapped for other sizes,
# each 1.5 to 9 ps faster than a BUFx4, until it is within 1 ps of its aim.
export LTM_ROOT_BUFFER = BUFx6f_ASAP7_75t_L
export LTM_PAD_BUFFER = BUFx4_ASAP7_75t_L
export LTM_PAD_TRIM_CELLS = BUFx8_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export LTM_PAD_TRIM_STAGES = 4
export LTM_PAD_TOLERANCE = 1

# Register clock
# The divider is a core-clock flop and stays in the core clock's window, so
# the register clock is the divider's arrival plus its own path through the
# flop, the inverter after it, the multiplexer and the register tree. The
# divider is aimed at the specification's 714 ps less that path, but no
# earlier than the lanes' register mean less a lead, so that it does not
# widen the core clock's spread, and never later than that mean plus 35 ps.
# The lead is 40 ps: the tree stage's estimate reads the divider about 8 ps
# and the lanes' mean about 9 ps earlier than sign-off does, and with the
# lanes' mean near the plan's 595 ps a lead of 50 ps would put the divider at
# the window's low edge of 545 ps at SS (536.2 ps on the estimate, in a tree
# stage run with this trunk). The strongest scan flop, a larger
# inverter and the LVT multiplexer took the path from 229 to 200 ps at SS in a
# trial clock tree on top-route-9's placement. With all three in SLVT, and
# the divider, its inverter and the foot buffer moved beside the multiplexer
# after the tree is built, the path read 189.7 ps at SS at global route on
# the placement of top-route-11, against 236.5 ps before.
export LTM_REG_INSERTION = 714
export LTM_DIVIDER_CELL = SDFHx4_ASAP7_75t_SL
export LTM_DIVIDER_INVERTER = INVx3_ASAP7_75t_SL
export LTM_MUX_CELL = AO22x2_ASAP7_75t_SL
export LTM_DIVIDER_LEAD = 40
export LTM_DIVIDER_LAG = 35
# The plan's half window about the mean, which the tree stage checks the
# divider against at FF
export LTM_WINDOW_HALF = 50

# Divider pad chain
# The chain before the divider stands in the foot strip with almost no wire,
# so its delay is all cell delay, which shrinks more at FF than that of the
# lanes' trees, whose wire delay does not. On top-route-12 its BUFx4 stages
# took 24.3 ps each at SS and 14.1 ps at FF (0.58), while the core clock's
# mean went from 604.4 to 384.3 ps (0.64), and the divider came 11.1 ps
# before the FF window of the mean less 50 ps. SLVT buffers shrink less: by
# the libraries' tables a BUFx12 loaded by the next one takes 19.5 ps at SS
# and 12.7 ps at FF (0.655), which clocks the divider about 30 ps later at FF
# for the same aim at SS. Its trim sizes are SLVT too. The chain and the
# other SLVT clock cells, about 30, are a negligible part of the SLVT share.
export LTM_FOOT_PAD_BUFFER = BUFx12_ASAP7_75t_SL
export LTM_FOOT_TRIM_CELLS = BUFx10_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL

# The common constraints' hold uncertainty, which the ECO's hold check from
# reg_clk to core_clk adds to the register clock's lead in the shift mode
export LTM_SDC_HOLD_UNCERTAINTY = 8

# Repair margins
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Finishing
# The lane's layout is merged from its own GDS. The SRAM views have no
# layout, so their cells stay empty.
export ADDITIONAL_GDS = $(LANE_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
