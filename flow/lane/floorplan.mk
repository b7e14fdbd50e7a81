# Lane floorplan settings

# The outline, the macro columns and the pins are derived in the
# specification's floorplan section. The width is a multiple of 0.432 um
# (sites and M5 tracks), the height of 2.16 um (rows and M4 tracks).
export LANE_WIDTH ?= 158.544
export LANE_HEIGHT ?= 237.6
export DIE_AREA = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)
# The core stands two rows and eight sites inside the outline, so that the
# outermost rails keep their vias.
export CORE_AREA = 0.432 0.54 $(shell awk 'BEGIN { print $(LANE_WIDTH) - 0.432 }') $(shell awk 'BEGIN { print $(LANE_HEIGHT) - 0.54 }')
# The channels split the free width in the ratio of the logic that they hold.
# The port strip along the spine edge takes the rest.
export LANE_GRID_CHANNEL = 48.0
export LANE_PIXEL_CHANNEL = 28.8
# Stacked SRAMs stand 2.16 um apart (eight rows, 45 M4 tracks): abutted, the
# detailed router left a spacing marker at the lowest pin of each upper macro.
export LANE_STACK_GAP = 2.16
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export FOOTPRINT_TCL = $(LTM_ROOT)/flow/lane/pins.tcl
export MACRO_PLACEMENT_TCL = $(LTM_ROOT)/flow/lane/macros.tcl
export PDN_TCL = $(LTM_ROOT)/flow/lane/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export LANE_MIN_GRID_CHANNEL = 44
export LANE_MIN_PIXEL_CHANNEL = 27
export LANE_MIN_CORRIDOR = 10
export LANE_MIN_PORT_STRIP = 10
