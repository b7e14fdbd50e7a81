# Adhafera-LTM build

SIGNOFF ?= signoff
PYTHON ?= python3
JOBS ?= 8

.PHONY: all test bench cases ci ci-rtl ci-rtl-lane ci-rtl-top ci-flow clean

all: ci

test: ci

# Regenerate the testbench cases
cases:
	$(PYTHON) tests/gen_cases.py

# Run the RTL checks of both levels
bench:
	$(SIGNOFF) run signoff/ltm_lane.toml --only lock,design,bench --out build/signoff/bench-lane
	$(SIGNOFF) run signoff/ltm_top.toml --only lock,design,bench --out build/signoff/bench-top

include flow/flow.mk

LANE_PLACED = build/flow/lane/results/asap7/ltm_lane/base/3_place.odb
TOP_NETLIST = build/flow/top/results/asap7/ltm_top/base/1_2_yosys.v
CI_RTL_CHECKS = lock,design,bench,mutants,coverage

# Run what continuous integration runs
# The RTL checks of both levels and the flow run side by side; the flow's
# stages keep their own order.
ci:
	$(MAKE) --no-print-directory -j3 --output-sync=target ci-rtl-lane ci-rtl-top ci-flow

ci-rtl: ci-rtl-lane ci-rtl-top

ci-rtl-lane:
	$(SIGNOFF) run signoff/ltm_lane.toml --only $(CI_RTL_CHECKS) -j 4 --out build/ci/lane-rtl

ci-rtl-top:
	$(SIGNOFF) run signoff/ltm_top.toml --only $(CI_RTL_CHECKS) -j 4 --out build/ci/top-rtl

# The floorplan check reads the lane after its scan stage, which holds the
# cells that the floorplan was sized for.
ci-flow: lane-scan top-synth
	$(SIGNOFF) run signoff/ltm_lane.toml --early $(LANE_PLACED) --out build/ci/lane-early
	$(SIGNOFF) run signoff/ltm_top.toml --early $(TOP_NETLIST) --out build/ci/top-early
	CHECK_LEVEL=lane CHECK_DB=$(LANE_PLACED) CHECK_SETTINGS=flow/lane/floorplan.mk \
	  openroad -no_init -exit tests/check_floorplan.tcl

