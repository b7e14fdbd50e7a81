# Adhafera-LTM flow stages
#
# Each stage restarts from the database that the stage before it saved, and
# runs again only when the content of its inputs changes. A stage's key file
# holds a hash of those inputs and is rewritten only when the hash differs.

FLOW_HOME ?= /opt/orfs/flow
LTM_ROOT := $(abspath .)
FLOW_BUILD := $(LTM_ROOT)/build/flow
NUM_CORES := 8

include flow/lane/sources.mk
include flow/top/sources.mk

# Cells kept out of the flow
# DFFHQx4 has no scan twin. RVT is loaded only for the cells that the wrappers
# and the port drivers name. The hold buffer HB1xp67 stays barred with the
# other *xp* cells through placement, because port buffering and repair would
# take it for an ordinary buffer. It is freed for hold repair after the clock
# tree is built.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

# Free the hold buffer after the clock tree
# HB1xp67 is the only cell taken off the list, so the platform's other weak
# cells stay barred. The list is read from the cell LEFs.
XP_CELLS := $(sort $(shell sed -n 's/^MACRO \([A-Za-z0-9]*xp[0-9]*\)_ASAP7_75t_L$$/\1/p' $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef))
CTS_DONT_USE = *x1p*_ASAP7* $(addsuffix _ASAP7*,$(filter-out HB1xp67,$(XP_CELLS))) SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

# Keep the hold buffer out of the top's ECO
# The ECO's repair times the nets that it adds without their wires. In
# top-route-5 its hold repair put HB1xp67 before long wires on the paths from
# scan_in into the lanes: up to 0.41 ns of slew at SS and -139.9 ps of setup
# once routed. The top's ECO repairs hold with buffers.
TOP_ECO_DONT_USE = $(CTS_DONT_USE) HB1xp67_ASAP7*

# Map to LVT alone
# Synthesis would otherwise spend SLVT freely. Repair swaps in SLVT only where
# a path needs it, which keeps SLVT under its share of the cells.
SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_SL

# The flow's steps of one stage run one after another, also under make -j,
# because a later step reads the database that the one before it writes.
ORFS = $(MAKE) -j1 --no-print-directory --file=$(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES)
SYNTH_CELLS = DONT_USE_CELLS="$(SYNTH_DONT_USE)"
FLOW_CELLS = DONT_USE_CELLS="$(FLOW_DONT_USE)"
CTS_CELLS = DONT_USE_CELLS="$(CTS_DONT_USE)"
ORFS_LANE = $(ORFS) DESIGN_CONFIG=$(LTM_ROOT)/flow/lane/config.mk WORK_HOME=$(FLOW_BUILD)/lane
ORFS_LANE_ROUTE = $(ORFS) DESIGN_CONFIG=$(LTM_ROOT)/flow/lane/route.mk WORK_HOME=$(FLOW_BUILD)/lane
ORFS_LANE_ECO = $(ORFS) DESIGN_CONFIG=$(LTM_ROOT)/flow/lane/eco.mk WORK_HOME=$(FLOW_BUILD)/lane
ORFS_TOP = $(ORFS) DESIGN_CONFIG=$(LTM_ROOT)/flow/top/config.mk WORK_HOME=$(FLOW_BUILD)/top
ORFS_TOP_ROUTE = $(ORFS) DESIGN_CONFIG=$(LTM_ROOT)/flow/top/route.mk WORK_HOME=$(FLOW_BUILD)/top LANE_VIEWS=$(LANE_RESULTS)
ORFS_TOP_ECO = $(ORFS) DESIGN_CONFIG=$(LTM_ROOT)/flow/top/eco.mk WORK_HOME=$(FLOW_BUILD)/top LANE_VIEWS=$(LANE_RESULTS)
LANE_RESULTS = $(FLOW_BUILD)/lane/results/asap7/ltm_lane/base
LANE_PLACE_VIEWS = $(LANE_RESULTS)/place_views
TOP_RESULTS = $(FLOW_BUILD)/top/results/asap7/ltm_top/base

# Hash the content and names of files
content_hash = $(shell { echo '$(2)'; for file in $(1); do echo "$${file#$(LTM_ROOT)/}"; cat "$$file" 2>/dev/null || echo missing; done; } | sha256sum | cut -c1-16)

