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

# Hold on the inputs
# The shift mode gives the inputs no outside delay for hold, and the
# functional mode 25 ps. Repairing against none serves both modes; in
# lane-route-2 the shift mode missed hold by up to 24 ps on 102 endpoints.
export LTM_ECO_INPUT_HOLD_MIN = 0

# Detailed routing of the ECO
export DETAILED_ROUTE_END_ITERATION = 10
