export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(CCL_FLOW)/ccl/post_global_place.tcl
export POST_RESIZE_TCL = $(CCL_FLOW)/lib/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(CCL_FLOW)/lib/supplies.tcl

# pins, from the plan's edges, once the cells have a first placement
export PRE_IO_PLACEMENT_TCL = $(CCL_FLOW)/ccl/pins.tcl
export IO_PLACER_H = $(CCL_PIN_LAYER_HORIZONTAL)
export IO_PLACER_V = $(CCL_PIN_LAYER_VERTICAL)