# Keep the detailed router's database and markers
# The ECO stage starts from these copies, so that it can run again alone.
define keep_route
	cp $(1)/results/asap7/$(2)/base/5_2_route.odb $(1)/results/asap7/$(2)/base/5_2_route_drt.odb
	cp $(1)/reports/asap7/$(2)/base/5_route_drc.rpt $(1)/reports/asap7/$(2)/base/5_route_drc_drt.rpt
endef

# Stop the detailed router after five iterations
# In the first full pass ten markers stayed from the tenth iteration on, and
# each further iteration took five minutes at 35 GB. What remains after the
# last iteration is left to the routing check and a routed-database ECO.
LANE_ROUTE_ITERATIONS = 5

LANE_SDC = constraints/ltm_common.sdc constraints/ltm_lane.func.sdc
TOP_SDC = constraints/ltm_common.sdc constraints/ltm_top.func.sdc
KEY_lane-synth := $(call content_hash,$(LANE_RTL) $(LANE_SDC) flow/lane/config.mk flow/lane/sources.mk,$(SYNTH_DONT_USE))
KEY_lane-floorplan := $(call content_hash,flow/lane/floorplan.mk flow/lane/pins.tcl flow/lane/macros.tcl flow/lane/pdn.tcl,$(FLOW_DONT_USE) $(KEY_lane-synth))
KEY_lane-place := $(call content_hash,flow/lane/place.mk,$(KEY_lane-floorplan))
KEY_lane-global-place := $(KEY_lane-place)
KEY_lane-abstract := $(call content_hash,flow/abstract.tcl,$(KEY_lane-place))
KEY_lane-scan := $(call content_hash,flow/scan.tcl,$(KEY_lane-place))
KEY_lane-cts := $(call content_hash,flow/lane/route.mk flow/pre_cts.tcl flow/post_cts.tcl flow/lane/pre_cts.tcl flow/lane/post_cts.tcl flow/lane/clock_plan.tcl,$(CTS_DONT_USE) $(KEY_lane-scan))
KEY_lane-grt := $(KEY_lane-cts)
KEY_lane-route := $(call content_hash,,$(LANE_ROUTE_ITERATIONS) $(KEY_lane-cts))
KEY_lane-eco := $(call content_hash,flow/eco.tcl flow/eco_common.tcl flow/clock_eco.tcl flow/useful_skew.tcl flow/lane/eco.mk,$(KEY_lane-route))
KEY_lane-eco-round := $(call content_hash,flow/eco_round.tcl flow/eco_common.tcl flow/lane/eco_round.mk,$(KEY_lane-eco))
KEY_lane-setup-trim := $(call content_hash,flow/lane/setup_trim.tcl flow/lane/setup_trim.mk flow/lane/trim_hold.tcl flow/eco_common.tcl,$(KEY_lane-eco-round))
KEY_lane-final := $(KEY_lane-setup-trim)
KEY_lane-views := $(call content_hash,flow/abstract.tcl,$(KEY_lane-final))
KEY_top-synth := $(call content_hash,$(TOP_RTL) $(TOP_SDC) flow/top/config.mk flow/top/sources.mk,$(SYNTH_DONT_USE) $(KEY_lane-abstract))
KEY_top-floorplan := $(call content_hash,flow/top/floorplan.mk flow/top/pins.tcl flow/top/lanes.tcl flow/top/pdn.tcl,$(FLOW_DONT_USE) $(KEY_top-synth) $(KEY_lane-views))
KEY_top-place := $(call content_hash,flow/top/place.mk,$(KEY_top-floorplan))
KEY_top-scan := $(call content_hash,flow/scan.tcl,$(KEY_top-place))
KEY_top-cts := $(call content_hash,flow/top/route.mk flow/pre_cts.tcl flow/top/pre_cts.tcl flow/top/trunk.tcl flow/top/post_cts.tcl flow/top/post_grt.tcl flow/top/clock_measure.tcl,$(CTS_DONT_USE) $(KEY_top-scan))
KEY_top-grt := $(KEY_top-cts)
KEY_top-route := $(KEY_top-cts)
KEY_top-eco := $(call content_hash,flow/eco.tcl flow/eco_common.tcl flow/top/eco.mk flow/top/eco_constraints.tcl,$(TOP_ECO_DONT_USE) $(KEY_top-route))
KEY_top-eco-round := $(call content_hash,flow/eco_round.tcl flow/eco_common.tcl flow/top/eco_round.mk,$(KEY_top-eco))
KEY_top-final := $(KEY_top-eco-round)

