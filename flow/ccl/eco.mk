SIGNOFF ?= signoff
CCL_ECO = $(CCL_BUILD)/eco
CCL_ECO_OUT = $(abspath $(CCL_ECO))
CCL_ECO_ODB = $(CCL_ECO)/6_final.odb
CCL_ECO_GDS = $(CCL_ECO)/6_final.gds
CCL_ECO_MODES = func shift bist
CCL_ECO_INPUTS = $(CCL_COMMON) flow/ccl/eco.mk flow/ccl/eco.tcl flow/ccl/eco_route.tcl flow/ccl/eco_finish.tcl \
	flow/lib/def_wires.py flow/ccl/route.mk flow/ccl/global_route.tcl flow/ccl/sram_margin.sdc flow/lib/corner_views.tcl \
	flow/lib/wire_rc.tcl flow/lib/vt_swap.tcl flow/lib/clock_slew.tcl $(foreach mode,$(CCL_ECO_MODES),constraints/ccl_$(mode).sdc) constraints/ccl.sdc

# Setup is repaired to this margin in ps at the slow corner, and hold at both
# corners. Every unchanged net is timed on sign-off's own extraction, so only
# the rerouted nets, on global-route estimates until sign-off extracts them,
# can differ from sign-off.
# Hold is repaired only where it misses. Each hold buffer brings nets that
# are routed again in windows, and on R5 two buffers for paths at +2.5 ps,
# which sign-off passes, stopped the window's route on a pin without access
# (DRT-1231). This session and sign-off read the same 2.5 ps on R5.
CCL_ECO_SETUP_MARGIN ?= 5
CCL_ECO_HOLD_MARGIN ?= 0

# Threshold-voltage swaps at most, the first step of setup repair.
CCL_ECO_VT_SWAPS ?= 200

# Router passes in each window. On R4 the largest window stayed at 25
# violations from its fourth pass on, where the wires of nets that the window
# cuts meet cells deleted around it; the full block is checked again after the
# write-back.
CCL_ECO_ROUTE_ITERATIONS ?= 5

# Slew and capacitance are repaired to this margin in percent of their limits.
# On E3 a net that the stage made read under 272 ps (the 15% margin) on its
# estimates and 320 ps (SS) and 340 ps (FF) once extracted, 1.25 times as much;
# the flow's own margin is 30% (config.mk).
CCL_ECO_SLEW_MARGIN ?= 30

# Register clock pins are held to this slew in ps at the typical corner, where
# sign-off's clock check allows 60 ps on ASAP7. On R7 two collar flops read
# 61.2 ps behind a clock buffer 28 um away, whose own output slew was 21.5 ps.
CCL_ECO_CLOCK_SLEW ?= 54
CCL_ECO_CLOCK_BUFFER ?= BUFx4_ASAP7_75t_L

CCL_ECO_RUN = run RUN_SCRIPT=$(CURDIR)/flow/ccl/eco.tcl RUN_LOG_NAME_STEM=6_eco LOG_DIR=$(CCL_ECO_OUT)/logs \
	CCL_ECO_ODB=$(CCL_OUT)/6_final.odb CCL_ECO_SPEF=$(CCL_ECO_OUT)/parasitics CCL_ECO_OUT=$(CCL_ECO_OUT) \
	CCL_ECO_SETUP_MARGIN=$(CCL_ECO_SETUP_MARGIN) CCL_ECO_HOLD_MARGIN=$(CCL_ECO_HOLD_MARGIN) CCL_ECO_SLEW_MARGIN=$(CCL_ECO_SLEW_MARGIN) CCL_ECO_VT_SWAPS=$(CCL_ECO_VT_SWAPS) CCL_ECO_MODES="$(CCL_ECO_MODES)" \
	CCL_ECO_CLOCK_SLEW=$(CCL_ECO_CLOCK_SLEW) CCL_ECO_CLOCK_BUFFER=$(CCL_ECO_CLOCK_BUFFER)
CCL_ECO_ROUTE_RUN = run RUN_SCRIPT=$(CURDIR)/flow/ccl/eco_route.tcl LOG_DIR=$(CCL_ECO_OUT)/logs CCL_ECO_OUT=$(CCL_ECO_OUT) \
	CCL_ECO_ROUTE_ITERATIONS=$(CCL_ECO_ROUTE_ITERATIONS)
CCL_ECO_FINISH_RUN = run RUN_SCRIPT=$(CURDIR)/flow/ccl/eco_finish.tcl RUN_LOG_NAME_STEM=6_eco_finish \
	LOG_DIR=$(CCL_ECO_OUT)/logs CCL_ECO_OUT=$(CCL_ECO_OUT)
CCL_ECO_GDS_RUN = do-gds RESULTS_DIR=$(CCL_ECO_OUT) OBJECTS_DIR=$(CCL_ECO_OUT)/objects \
	LOG_DIR=$(CCL_ECO_OUT)/logs REPORTS_DIR=$(CCL_ECO_OUT)/reports

