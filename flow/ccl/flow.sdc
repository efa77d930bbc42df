# The flow times the functional clocks with test_mode and scan_en free, so that
# repair also sees the scan paths. Sign-off reads the per-mode files instead.
set ccl_mode func
set ccl_test_free 1
source $::env(CCL_ROOT)/constraints/ccl.sdc
