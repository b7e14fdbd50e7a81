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