clean:
	rm -rf build/*

# Own checks of the routed levels
# They read what sign-off wrote for each level, so they run after it.
SIGNOFF_LANE_OUT ?= build/signoff/ltm_lane
SIGNOFF_TOP_OUT ?= build/signoff/ltm_top
CHECKS_OUT ?= build/checks
LANE_LAYOUT_DB = CHECK_LEVEL=lane CHECK_DB=$(SIGNOFF_LANE_OUT)/layout/final.odb
TOP_LAYOUT_DB = CHECK_LEVEL=top CHECK_DB=$(SIGNOFF_TOP_OUT)/layout/final.odb

.PHONY: post-layout-checks flat-timing clock-insertion lane-min-budgets hold-buffer-area slvt-share utilization-channels scan-enable scan-enable-mutants xcheck scan-shift

post-layout-checks: flat-timing clock-insertion lane-min-budgets hold-buffer-area slvt-share utilization-channels scan-enable

flat-timing:
	$(PYTHON) tests/flat_timing.py --top $(SIGNOFF_TOP_OUT) --lane $(SIGNOFF_LANE_OUT) --out $(CHECKS_OUT)/flat_timing --jobs 2

clock-insertion:
	$(PYTHON) tests/clock_insertion.py --top $(SIGNOFF_TOP_OUT) --lane $(SIGNOFF_LANE_OUT) --out $(CHECKS_OUT)/clock_insertion --jobs 2

lane-min-budgets:
	$(PYTHON) tests/lane_min_budgets.py --top $(SIGNOFF_TOP_OUT) --lane $(SIGNOFF_LANE_OUT) --out $(CHECKS_OUT)/lane_min_budgets

hold-buffer-area:
	$(LANE_LAYOUT_DB) openroad -threads 1 -no_init -exit tests/hold_buffer_area.tcl
	$(TOP_LAYOUT_DB) openroad -threads 1 -no_init -exit tests/hold_buffer_area.tcl

slvt-share:
	$(LANE_LAYOUT_DB) openroad -threads 1 -no_init -exit tests/slvt_share.tcl
	$(TOP_LAYOUT_DB) openroad -threads 1 -no_init -exit tests/slvt_share.tcl

utilization-channels:
	$(LANE_LAYOUT_DB) openroad -threads 1 -no_init -exit tests/utilization_channels.tcl
	$(TOP_LAYOUT_DB) openroad -threads 1 -no_init -exit tests/utilization_channels.tcl

# Check that scan_in reaches only scan inputs and that SE follows scan_en
# This is the condition under which the functional constraints drop the setup
# checks from scan_in.
scan-enable:
	$(LANE_LAYOUT_DB) openroad -threads 1 -no_init -exit tests/scan_enable.tcl
	$(TOP_LAYOUT_DB) openroad -threads 1 -no_init -exit tests/scan_enable.tcl

# See the scan enable check fail on each altered copy of both databases
# Each alteration breaks one pin, which the check has to name.
SCAN_ENABLE_MUTANTS = se inv si
scan-enable-mutants:
	@mkdir -p $(CHECKS_OUT)
	@for kind in $(SCAN_ENABLE_MUTANTS); do \
	  for level in lane top; do \
	    if [ $$level = lane ]; then db=$(SIGNOFF_LANE_OUT)/layout/final.odb; else db=$(SIGNOFF_TOP_OUT)/layout/final.odb; fi; \
	    log=$(CHECKS_OUT)/scan_enable_$${level}_$$kind.log; \
	    CHECK_MUTATE=$$kind CHECK_LEVEL=$$level CHECK_DB=$$db openroad -threads 1 -no_init -exit tests/scan_enable.tcl > $$log 2>&1; \
	    if ! grep -q "scan_enable: FAIL $$level: 1 pins" $$log; then \
	      echo "scan-enable-mutants: the check missed $$kind at the $$level ($$log)"; exit 1; \
	    fi; \
	    echo "scan-enable-mutants: $$kind at the $$level: $$(grep '^scan_enable:' $$log | grep -v -e altered -e 'traced to' -e 'bits reach' -e FAIL -e ' from ')"; \
	  done; \
	done

# Check that no control output is unknown after reset
xcheck:
	tests/xcheck.sh build/xcheck

# Shift a pattern through every scan chain of the stitched netlists
scan-shift: lane-scan top-scan
	$(PYTHON) tests/scan_shift.py --lane $(FLOW_BUILD)/lane/results/asap7/ltm_lane/base --out $(FLOW_BUILD)/scan_shift/lane
	$(PYTHON) tests/scan_shift.py --lane $(FLOW_BUILD)/lane/results/asap7/ltm_lane/base --top $(FLOW_BUILD)/top/results/asap7/ltm_top/base --out $(FLOW_BUILD)/scan_shift/top

# Layout pictures of the routed levels
# They are drawn from the final GDS that make lane-final and make top-final
# write. The SRAM cells are empty in the GDS, so their outlines are read from
# the platform's LEF.
PICTURE_LEFS = $(foreach macro,fakeram_256x64 fakeram7_128x64 fakeregfile_128x64,--lef $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
PICTURE = $(PICTURE_PYTHON) flow/layout_picture.py --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

.PHONY: pictures

pictures:
	$(PICTURE) --gds $(LANE_RESULTS)/6_final.gds $(PICTURE_LEFS) --out runs/ltm_lane_layout.png
	$(PICTURE) --gds $(TOP_RESULTS)/6_final.gds --lef $(LANE_RESULTS)/ltm_lane.lef $(PICTURE_LEFS) --out runs/ltm_top_layout.png

# Hand-off views
# Each level's views are copied or written into build/views/LEVEL, and a
# manifest lists every file. The SPEF, the netlist that it names and the
# database that the constraints are resolved on come from a sign-off run of
# the parasitics alone, in a folder of its own, so that the views carry
# sign-off's own extraction.
VIEWS = build/views
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_THREADS = 2
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
LANE_RUN ?= lane-plan-7
TOP_RUN ?= top-route-16
corner_role = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))

level_views = $(VIEWS)/$(1)/$(1).gds $(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1).v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).lib $(VIEWS)/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1).$(mode).$(corner).sdc))
LANE_VIEW_FILES = $(call level_views,ltm_lane)
TOP_VIEW_FILES = $(call level_views,ltm_top)
HANDOFF_SCRIPTS = handoff/write_sdc.tcl tests/corner_libraries.tcl

.PHONY: views handoff-check signoff

views: $(VIEWS)/manifest.tsv

$(VIEWS)/manifest.tsv: $(LANE_VIEW_FILES) $(TOP_VIEW_FILES) handoff/manifest.py tests/common.py
	$(PYTHON) handoff/manifest.py --views $(VIEWS) --out $@ \
	  --run ltm_lane=$(LANE_RUN) --run ltm_top=$(TOP_RUN) \
	  --database ltm_lane=$(LANE_RESULTS)/6_final.odb --database ltm_top=$(TOP_RESULTS)/6_final.odb

# Extract the parasitics as sign-off does
$(VIEWS)/extract/ltm_lane/report.json: $(FLOW_BUILD)/lane-views.done
	$(SIGNOFF) run signoff/ltm_lane.toml --only parasitics --out $(@D)

$(VIEWS)/extract/ltm_top/report.json: $(FLOW_BUILD)/top-final.done
	$(SIGNOFF) run signoff/ltm_top.toml --only parasitics --out $(@D)

# Lane views
# The lane's abstract and timing views are the ones that the top was built
# on, written by the flow's lane-views stage one corner a session.
$(VIEWS)/ltm_lane/ltm_lane.gds: $(FLOW_BUILD)/lane-views.done handoff/check_gds.py tests/common.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) handoff/check_gds.py $(LANE_RESULTS)/6_final.gds --top ltm_lane
	cp $(LANE_RESULTS)/6_final.gds $@

$(VIEWS)/ltm_lane/ltm_lane.lef: $(FLOW_BUILD)/lane-views.done
	@mkdir -p $(@D)
	cp $(LANE_RESULTS)/ltm_lane.lef $@

$(VIEWS)/ltm_lane/ltm_lane_%.lib: $(FLOW_BUILD)/lane-views.done
	@mkdir -p $(@D)
	cp $(LANE_RESULTS)/ltm_lane_$(call corner_role,$*).lib $@

# Top views
# The top's GDS is the assembled die: the flow merges the lane's GDS into
# it, which the check confirms for all four placements.
$(VIEWS)/ltm_top/ltm_top.gds: $(FLOW_BUILD)/top-final.done $(FLOW_BUILD)/lane-views.done handoff/check_gds.py tests/common.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) handoff/check_gds.py $(TOP_RESULTS)/6_final.gds --top ltm_top \
	  --block ltm_lane=$(LANE_RESULTS)/6_final.gds --copies 4
	cp $(TOP_RESULTS)/6_final.gds $@

# Write the top's timing view of one corner
# Each corner is written in an OpenROAD session of its own, by the script
# that writes the lane's, because with several corners loaded the fast view
# takes the slow clock-to-output. The lane is read by its view of the same
# corner.
ORFS_VIEWS_TOP = $(MAKE) -j1 --no-print-directory --file=$(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(VIEW_THREADS) \
  DESIGN_CONFIG=$(LTM_ROOT)/flow/top/route.mk WORK_HOME=$(FLOW_BUILD)/top LANE_VIEWS=$(LANE_RESULTS) \
  LOG_DIR=$(abspath $(VIEWS))/logs/ltm_top $(CTS_CELLS)

$(VIEWS)/ltm_top/ltm_top_%.lib: $(FLOW_BUILD)/top-final.done $(FLOW_BUILD)/lane-views.done flow/abstract.tcl
	@mkdir -p $(@D) $(VIEWS)/work/ltm_top_$*
	$(ORFS_VIEWS_TOP) run RUN_SCRIPT=$(LTM_ROOT)/flow/abstract.tcl RUN_LOG_NAME_STEM=views_$* \
	  CORNERS=$(call corner_role,$*) ABSTRACT_STAGE=6_final ABSTRACT_DIR=$(abspath $(VIEWS))/work/ltm_top_$* \
	  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(LANE_RESULTS)/ltm_lane_typical.lib $$(MACRO_LIBS)'
	cp $(VIEWS)/work/ltm_top_$*/ltm_top_$(call corner_role,$*).lib $@

