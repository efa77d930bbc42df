export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(CCL_FLOW)/ccl/cts_pre.tcl
export POST_CTS_TCL = $(CCL_FLOW)/ccl/cts_post.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