.PHONY: eco

eco: $(CCL_ECO_ODB) $(CCL_ECO_GDS)

# parasitics of the routed database, extracted by sign-off itself
$(CCL_ECO)/parasitics/SS.spef $(CCL_ECO)/parasitics/TT.spef $(CCL_ECO)/parasitics/FF.spef &: $(CCL_BUILD)/6_final.odb $(CCL_BUILD)/6_final.gds
	$(SIGNOFF) run signoff/ccl.toml --only parasitics -D final=$(CCL_BUILD)/6_final --out $(CCL_ECO)/signoff \
	  -j $(CCL_THREADS)
	@mkdir -p $(CCL_ECO)/parasitics
	cp $(CCL_ECO)/signoff/parasitics/SS.spef $(CCL_ECO)/signoff/parasitics/TT.spef $(CCL_ECO)/signoff/parasitics/FF.spef \
	  $(CCL_ECO)/parasitics/

# setup and hold repair, legalization of the changed cells and global route of
# their nets, then detailed route and fill
$(CCL_STAMPS)/eco.sum: $(CCL_BUILD)/6_final.odb $(CCL_ECO)/parasitics/SS.spef $(CCL_ECO_INPUTS) FORCE
	$(call ccl_stamp,,,$(CCL_BUILD)/6_final.odb $(CCL_ECO)/parasitics/FF.spef $(CCL_ECO)/parasitics/TT.spef)

$(CCL_ECO)/6_eco_grt.odb: $(CCL_STAMPS)/eco.sum
	@set -o pipefail; mkdir -p $(CCL_ECO_OUT); \
	CCL_ODB=$(CCL_BUILD)/6_final.odb CCL_SDC=constraints/ccl_func.sdc CCL_SPEF=$(CCL_ECO)/parasitics/TT.spef \
	  CCL_CORNER=TT CCL_CLOCK_SLEW=$(CCL_ECO_CLOCK_SLEW) CCL_CLOCK_SLEW_OUT=$(CCL_ECO_OUT)/clock_slew.txt \
	  CCL_SCRATCH=$(CCL_ECO_OUT)/liberty_TT FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_splash -threads $(CCL_THREADS) flow/lib/clock_slew.tcl | grep '^clock_slew'
	$(call ccl_orfs,eco,$(CCL_ECO_RUN))

# The nets without wires are routed window by window, each window in a session
# of its own (eco_route.tcl), and their wires are then written into the
# repaired database, checked in it and filled around (eco_finish.tcl).
$(CCL_ECO_ODB): $(CCL_ECO)/6_eco_grt.odb
	rm -f $(CCL_ECO)/windows.txt $(CCL_ECO)/window_*
	$(call ccl_orfs,eco-windows,$(CCL_ECO_ROUTE_RUN) RUN_LOG_NAME_STEM=6_eco_windows CCL_ECO_WINDOW=list)
	@set -e; start=$$(date +%s); \
	for window in $$(cut -d' ' -f1 $(CCL_ECO)/windows.txt); do \
	  $(ORFS) $(CCL_ECO_ROUTE_RUN) RUN_LOG_NAME_STEM=6_eco_route_$$window CCL_ECO_WINDOW=$$window; \
	  $(PYTHON) flow/lib/def_wires.py $(CCL_ECO)/window_$$window.def $(CCL_ECO)/window_$${window}_nets.txt \
	    $(CCL_ECO)/window_$${window}_wires.tcl; \
	done; \
	echo "eco-route $$(( $$(date +%s) - start )) s" | tee -a $(CCL_BUILD)/stage_times.txt
	$(call ccl_orfs,eco-finish,$(CCL_ECO_FINISH_RUN))

# GDS streamed from the repaired database, with the macros' own layouts
$(CCL_ECO_GDS): $(CCL_ECO_ODB)
	$(call ccl_orfs,eco-gds,$(CCL_ECO_GDS_RUN))

# setup and hold in every mode and corner, one corner a session as sign-off
# times them, on the parasitics of a sign-off run of that database
EXTRACTED_ODB ?= $(CCL_ECO_ODB)
EXTRACTED_SPEF ?= build/signoff/ccl/parasitics
EXTRACTED_CORNERS ?= SS TT FF

.PHONY: report-extracted

report-extracted:
	@set -o pipefail; for mode in $(CCL_ECO_MODES); do for corner in $(EXTRACTED_CORNERS); do \
	  FLOW_HOME=$(FLOW_HOME) CCL_ODB=$(EXTRACTED_ODB) CCL_SDC=constraints/ccl_$$mode.sdc \
	    CCL_SPEF=$(EXTRACTED_SPEF)/$$corner.spef CCL_CORNER=$$corner CCL_SCRATCH=$(CCL_ECO)/liberty_$$corner \
	    $(OPENROAD) -exit -no_splash -threads 1 flow/lib/extracted_timing.tcl | grep -E '^[a-z]+ [STF]{2} |^  ' \
	    || exit 1; \
	done; done
