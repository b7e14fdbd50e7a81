# Top routed-database ECO settings

include $(dir $(DESIGN_CONFIG))route.mk

# Hold into the lanes
# Flat timing of top-route-4 with four copies of lane-route-2 read hold on
# the paths from the top's exchange stations into the lanes 13 ps worse at
# FF than the top did with the lanes' timing views (-4.2 ps against
# +9.0 ps). The ECO's hold repair takes 6 ps more uncertainty at the lanes'
# clock pins, which with its 10 ps margin asks 16 ps of the views. A trial
# on top-route-4 with 15 ps more inserted 1,261 hold buffers, against 208
# without.
export LTM_ECO_BLOCK_HOLD_UNCERTAINTY = 14

# Hold from the register clock in the shift mode
# In the shift mode clk passes the register-clock multiplexer directly, not
# through the divider flop. In top-route-7 hold from u_regs into u_cfg_bcast
# read 32.9 ps worse in the shift mode than in the functional mode at FF,
# on each of the three paths compared (ack_request +15.5 against -17.4 ps), 38.9 ps at
# TT and 23.7 ps at SS. The ECO's hold checks from reg_clk to core_clk take
# the SDC's 8 ps and that difference at FF (flow/eco.tcl). TT, which the
# flow does not time, read 31 ps more functional hold slack than FF on these
# paths, which covers its 6 ps larger difference.
export LTM_ECO_REG_HOLD_UNCERTAINTY = 41

# Slew margin of the ECO
# The ECO repairs slew on the wires of the detailed route before its own, and
# then routes every net again. In top-route-7 the ECO read 263 ps of slew at
# place2452/A, under the 272 ps that the 15% margin aims at, and sign-off
# read 344.5 ps on the rerouted net against the limit of 320 ps: 31% more.
# The ECO aims 30% under the limit.
export SLEW_MARGIN = 30
