# block ccl: rtl to gds and sign-off
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
# extra options of the sign-off run, such as --record or -j 12
SIGNOFF_FLAGS ?=
CONFIG := signoff/ccl.toml

.PHONY: all cases model-test model bench early signoff own-checks floorplan-final sram-slack reset-assertion scan-enable-timing views handoff \
	handoff-views handoff-check handoff-check-bad ci clean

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

# formal proofs of surviving mutants
include tests/mutants/mutants.mk

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB)

# sign-off of the ECO stage's database, then the project's own checks of what
# the command does not measure
signoff: eco
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS); \
	status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Every check runs, and the target fails if any of them fails or cannot run.
FINAL_ODB := build/ccl/eco/6_final.odb
FINAL_GDS := build/ccl/eco/6_final.gds
SRAM_SPEF ?= build/signoff/ccl/parasitics/SS.spef

own-checks:
	@status=0; failed=""; \
	for check in xprop-netlist floorplan-final sram-slack reset-assertion scan-shift; do \
	  $(MAKE) --no-print-directory $$check NETLIST=build/ccl/1_2_yosys.v SCAN_ODB=$(FINAL_ODB) \
	    SCAN_CHAINS=build/ccl/scan_chains.txt || { status=1; failed="$$failed $$check"; }; \
	done; \
	echo "own checks failed:$${failed:- none}"; \
	exit $$status

floorplan-final:
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(FINAL_ODB)

sram-slack:
	CCL_ODB=$(FINAL_ODB) CCL_SDC=constraints/ccl_func.sdc CCL_SPEF=$(SRAM_SPEF) CCL_SRAM_TARGET=30 \
	  FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash -threads 4 flow/lib/sram_slack.tcl

# assertion of rst_n through the synchronizer's asynchronous set to the two
# gated stream ports, against the reset's bound less the port budget
RESET_MARGIN ?= 0

reset-assertion:
	CCL_ODB=$(FINAL_ODB) CCL_SDC=constraints/ccl_func.sdc CCL_SPEF=$(SRAM_SPEF) CCL_RESET_MARGIN=$(RESET_MARGIN) \
	  FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash -threads 4 flow/lib/reset_assertion.tcl

# report of scan_en in the shift mode for the pattern procedure (no verdict):
# settling time before a clk edge at the slow corner, earliest change after it
# at the fast corner, on sign-off's parasitics
scan-enable-timing:
	@set -o pipefail; for corner in SS FF; do \
	  CCL_CORNER=$$corner CCL_ODB=$(FINAL_ODB) CCL_SDC=constraints/ccl_shift.sdc \
	    CCL_SPEF_DIR=$(dir $(SRAM_SPEF)) CCL_SCRATCH=build/scan_enable FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_splash -threads 4 flow/lib/scan_enable_timing.tcl | grep '^scan_enable_timing' \
	    || exit 1; \
	done

# committed views, renewed from the flow and compared by signoff ([[rebuilt]])
views: place
	@mkdir -p views
	cp build/ccl/scan_chains.txt views/scan_chains.txt

# Hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode and
# the chain list. make handoff builds the final database and needs sign-off's
# parasitics; handoff-views reads both as they stand and runs no flow step.
HANDOFF := build/handoff
HANDOFF_SPEF ?= build/signoff/ccl/parasitics
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

handoff: eco
	@test -r $(HANDOFF_SPEF)/SS.spef || { echo "handoff: no parasitics in $(HANDOFF_SPEF), run signoff first"; exit 1; }
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-check handoff-check-bad

# Each view is an OpenROAD session of its own, four at a time on one thread each.
handoff-views:
	@rm -rf $(HANDOFF); mkdir -p $(HANDOFF)/logs
	@status=0; \
	for group in "physical func shift bist" "SS TT FF"; do \
	  pids=""; \
	  for view in $$group; do \
	    CCL_ODB=$(FINAL_ODB) CCL_OUT=$(HANDOFF) CCL_VIEW=$$view CCL_SPEF=$(HANDOFF_SPEF)/$$(case $$view in SS|TT|FF) echo $$view;; *) echo SS;; esac).spef \
	      CCL_SCRATCH=build/handoff_scratch/$$view FLOW_HOME=$(FLOW_HOME) \
	      openroad -exit -no_splash -threads 1 flow/lib/handoff.tcl > $(HANDOFF)/logs/$$view.log 2>&1 & pids="$$pids $$!:$$view"; \
	  done; \
	  for job in $$pids; do \
	    wait $${job%%:*} || { echo "handoff: view $${job#*:} failed, see $(HANDOFF)/logs/$${job#*:}.log"; status=1; }; \
	  done; \
	done; \
	rm -rf build/handoff_scratch; \
	for corner in SS TT FF; do \
	  cp $(HANDOFF_SPEF)/$$corner.spef $(HANDOFF)/ccl_$$corner.spef || status=1; \
	done; \
	cp $(FINAL_GDS) $(HANDOFF)/ccl.gds || status=1; \
	cp build/ccl/scan_chains.txt $(HANDOFF)/ccl_scan_chains.txt || status=1; \
	ls -l $(HANDOFF); \
	exit $$status

handoff-check:
	FLOW_HOME=$(FLOW_HOME) $(HANDOFF_PYTHON) scripts/check_handoff.py --views $(HANDOFF) --plan flow/ccl/plan.mk --top rtl/ccl_top.sv

# The check must fail on a LEF abstract with the pin s_mask_tvalid removed.
HANDOFF_BAD := build/handoff_bad

handoff-check-bad:
	@rm -rf $(HANDOFF_BAD); mkdir -p $(HANDOFF_BAD)
	@for view in $(HANDOFF)/*; do ln -s $$(realpath $$view) $(HANDOFF_BAD)/; done
	@rm $(HANDOFF_BAD)/ccl.lef; sed -f tests/cases/handoff_pin_removed.sed $(HANDOFF)/ccl.lef > $(HANDOFF_BAD)/ccl.lef
	@if FLOW_HOME=$(FLOW_HOME) $(HANDOFF_PYTHON) scripts/check_handoff.py --views $(HANDOFF_BAD) --plan flow/ccl/plan.mk --top rtl/ccl_top.sv \
	  > $(HANDOFF_BAD)/check.log 2>&1; then \
	  cat $(HANDOFF_BAD)/check.log; echo "handoff-check-bad: FAIL, the check passed a LEF without s_mask_tvalid"; exit 1; \
	fi; \
	grep -E '^FAIL .*s_mask_tvalid' $(HANDOFF_BAD)/check.log || \
	  { cat $(HANDOFF_BAD)/check.log; echo "handoff-check-bad: FAIL, the check failed without naming s_mask_tvalid"; exit 1; }; \
	echo "handoff-check-bad: pass, the check fails on a LEF without s_mask_tvalid"

# continuous integration
ci:
	scripts/run_ci.sh

clean:
	rm -rf build/ccl build/signoff
