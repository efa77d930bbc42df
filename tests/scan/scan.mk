# shift simulation through the chains that the flow stitched
SCAN_ODB ?= build/ccl/6_final.odb
SCAN_CHAINS ?= $(dir $(SCAN_ODB))scan_chains.txt
SCAN_OUT ?= build/scan_shift

.PHONY: scan-shift

scan-shift:
	FLOW_HOME=$(FLOW_HOME) tests/scan/run_scan_shift.sh --odb $(SCAN_ODB) \
	  --chains $(SCAN_CHAINS) --out $(SCAN_OUT)
