# Swamphen-TCB build, test and sign-off
SHELL   := /bin/bash
PYTHON  ?= python3
JOBS    ?= 4
SIGNOFF ?= signoff

LEVELS := tcb_tile tcb_top

.PHONY: all test ci function mutants coverage model-selftest signoff clean early-all early-tcb_tile early-tcb_top

all: test

-include Makefile.vectors
-include Makefile.flow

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

# Test command of the README and CI
test: model-selftest function mutants early-all check-floorplan-tcb_tile

ci: test

clean:
	rm -rf build/signoff-function build/signoff-mutants build/signoff-coverage
