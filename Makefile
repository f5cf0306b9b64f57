# Swamphen-TCB build, test and sign-off
SHELL   := /bin/bash
PYTHON  ?= python3
JOBS    ?= 4
SIGNOFF ?= signoff

LEVELS := tcb_tile tcb_top

.PHONY: all test test-steps ci function mutants coverage model-selftest signoff signoff-tcb_tile signoff-tcb_top \
  clean early-all early-tcb_tile early-tcb_top

all: test

-include Makefile.vectors
-include Makefile.flow
-include Makefile.checks

# Function checks on RTL
function: $(LEVELS:%=function-%)

function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench -j $(JOBS) --out build/signoff-function/$*

mutants: $(LEVELS:%=mutants-%)

mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only mutants -j $(JOBS) --out build/signoff-mutants/$*

coverage: $(LEVELS:%=coverage-%)

coverage-%:
	$(SIGNOFF) run signoff/$*.toml --only coverage -j $(JOBS) --out build/signoff-coverage/$*

model-selftest:
	$(PYTHON) model/tcb_model.py selftest

# Constraints and taps before routing: the tile on its placed database, the
# top on its synthesized netlist, which CI reaches without placing the top
TILE_RESULTS := build/flow/tcb_tile/results/asap7/tcb_tile/base
TOP_RESULTS  := build/flow/tcb_top/results/asap7/tcb_top/base

early-all: early-tcb_tile early-tcb_top

early-tcb_tile: flow-tcb_tile-place
	$(SIGNOFF) run signoff/tcb_tile.toml --early $(TILE_RESULTS)/3_place.odb -j $(JOBS) --out build/signoff-early/tcb_tile

early-tcb_top: flow-tcb_top-synth
	$(SIGNOFF) run signoff/tcb_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(JOBS) --out build/signoff-early/tcb_top

# Full sign-off: both levels to GDS, the sign-off command at each, the project's
# own checks on the results, and the hand-off views with their read-back. Every
# part runs, and the target fails if any part did.
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-tcb_tile || status=1; \
	$(MAKE) --no-print-directory signoff-tcb_top || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	exit $$status

signoff-tcb_tile: flow-tcb_tile-finish
	$(SIGNOFF) run signoff/tcb_tile.toml -j $(JOBS) --record --out build/signoff/tcb_tile

signoff-tcb_top: flow-tcb_top-finish
	$(SIGNOFF) run signoff/tcb_top.toml -j $(JOBS) --record --out build/signoff/tcb_top

# Test command of the README and CI
# The top's synthesis here reads the tile's views from its placed database, so
# that the test needs no routed tile.
test:
	$(MAKE) --no-print-directory test-steps TILE_VIEW_STAGE=place

test-steps: model-selftest function mutants coverage early-all check-floorplan-tcb_tile check-v1-rules-cases

ci: test

clean:
	rm -rf build/signoff-function build/signoff-mutants build/signoff-coverage
