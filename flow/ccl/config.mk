export DESIGN_NAME = ccl_top
export DESIGN_NICKNAME = ccl
export PLATFORM = asap7

CCL_FLOW = $(CCL_ROOT)/flow
include $(CCL_FLOW)/ccl/plan.mk

# sources
export VERILOG_FILES = $(CCL_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(CCL_FLOW)/ccl/flow.sdc
export CCL_SDC = $(CCL_FLOW)/ccl/flow.sdc

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                        $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# corners for repair, each with the typical SRAM views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(CCL_FLOW)/lib/wire_rc.tcl

# the flow's own timing report replaces the stock metrics
export SKIP_REPORT_METRICS = 1

# repair margins, in ps. Run R3 met setup by 0.05 ps at global route on the
# flow's estimates and missed it by 11.2 ps on sign-off's extraction of the
# routed block, on the segment pair lanes; repair after the tree and at global
# route therefore aims 20 ps past sign-off's bar.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 20

# Slew and capacitance are repaired to these margins, in percent of the
# kit's 320 ps limit. On run R4 the flow's global-route estimates put the worst
# sink of a placement buffer's 122-sink net at 282 ps and of an INVx1 net at
# 279 ps, both under the limit, and sign-off's extraction of the routed block
# put them at 354 and 381 ps at the slow corner: on long nets with many pins
# the extracted slew was up to 1.37 times the estimate. At 30% repair aims at
# 224 ps on the estimates, which is 307 ps at that ratio.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# signal layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = $(CCL_TOP_ROUTING_LAYER)

# settings by stage
include $(CCL_FLOW)/ccl/synth.mk
include $(CCL_FLOW)/ccl/floorplan.mk
include $(CCL_FLOW)/ccl/place.mk
include $(CCL_FLOW)/ccl/cts.mk
include $(CCL_FLOW)/ccl/route.mk
