# Adhafera-LTM build

SIGNOFF ?= signoff
PYTHON ?= python3
JOBS ?= 8

.PHONY: all test bench cases early signoff clean

all: test

# Regenerate the testbench cases
cases:
	$(PYTHON) tests/gen_cases.py

# Run the RTL checks of both levels
bench:
	$(SIGNOFF) run signoff/ltm_lane.toml --only lock,design,bench --out build/signoff/bench-lane
	$(SIGNOFF) run signoff/ltm_top.toml --only lock,design,bench --out build/signoff/bench-top

include flow/flow.mk

clean:
	rm -rf build/*
