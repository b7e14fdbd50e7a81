# Adhafera-LTM lane partition

LTM_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = ltm_lane
export DESIGN_NICKNAME = ltm_lane
export PLATFORM = asap7

# Sources
include $(LTM_ROOT)/flow/lane/sources.mk
export VERILOG_FILES = $(LANE_RTL)
export SDC_FILE = $(LTM_ROOT)/constraints/ltm_lane.func.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros
LANE_MACROS = fakeram_256x64 fakeram7_128x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Libraries and corners
# The wrappers instantiate RVT cells, so RVT is loaded behind the LVT default.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export LTM_SCAN_EN_FREE = 1

# Electrical margin
# Repair keeps slews 15% under the library limit of 0.32 ns, because the first
# routed lane read up to 0.338 ns at FF on 23 pins that placement had left
# just under the limit.
export SLEW_MARGIN = 15

# Floorplan
include $(LTM_ROOT)/flow/lane/floorplan.mk

# Placement
include $(LTM_ROOT)/flow/lane/place.mk