.PHONY: lane-synth lane-floorplan lane-global-place lane-place lane-abstract top-synth top-floorplan top-place \
        lane-scan lane-cts lane-grt lane-route lane-eco lane-eco-round lane-setup-trim lane-final lane-views \
        top-scan top-cts top-grt top-route top-eco top-final \
        lane-check top-check flow-keys FORCE
lane-synth: $(FLOW_BUILD)/lane-synth.done
lane-floorplan: $(FLOW_BUILD)/lane-floorplan.done
lane-global-place: $(FLOW_BUILD)/lane-global-place.done
lane-place: $(FLOW_BUILD)/lane-place.done
lane-abstract: $(FLOW_BUILD)/lane-abstract.done
lane-scan: $(FLOW_BUILD)/lane-scan.done
lane-cts: $(FLOW_BUILD)/lane-cts.done
lane-grt: $(FLOW_BUILD)/lane-grt.done
lane-route: $(FLOW_BUILD)/lane-route.done
lane-eco: $(FLOW_BUILD)/lane-eco.done
lane-eco-round: $(FLOW_BUILD)/lane-eco-round.done
lane-setup-trim: $(FLOW_BUILD)/lane-setup-trim.done
lane-final: $(FLOW_BUILD)/lane-final.done
lane-views: $(FLOW_BUILD)/lane-views.done
top-synth: $(FLOW_BUILD)/top-synth.done
top-floorplan: $(FLOW_BUILD)/top-floorplan.done
top-place: $(FLOW_BUILD)/top-place.done
top-scan: $(FLOW_BUILD)/top-scan.done
top-cts: $(FLOW_BUILD)/top-cts.done
top-grt: $(FLOW_BUILD)/top-grt.done
top-route: $(FLOW_BUILD)/top-route.done
top-eco: $(FLOW_BUILD)/top-eco.done
top-eco-round: $(FLOW_BUILD)/top-eco-round.done
top-final: $(FLOW_BUILD)/top-final.done

# Show the stage keys
flow-keys:
	@$(foreach stage,lane-synth lane-floorplan lane-global-place lane-place lane-abstract lane-scan lane-cts lane-grt lane-route lane-eco lane-eco-round lane-setup-trim lane-final lane-views top-synth top-floorplan top-place top-scan top-cts top-grt top-route top-eco top-eco-round top-final,echo "$(stage) $(KEY_$(stage))";)

# Rewrite a key only when it changed
$(FLOW_BUILD)/%.key: FORCE
	@mkdir -p $(@D)
	@echo '$(KEY_$*)' | cmp -s - $@ || { echo "flow: $* inputs changed"; echo '$(KEY_$*)' > $@; }

# Lane stages
$(FLOW_BUILD)/lane-synth.done: $(FLOW_BUILD)/lane-synth.key
	@echo "flow: lane synthesis"
	$(ORFS_LANE) clean_synth
	$(ORFS_LANE) $(SYNTH_CELLS) synth
	@cp $< $@

$(FLOW_BUILD)/lane-floorplan.done: $(FLOW_BUILD)/lane-floorplan.key $(FLOW_BUILD)/lane-synth.done
	@echo "flow: lane floorplan from $(LANE_RESULTS)/1_synth.odb"
	$(ORFS_LANE) $(FLOW_CELLS) do-floorplan
	@cp $< $@

