# The flow times the functional clocks with test_mode and scan_en free, so that
# repair also sees the scan paths. Sign-off reads the per-mode files instead.
set ccl_mode func
set ccl_test_free 1
source $::env(CCL_ROOT)/constraints/ccl.sdc

# Implementation margin on the SRAM inputs: the specification asks for 30 ps of
# setup slack on every functional SRAM path, so repair sees the macros' clock
# pins with 30 ps more setup uncertainty than sign-off does.
set_clock_uncertainty -setup [expr {34 + 30}] [get_pins {*.u_macro/clk *.u_macro/rclk *.u_macro/wclk}]
