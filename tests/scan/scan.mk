# scan chains on a copy of the placed database, and the shift simulation through them
SCAN_BUILD ?= build/scan
SCAN_FROM ?= build/ccl/3_place.odb

.PHONY: scan-stitch scan-shift

scan-stitch:
	@mkdir -p $(SCAN_BUILD)
	CCL_ODB=$(SCAN_FROM) CCL_SCAN_ODB=$(SCAN_BUILD)/stitched.odb CCL_SCAN_CHAINS=$(SCAN_BUILD)/scan_chains.txt \
	  openroad -exit -no_splash flow/lib/scan_stitch.tcl

scan-shift: scan-stitch
	FLOW_HOME=$(FLOW_HOME) tests/scan/run_scan_shift.sh --odb $(SCAN_BUILD)/stitched.odb \
	  --chains $(SCAN_BUILD)/scan_chains.txt --out $(SCAN_BUILD)/shift
