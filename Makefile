# Adhafera-LTM build

SIGNOFF ?= signoff
PYTHON ?= python3
JOBS ?= 8

.PHONY: all test bench cases ci ci-rtl ci-flow clean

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
CI_RTL_CHECKS = lock,design,bench

# Run what continuous integration runs
ci: ci-rtl ci-flow

ci-rtl:
	$(SIGNOFF) run signoff/ltm_lane.toml --only $(CI_RTL_CHECKS) -j 4 --out build/ci/lane-rtl
	$(SIGNOFF) run signoff/ltm_top.toml --only $(CI_RTL_CHECKS) -j 4 --out build/ci/top-rtl

ci-flow: lane-place top-synth
	$(SIGNOFF) run signoff/ltm_lane.toml --early $(LANE_PLACED) --out build/ci/lane-early
	$(SIGNOFF) run signoff/ltm_top.toml --early $(TOP_NETLIST) --out build/ci/top-early
	CHECK_LEVEL=lane CHECK_DB=$(LANE_PLACED) CHECK_SETTINGS=flow/lane/floorplan.mk \
	  openroad -no_init -exit tests/check_floorplan.tcl

clean:
	rm -rf build/*
