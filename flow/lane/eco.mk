# Lane routed-database ECO settings

include $(dir $(DESIGN_CONFIG))route.mk

# Clock leaves
# Registers whose clock pin sees more than 65 ps of slew at SS, and port
# registers more than 30 ps from the mean arrival at SS, move to another net
# of the tree within 30 um that brings them nearer their own arrival or the
# mean (flow/clock_eco.tcl). In lane-route-2, flow/port_clock.tcl had left
# registers on upper nets with up to 162 ps of slew at TT, and port
# registers came up to 77 ps after the mean at SS. On lane-route-2's
# extracted wires, a trial cut the port registers over 47 ps from 71 to 8 of
# the 240 that it counts, and the clock pins over 70 ps of slew from 31 to 0.
export LTM_CLOCK_ECO_WINDOW = 30
export LTM_CLOCK_ECO_REACH = 30
export LTM_CLOCK_ECO_FANOUT = 24
export LTM_CLOCK_ECO_SLEW = 65

# Clock leaf targets
# A move adds a sink to its target net, whose slew the repair then reads
# without wires. In lane-eco-1, with targets up to 65 ps at SS, 7 clock pins
# came out at up to 69.2 ps of slew at TT against sign-off's 60. A target
# now needs 10 ps of room.
export LTM_CLOCK_ECO_TARGET_SLEW = 55

# Setup margin
# In lane-eco-2 the ECO's repair ended at +0.1 ps of setup, and sign-off read
# -14.6 ps at SS on the same paths (u_finisher.fin_own into the write mask of
# u_splat bank 7), since the nets that the ECO adds are timed there without
# wires. The repair aims 15 ps above 0.
export LTM_ECO_SETUP_MARGIN = 15

# Useful skew
# In lane-eco-1 setup missed by up to 35.2 ps at SS on 67 endpoints, the
# read of a u_splat SRAM into u_finisher.row_blur1, which repair does not
# shorten. Registers that still miss setup after the ECO's repair, and
# whose own paths have slack, are clocked later by a buffer of their own on
# their leaf net (flow/useful_skew.tcl), by the shortfall and 10 ps, at most
# 60 ps. On the lane's clock tree database a BUFx4 stage added 26 ps at SS.
export LTM_SKEW_BUFFER = BUFx4_ASAP7_75t_L
export LTM_SKEW_MARGIN = 10
export LTM_SKEW_MOST = 60
export LTM_SKEW_STEP = 26

# Hold at changed clock nets
# The changed clock nets have no extracted wires in the ECO's session. In
# lane-eco-1, hold read up to 25 ps better there than at sign-off (-14.7 ps
# at FF after a 10 ps margin, on scan links between moved registers). On
# the same routed database the registers that stay on a changed net were
# clocked at most 2.2 ps early by the change, so the error sits at the moved
# registers, whose new branch has no wire. Hold checks take the SDC's 8 ps,
# that measured error, and 5 ps more on a changed net or 20 ps more at a
# moved register (flow/eco.tcl).
export LTM_ECO_HOLD_UNCERTAINTY = 8
export LTM_ECO_CHANGED_HOLD_UNCERTAINTY = 5
export LTM_ECO_MOVED_HOLD_UNCERTAINTY = 20

# Hold on the inputs
# The shift mode gives the inputs no outside delay for hold, and the
# functional mode 25 ps. Repairing against none serves both modes. In
# lane-route-2 the shift mode missed hold by up to 24 ps on 102 endpoints.
# lane-eco-2 ran without this setting, and the shift mode missed hold at FF
# by 15.0 ps on 60 inputs, where lane-eco-1 had met it.
export LTM_ECO_INPUT_HOLD_MIN = 0
