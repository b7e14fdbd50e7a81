# Adhafera-LTM top level

LTM_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = ltm_top
export DESIGN_NICKNAME = ltm_top
export PLATFORM = asap7

# Sources
include $(LTM_ROOT)/flow/top/sources.mk
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(LTM_ROOT)/constraints/ltm_top.func.sdc
export SYNTH_HDL_FRONTEND = slang

# Lane views
# The lane is hardened once and placed four times from its abstract and its
# timing views, one for each corner.
LANE_VIEWS ?= $(LTM_ROOT)/build/flow/lane/results/asap7/ltm_lane/base
LANE_MACROS = fakeram_256x64 fakeram7_128x64 fakeregfile_128x64
MACRO_LIBS = $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(LANE_VIEWS)/ltm_lane.lef $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(LANE_VIEWS)/ltm_lane_slow.lib $(MACRO_LIBS)

# Libraries and corners
# The wrappers instantiate RVT cells, so RVT is loaded behind the LVT default.
# The SRAM views are loaded for the constraints that derate them.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/ltm_lane_slow.lib $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/ltm_lane_fast.lib $(MACRO_LIBS)

# Synthesis
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export LTM_SCAN_EN_FREE = 1

# Electrical margin
# Repair keeps slews 15% under the library limit of 0.32 ns, as in the lane.
# top-route-6 read up to 0.342 ns at SS on four pins behind buffers that
# placement's repair had left just under the limit (place2307/A).
export SLEW_MARGIN = 15

# Floorplan
include $(LTM_ROOT)/flow/top/floorplan.mk

# Placement
include $(LTM_ROOT)/flow/top/place.mk
