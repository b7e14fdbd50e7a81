# Top clock leaf repair settings
#
# Outside the flow: on top-route-16 the stage changed nothing. It runs as
# make top-clock-leaf at commit b174ed7.

include $(dir $(DESIGN_CONFIG))eco_round.mk

# Slow clock pins
# The tree stage can leave a register on an upper net of the tree beside
# the clock buffers. On top-route-15, g_spine[2].u_from_lane_foot.q[18]
# hung 62 um from the level-4 buffer that drives nine leaf buffers, and
# sign-off read 91.7 ps of clock slew at its pin at TT, against 60 ps.
export LTM_CLOCK_ECO_SLEW = 65
export LTM_CLOCK_ECO_TARGET_SLEW = 55
export LTM_CLOCK_ECO_REACH = 30
export LTM_CLOCK_ECO_FANOUT = 24
export LTM_CLOCK_ECO_WINDOW = 10000
