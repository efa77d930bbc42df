# block ccl: rtl to gds and sign-off
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/ccl.toml

.PHONY: all cases model-test model bench early signoff ci clean

all: signoff

# reference model and test cases
cases:
	$(PYTHON) tests/cases/generate.py

model-test:
	$(PYTHON) -m pytest -q model

# protocol model check (outside ci)
include model/murphi/model.mk

# rtl bench through sign-off
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# physical flow
include flow.mk

# four-state reset simulation
include tests/xprop/xprop.mk

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB)

signoff: final
	$(SIGNOFF) run $(CONFIG)

# continuous integration
ci:
	scripts/run_ci.sh

clean:
	rm -rf build/ccl build/signoff
