export DIE_AREA = $(CCL_DIE_AREA)
export CORE_AREA = $(CCL_CORE_AREA)
export MACRO_PLACEMENT_TCL = $(CCL_FLOW)/ccl/macros.tcl
export MACRO_ROWS_HALO_X = $(CCL_MACRO_KEEPOUT)
export MACRO_ROWS_HALO_Y = $(CCL_MACRO_KEEPOUT)
export PDN_TCL = $(CCL_FLOW)/ccl/power.tcl