# Global placement alone, for a quick run
$(FLOW_BUILD)/lane-global-place.done: $(FLOW_BUILD)/lane-global-place.key $(FLOW_BUILD)/lane-floorplan.done
	@echo "flow: lane global placement from $(LANE_RESULTS)/2_floorplan.odb"
	$(ORFS_LANE) $(FLOW_CELLS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@cp $< $@

$(FLOW_BUILD)/lane-place.done: $(FLOW_BUILD)/lane-place.key $(FLOW_BUILD)/lane-floorplan.done
	@echo "flow: lane placement from $(LANE_RESULTS)/2_floorplan.odb"
	$(ORFS_LANE) $(FLOW_CELLS) do-place
	@cp $< $@

# Lane timing views and abstract
# Each corner's view is written in a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output. The typical
# view serves power. The placed lane's views let the top be synthesized
# early; the routed lane's views serve the top's layout and sign-off.
define lane_views
	$(ORFS_LANE) $(1) run RUN_SCRIPT=$(LTM_ROOT)/flow/abstract.tcl RUN_LOG_NAME_STEM=$(3)_slow CORNERS=slow ABSTRACT_STAGE=$(2) ABSTRACT_DIR=$(4)
	$(ORFS_LANE) $(1) run RUN_SCRIPT=$(LTM_ROOT)/flow/abstract.tcl RUN_LOG_NAME_STEM=$(3)_fast CORNERS=fast ABSTRACT_STAGE=$(2) ABSTRACT_DIR=$(4)
	$(ORFS_LANE) $(1) run RUN_SCRIPT=$(LTM_ROOT)/flow/abstract.tcl RUN_LOG_NAME_STEM=$(3)_typical CORNERS=typical ABSTRACT_STAGE=$(2) ABSTRACT_DIR=$(4) \
	  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
endef

$(FLOW_BUILD)/lane-abstract.done: $(FLOW_BUILD)/lane-abstract.key $(FLOW_BUILD)/lane-place.done
	@echo "flow: lane views from $(LANE_RESULTS)/3_place.odb"
	$(call lane_views,$(FLOW_CELLS),3_place,abstract,$(LANE_PLACE_VIEWS))
	@cp $< $@

# Scan chains
# The flops are swapped for scan flops on the placed lane, legalized and
# stitched by location. The stage starts again from the detailed placement
# each time, and its result replaces 3_place.odb for the clock tree. It waits
# for the placed lane's views, which read 3_place.odb before scan, so that
# the two never run side by side under make -j.
$(FLOW_BUILD)/lane-scan.done: $(FLOW_BUILD)/lane-scan.key $(FLOW_BUILD)/lane-place.done | $(FLOW_BUILD)/lane-abstract.done
	@echo "flow: lane scan chains on $(LANE_RESULTS)/3_5_place_dp.odb"
	cp $(LANE_RESULTS)/3_5_place_dp.odb $(LANE_RESULTS)/3_place.odb
	$(ORFS_LANE) $(FLOW_CELLS) run RUN_SCRIPT=$(LTM_ROOT)/flow/scan.tcl RUN_LOG_NAME_STEM=3_7_scan
	cp $(LANE_RESULTS)/3_scan.odb $(LANE_RESULTS)/3_place.odb
	@cp $< $@

# Clock tree, routing and finishing
$(FLOW_BUILD)/lane-cts.done: $(FLOW_BUILD)/lane-cts.key $(FLOW_BUILD)/lane-scan.done
	@echo "flow: lane clock tree from $(LANE_RESULTS)/3_place.odb"
	$(ORFS_LANE_ROUTE) $(CTS_CELLS) clean_cts
	$(ORFS_LANE_ROUTE) $(CTS_CELLS) do-cts
	@cp $< $@

$(FLOW_BUILD)/lane-grt.done: $(FLOW_BUILD)/lane-grt.key $(FLOW_BUILD)/lane-cts.done
	@echo "flow: lane global route from $(LANE_RESULTS)/4_cts.odb"
	$(ORFS_LANE_ROUTE) $(CTS_CELLS) do-grt
	@cp $< $@

$(FLOW_BUILD)/lane-route.done: $(FLOW_BUILD)/lane-route.key $(FLOW_BUILD)/lane-grt.done
	@echo "flow: lane detailed route from $(LANE_RESULTS)/5_1_grt.odb"
	$(ORFS_LANE_ROUTE) $(CTS_CELLS) DETAILED_ROUTE_END_ITERATION=$(LANE_ROUTE_ITERATIONS) do-5_2_route
	$(call keep_route,$(FLOW_BUILD)/lane,ltm_lane)
	@cp $< $@

$(FLOW_BUILD)/lane-eco.done: $(FLOW_BUILD)/lane-eco.key $(FLOW_BUILD)/lane-route.done
	@echo "flow: lane ECO on $(LANE_RESULTS)/5_2_route_drt.odb"
	$(ORFS_LANE_ECO) $(CTS_CELLS) run RUN_SCRIPT=$(LTM_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	cp $(LANE_RESULTS)/5_2_route.odb $(LANE_RESULTS)/5_2_route_eco1.odb
	@cp $< $@

# The second round starts from the first round's copy, so that it can run
# again alone.
$(FLOW_BUILD)/lane-eco-round.done: $(FLOW_BUILD)/lane-eco-round.key $(FLOW_BUILD)/lane-eco.done
	@echo "flow: lane second ECO round on $(LANE_RESULTS)/5_2_route_eco1.odb"
	$(ORFS) DESIGN_CONFIG=$(LTM_ROOT)/flow/lane/eco_round.mk WORK_HOME=$(FLOW_BUILD)/lane $(CTS_CELLS) run RUN_SCRIPT=$(LTM_ROOT)/flow/eco_round.tcl RUN_LOG_NAME_STEM=5_2_eco_round
	$(ORFS_LANE_ROUTE) $(CTS_CELLS) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(LANE_RESULTS)/5_route.odb $(LANE_RESULTS)/5_route_eco2.odb
	@cp $< $@

# The trim starts from the second round's copy, so that it can run again
# alone. Hold through the swapped cells is read in a session of its own at
# the fast corner.
$(FLOW_BUILD)/lane-setup-trim.done: $(FLOW_BUILD)/lane-setup-trim.key $(FLOW_BUILD)/lane-eco-round.done
	@echo "flow: lane setup trim on $(LANE_RESULTS)/5_route_eco2.odb"
	$(ORFS) DESIGN_CONFIG=$(LTM_ROOT)/flow/lane/setup_trim.mk WORK_HOME=$(FLOW_BUILD)/lane $(CTS_CELLS) CORNERS=slow \
	  run RUN_SCRIPT=$(LTM_ROOT)/flow/lane/setup_trim.tcl RUN_LOG_NAME_STEM=5_4_setup_trim
	$(ORFS) DESIGN_CONFIG=$(LTM_ROOT)/flow/lane/setup_trim.mk WORK_HOME=$(FLOW_BUILD)/lane $(CTS_CELLS) CORNERS=fast \
	  run RUN_SCRIPT=$(LTM_ROOT)/flow/lane/trim_hold.tcl RUN_LOG_NAME_STEM=5_4_trim_hold
	@cp $< $@

$(FLOW_BUILD)/lane-final.done: $(FLOW_BUILD)/lane-final.key $(FLOW_BUILD)/lane-setup-trim.done
	@echo "flow: lane final report and GDS from $(LANE_RESULTS)/5_route.odb"
	$(ORFS_LANE_ROUTE) $(CTS_CELLS) do-finish
	$(ORFS_LANE_ROUTE) $(CTS_CELLS) do-gds
	@cp $< $@

$(FLOW_BUILD)/lane-views.done: $(FLOW_BUILD)/lane-views.key $(FLOW_BUILD)/lane-final.done
	@echo "flow: lane views from $(LANE_RESULTS)/6_final.odb"
	$(call lane_views,$(CTS_CELLS),6_final,views,$(LANE_RESULTS))
	@cp $< $@

# Top stages
$(FLOW_BUILD)/top-synth.done: $(FLOW_BUILD)/top-synth.key $(FLOW_BUILD)/lane-abstract.done
	@echo "flow: top synthesis"
	$(ORFS_TOP) clean_synth
	$(ORFS_TOP) $(SYNTH_CELLS) synth LANE_VIEWS=$(LANE_PLACE_VIEWS)
	@cp $< $@

# The top is floorplanned on the routed lane's abstract. The placed lane's
# lacks the obstructions of the SLVT implants that repair brings in, and
# sign-off compares the abstract with the one in the layout. The database
# that synthesis wrote holds the placed abstract, so it is written again from
# the netlist with the routed one first.
$(FLOW_BUILD)/top-floorplan.done: $(FLOW_BUILD)/top-floorplan.key $(FLOW_BUILD)/top-synth.done $(FLOW_BUILD)/lane-views.done
	@echo "flow: top floorplan from $(TOP_RESULTS)/1_synth.odb"
	$(ORFS_TOP) $(FLOW_CELLS) do-1_synth LANE_VIEWS=$(LANE_RESULTS)
	$(ORFS_TOP) $(FLOW_CELLS) do-floorplan LANE_VIEWS=$(LANE_RESULTS)
	@cp $< $@

$(FLOW_BUILD)/top-place.done: $(FLOW_BUILD)/top-place.key $(FLOW_BUILD)/top-floorplan.done
	@echo "flow: top placement from $(TOP_RESULTS)/2_floorplan.odb"
	$(ORFS_TOP) $(FLOW_CELLS) do-place LANE_VIEWS=$(LANE_RESULTS)
	@cp $< $@

# Scan chains of the top's own flops, one for each clock domain
$(FLOW_BUILD)/top-scan.done: $(FLOW_BUILD)/top-scan.key $(FLOW_BUILD)/top-place.done
	@echo "flow: top scan chains on $(TOP_RESULTS)/3_5_place_dp.odb"
	cp $(TOP_RESULTS)/3_5_place_dp.odb $(TOP_RESULTS)/3_place.odb
	$(ORFS_TOP) $(FLOW_CELLS) run RUN_SCRIPT=$(LTM_ROOT)/flow/scan.tcl RUN_LOG_NAME_STEM=3_7_scan LANE_VIEWS=$(LANE_RESULTS)
	cp $(TOP_RESULTS)/3_scan.odb $(TOP_RESULTS)/3_place.odb
	@cp $< $@

# Clock tree, routing and finishing
$(FLOW_BUILD)/top-cts.done: $(FLOW_BUILD)/top-cts.key $(FLOW_BUILD)/top-scan.done
	@echo "flow: top clock tree from $(TOP_RESULTS)/3_place.odb"
	$(ORFS_TOP_ROUTE) $(CTS_CELLS) clean_cts
	$(ORFS_TOP_ROUTE) $(CTS_CELLS) do-cts
	@cp $< $@

$(FLOW_BUILD)/top-grt.done: $(FLOW_BUILD)/top-grt.key $(FLOW_BUILD)/top-cts.done
	@echo "flow: top global route from $(TOP_RESULTS)/4_cts.odb"
	$(ORFS_TOP_ROUTE) $(CTS_CELLS) do-grt
	@cp $< $@

$(FLOW_BUILD)/top-route.done: $(FLOW_BUILD)/top-route.key $(FLOW_BUILD)/top-grt.done
	@echo "flow: top detailed route from $(TOP_RESULTS)/5_1_grt.odb"
	$(ORFS_TOP_ROUTE) $(CTS_CELLS) do-5_2_route
	$(call keep_route,$(FLOW_BUILD)/top,ltm_top)
	@cp $< $@

$(FLOW_BUILD)/top-eco.done: $(FLOW_BUILD)/top-eco.key $(FLOW_BUILD)/top-route.done
	@echo "flow: top ECO on $(TOP_RESULTS)/5_2_route_drt.odb"
	$(ORFS_TOP_ECO) DONT_USE_CELLS="$(TOP_ECO_DONT_USE)" CORNERS=fast \
	  LTM_ECO_REG_HOLD_UNCERTAINTY=$$(cat $(TOP_RESULTS)/reg_clock_hold_fast.txt) \
	  run RUN_SCRIPT=$(LTM_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_eco1.odb
	@cp $< $@

$(FLOW_BUILD)/top-eco-round.done: $(FLOW_BUILD)/top-eco-round.key $(FLOW_BUILD)/top-eco.done
	@echo "flow: top second ECO round on $(TOP_RESULTS)/5_2_route_eco1.odb"
	$(ORFS) DESIGN_CONFIG=$(LTM_ROOT)/flow/top/eco_round.mk WORK_HOME=$(FLOW_BUILD)/top LANE_VIEWS=$(LANE_RESULTS) DONT_USE_CELLS="$(TOP_ECO_DONT_USE)" CORNERS=slow \
	  LTM_ECO_REG_HOLD_UNCERTAINTY=$$(cat $(TOP_RESULTS)/reg_clock_hold_slow.txt) \
	  run RUN_SCRIPT=$(LTM_ROOT)/flow/eco_round.tcl RUN_LOG_NAME_STEM=5_2_eco_round
	$(ORFS_TOP_ROUTE) $(CTS_CELLS) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_eco2.odb
	@cp $< $@

$(FLOW_BUILD)/top-final.done: $(FLOW_BUILD)/top-final.key $(FLOW_BUILD)/top-eco-round.done
	@echo "flow: top final report and GDS from $(TOP_RESULTS)/5_route.odb"
	$(ORFS_TOP_ROUTE) $(CTS_CELLS) do-finish
	$(ORFS_TOP_ROUTE) $(CTS_CELLS) do-gds
	@cp $< $@

# Floorplan and scan target checks of the placed levels
lane-check: lane-scan
	CHECK_LEVEL=lane CHECK_DB=$(LANE_RESULTS)/3_place.odb CHECK_SETTINGS=flow/lane/floorplan.mk \
	  openroad -threads 1 -no_init -exit tests/check_floorplan.tcl

top-check: top-scan
	CHECK_LEVEL=top CHECK_DB=$(TOP_RESULTS)/3_place.odb CHECK_SETTINGS=flow/top/floorplan.mk \
	  openroad -threads 1 -no_init -exit tests/check_floorplan.tcl

FORCE:
