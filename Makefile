# Swamphen-TCB build, test and sign-off
SHELL   := /bin/bash
PYTHON  ?= python3
JOBS    ?= 4
SIGNOFF ?= signoff

LEVELS := tcb_tile tcb_top

.PHONY: all test ci function early mutants coverage model-selftest signoff clean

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

# Test command of the README and CI
test: model-selftest function mutants early-all check-floorplan

ci: test

clean:
	rm -rf build/signoff-function build/signoff-mutants build/signoff-coverage
