export PRE_GLOBAL_ROUTE_TCL = $(CCL_FLOW)/ccl/global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(CCL_FLOW)/lib/supplies.tcl
export POST_FILLCELL_TCL = $(CCL_FLOW)/lib/supplies.tcl