$(VIEWS)/ltm_top/ltm_top.lef: $(VIEWS)/ltm_top/ltm_top_SS.lib
	cp $(VIEWS)/work/ltm_top_SS/ltm_top.lef $@

# Netlist and parasitics of both levels
$(VIEWS)/ltm_lane/ltm_lane.v: $(VIEWS)/extract/ltm_lane/report.json
	@mkdir -p $(@D)
	cp $(VIEWS)/extract/ltm_lane/layout/final.v $@

$(VIEWS)/ltm_top/ltm_top.v: $(VIEWS)/extract/ltm_top/report.json
	@mkdir -p $(@D)
	cp $(VIEWS)/extract/ltm_top/layout/final.v $@

$(VIEWS)/ltm_lane/ltm_lane_%.spef: $(VIEWS)/extract/ltm_lane/report.json
	@mkdir -p $(@D)
	cp $(VIEWS)/extract/ltm_lane/parasitics/$*.spef $@

$(VIEWS)/ltm_top/ltm_top_%.spef: $(VIEWS)/extract/ltm_top/report.json
	@mkdir -p $(@D)
	cp $(VIEWS)/extract/ltm_top/parasitics/$*.spef $@

# Write the stand-alone constraints of one mode and corner
# The port budgets that count from a register's clock arrival are resolved
# on the extracted database, so the files source nothing.
handoff_sdc = mkdir -p $(@D) $(VIEWS)/work && \
  FLOW_HOME=$(FLOW_HOME) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(word 1,$(subst ., ,$(2))) HANDOFF_CORNER=$(word 2,$(subst ., ,$(2))) \
  HANDOFF_DB=$(VIEWS)/extract/$(1)/layout/final.odb HANDOFF_SPEF=$(VIEWS)/extract/$(1)/parasitics/$(word 2,$(subst ., ,$(2))).spef \
  HANDOFF_LIBERTY='$(3)' HANDOFF_SDC=$@ HANDOFF_WORK=$(VIEWS)/work/$(1).$(2) \
  openroad -threads 1 -no_init -no_splash -exit handoff/write_sdc.tcl > $(VIEWS)/work/$(1).$(2).log 2>&1 \
  || { tail -n 20 $(VIEWS)/work/$(1).$(2).log; exit 1; }

