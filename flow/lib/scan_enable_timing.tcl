# Report of scan_en in the shift mode for the pattern procedure: at the slow
# corner, how long before a clk edge at its pin scan_en must have settled, and
# at the fast corner, how soon after an edge it may change, from the worst
# setup and hold paths of scan_en to each capture clock, on sign-off's
# extracted parasitics. It reports and judges nothing; it exits 1 when a file
# or a path is missing. Run by openroad with CCL_ODB, CCL_SDC (the shift mode),
# CCL_SPEF_DIR (holding SS.spef and FF.spef), CCL_SCRATCH and FLOW_HOME in the
# environment.

foreach name {CCL_ODB CCL_SDC CCL_SPEF_DIR CCL_SCRATCH FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "scan_enable_timing: FAIL $name is not set"
    exit 1
  }
}
foreach file [list $::env(CCL_ODB) $::env(CCL_SDC) $::env(CCL_SPEF_DIR)/SS.spef $::env(CCL_SPEF_DIR)/FF.spef] {
  if {![file readable $file]} {
    puts "scan_enable_timing: FAIL cannot read $file"
    exit 1
  }
}

suppress_message STA 1212
source [file join [file dirname [file normalize [info script]]] corner_views.tcl]
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(CCL_CORNER)
if {$corner ni {SS FF}} {
  puts "scan_enable_timing: FAIL CCL_CORNER must be SS or FF"
  exit 1
}
foreach view [ccl_corner_views $library $corner $::env(CCL_SCRATCH)] {
  read_liberty $view
}
read_db $::env(CCL_ODB)
read_spef $::env(CCL_SPEF_DIR)/$corner.spef
set ::clock_tree_built 1
read_sdc $::env(CCL_SDC)

set period [get_property [get_clocks clk] period]
set side [expr {$corner eq "SS" ? "max" : "min"}]
set failures 0
foreach capture {clk ring_clk} {
  set paths [find_timing_paths -from [get_ports scan_en] -to [get_clocks $capture] -path_delay $side]
  if {[llength $paths] == 0} {
    puts "scan_enable_timing: FAIL no $side path from scan_en to $capture"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set points [get_property $path points]
  set port_arrival [get_property [lindex $points 0] arrival]
  set end_arrival [get_property [lindex $points end] arrival]
  set endpoint [get_full_name [get_property $path endpoint]]
  if {$side eq "max"} {
    # latest time at the pin, after the launching clk edge at its pin, that still meets setup
    set before [expr {$period - ($port_arrival + $slack)}]
    puts [format "scan_enable_timing: %s setup to %-8s slack %8.1f ps, pin to %s %.1f ps, settle %.1f ps before the clk edge at the pin" \
      $corner $capture $slack $endpoint [expr {$end_arrival - $port_arrival}] $before]
  } else {
    # earliest time at the pin, after the clk edge at its pin, that still meets hold
    set after [expr {$port_arrival - $slack}]
    puts [format "scan_enable_timing: %s hold to %-8s slack %8.1f ps, pin to %s %.1f ps, change from %.1f ps after the clk edge at the pin" \
      $corner $capture $slack $endpoint [expr {$end_arrival - $port_arrival}] $after]
  }
}
if {$failures > 0} {
  exit 1
}
