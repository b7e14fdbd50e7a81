# Top clock trim settings
#
# Outside the flow: on top-route-16 the stage changed nothing. It runs as
# make top-clock-trim at commit b174ed7.

include $(dir $(DESIGN_CONFIG))route.mk

# Lanes' window on the routed database
# The stage reads the lanes' register mean as their clock pins' arrival plus
# the lane views' own latency. On top-route-13 as routed it read 599.2 ps,
# and the flat clock-insertion check 605.3 ps with the last lane sink at
# 645.2 ps, 39.9 ps after that mean and 0.2 ps after the plan's window. A
# bound of 596 ps here holds the flat mean near 602 ps and the last sink
# 3 ps inside the window, and the lane tap goes to SLVT above it. The swap
# took the mean to 588.4 ps there.
export LTM_TRIM_LANES_MAX = 596

# Divider's window on the routed database
# The stage read the divider at 544.1 ps on top-route-13, as the flat check
# did, 0.9 ps before the plan's window. Its last pad stages go to LVT, one
# at a time, while it is earlier than 8 ps inside the window, each 2.2 to
# 3.0 ps later at SS on top-route-13 (read after a full timing update). The
# register clock follows the divider 185 ps behind (flat check on
# top-route-13), so 8 stages move it at most 24 ps, to about 757 ps against
# the window's 764 ps.
export LTM_TRIM_DIVIDER_MIN = 553
export LTM_TRIM_STAGES = 8
