# After global placement: stitch the scan chains by location, then connect the
# supplies of the cells in the database (a hook variable takes one file).
source $::env(CCL_ROOT)/flow/lib/scan_stitch.tcl
source $::env(CCL_ROOT)/flow/lib/supplies.tcl
