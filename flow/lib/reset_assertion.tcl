# Timing of the asynchronous assertion of rst_n through the core reset
# synchronizer to s_mask_tready and m_desc_tvalid, at the slow corner on
# extracted parasitics. Sign-off does not time through the synchronizer's
# asynchronous set, so this run enables those arcs and judges each path by the
# constraints' own bound: the reset's set_max_delay less the port's output
# budget. Run by openroad with CCL_ODB, CCL_SDC, CCL_SPEF and CCL_RESET_MARGIN
# (ps) in the environment; exits 1 on a miss, a missing path or a missing file.

foreach name {CCL_ODB CCL_SDC CCL_SPEF CCL_RESET_MARGIN FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "reset_assertion: FAIL $name is not set"
    exit 1
  }
}
foreach name {CCL_ODB CCL_SDC CCL_SPEF} {
  if {![file readable $::env($name)]} {
    puts "reset_assertion: FAIL cannot read $::env($name)"
    exit 1
  }
}

set ::sta_preset_clear_arcs_enabled 1

read_db $::env(CCL_ODB)
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach view [glob $library/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*] {
  read_liberty $view
}
read_liberty $library/fakeram_256x128.lib
read_liberty $library/fakeregfile_64x64.lib
set ::clock_tree_built 1
read_sdc $::env(CCL_SDC)
read_spef $::env(CCL_SPEF)

set margin $::env(CCL_RESET_MARGIN)
set failures 0
foreach port {s_mask_tready m_desc_tvalid} {
  set paths [find_timing_paths -from [get_ports rst_n] -to [get_ports $port] -path_delay max]
  if {[llength $paths] == 0} {
    puts "reset_assertion: FAIL $port: no timed path from rst_n"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set verdict [expr {$slack >= $margin ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "reset_assertion: %-4s rst_n -> %-14s %6.1f ps, slack %6.1f ps, margin %s ps" \
    $verdict $port $arrival $slack $margin]
}

if {$failures > 0} {
  puts "reset_assertion: FAIL $failures of 2 ports"
  exit 1
}
puts "reset_assertion: pass, both ports fall within their bound after rst_n"
