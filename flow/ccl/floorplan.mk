export DIE_AREA = $(CCL_DIE_AREA)
export CORE_AREA = $(CCL_CORE_AREA)
export MACRO_PLACEMENT_TCL = $(CCL_FLOW)/ccl/macros.tcl
export MACRO_ROWS_HALO_X = $(CCL_MACRO_KEEPOUT)
export MACRO_ROWS_HALO_Y = $(CCL_MACRO_KEEPOUT)
export PDN_TCL = $(CCL_FLOW)/ccl/power.tcl

# Clock nets route on M4 to M7, clear of the pin-access layers M2 and M3, where
# their wider pitch and lower resistance keep insertion delay and slew down.
# The tree's wire estimate takes M5 (flow/lib/wire_rc.tcl).
export MIN_CLK_ROUTING_LAYER = M4
