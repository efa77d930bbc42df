# block ccl: rtl to gds and sign-off
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/ccl.toml

.PHONY: all cases model-test model bench early signoff own-checks ci clean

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

# scan stitching and shift simulation
include tests/scan/scan.mk

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB)

# sign-off, then the project's own checks of what the command does not measure
signoff: final
	$(SIGNOFF) run $(CONFIG); \
	status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

own-checks:
	$(MAKE) --no-print-directory xprop-netlist NETLIST=build/ccl/1_2_yosys.v
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=build/ccl/6_final.odb

# continuous integration
ci:
	scripts/run_ci.sh

clean:
	rm -rf build/ccl build/signoff
