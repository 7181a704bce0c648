SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/corvallis_bsic.toml

.PHONY: all cases check-cases model-test bench mutants ci signoff picture

all: check-floorplan eqcheck

# reference model and the bench's test cases
cases:
	$(PYTHON) -m model.make_cases

check-cases:
	$(PYTHON) -m model.make_cases --check

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# testbench on the RTL, and with mutants
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff-bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff-mutants

include tools/flow.mk

# continuous integration: model, bench, flow through placement, equivalence,
# early sign-off and the floorplan targets
ci: model-test check-cases mutants check-floorplan eqcheck early

signoff:
	$(SIGNOFF) run $(CONFIG) --out build/signoff

# layout picture of a stage's DEF
PICTURE_DEF ?= build/flow/placed.def
PICTURE_PNG ?= build/flow/layout.png
picture:
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(PICTURE_PNG) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > build/picture.log 2>&1 \
	    || { tail -20 build/picture.log; exit 1; }