$(VIEWS)/ltm_lane/ltm_lane.%.sdc: $(VIEWS)/extract/ltm_lane/report.json $(LANE_SDC) constraints/ltm_lane.shift.sdc $(HANDOFF_SCRIPTS)
	$(call handoff_sdc,ltm_lane,$*,)

$(VIEWS)/ltm_top/ltm_top.%.sdc: $(VIEWS)/extract/ltm_top/report.json $(TOP_SDC) constraints/ltm_top.shift.sdc $(HANDOFF_SCRIPTS) \
    $(FLOW_BUILD)/lane-views.done
	$(call handoff_sdc,ltm_top,$*,$(LANE_RESULTS)/ltm_lane_$(call corner_role,$(word 2,$(subst ., ,$*))).lib)

# Time the hand-off views against the sign-off slack
handoff-check: views
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) tests/handoff_sdc.py --views $(VIEWS) --out $(CHECKS_OUT)/handoff_sdc --jobs 2 \
	  --report ltm_lane=$(SIGNOFF_LANE_OUT)/report.json --report ltm_top=$(SIGNOFF_TOP_OUT)/report.json

# Sign-off of both levels
# The whole flow, sign-off of the lane and then the top, and the own checks.
# Every step runs and keeps its log and exit status, and the verdicts are
# printed at the end. The target fails unless both levels say SIGNOFF PASS
# and every check passes.
SIGNOFF_LOG = $(CHECKS_OUT)/signoff
SIGNOFF_STEPS = ltm_lane ltm_top post-layout-checks scan-shift xcheck
RECURSE = $(MAKE) --no-print-directory

define signoff_step
	@mkdir -p $(SIGNOFF_LOG)
	@echo "signoff: $(1), log in $(SIGNOFF_LOG)/$(1).log"
	@{ $(2); echo $$? > $(SIGNOFF_LOG)/$(1).status; } 2>&1 | tee $(SIGNOFF_LOG)/$(1).log
endef

signoff: lane-views top-final
	@rm -f $(foreach step,$(SIGNOFF_STEPS),$(SIGNOFF_LOG)/$(step).status)
	$(call signoff_step,ltm_lane,$(SIGNOFF) run signoff/ltm_lane.toml --record --out $(SIGNOFF_LANE_OUT))
	$(call signoff_step,ltm_top,$(SIGNOFF) run signoff/ltm_top.toml --record --out $(SIGNOFF_TOP_OUT))
	$(call signoff_step,post-layout-checks,$(RECURSE) -k post-layout-checks)
	$(call signoff_step,scan-shift,$(RECURSE) scan-shift)
	$(call signoff_step,xcheck,$(RECURSE) xcheck)
	@echo "signoff: verdicts"
	@signed=yes; \
	for step in $(SIGNOFF_STEPS); do \
	  status=$$(cat $(SIGNOFF_LOG)/$$step.status 2>/dev/null || echo none); \
	  last=$$(grep -v '^[[:space:]]*$$' $(SIGNOFF_LOG)/$$step.log 2>/dev/null | tail -n 1); \
	  printf '  %-20s exit %-5s %s\n' "$$step" "$$status" "$$last"; \
	  [ "$$status" = 0 ] || signed=no; \
	  case $$step in ltm_*) case "$$last" in "SIGNOFF PASS"*) ;; *) signed=no ;; esac ;; esac; \
	done; \
	if [ $$signed = yes ]; then echo "signoff: signed off"; else echo "signoff: not signed off"; exit 1; fi
