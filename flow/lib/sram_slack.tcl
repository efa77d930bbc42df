# Setup slack on every path into and out of each SRAM macro, at the slow corner
# on extracted parasitics. Run by openroad with CCL_ODB, CCL_SDC, CCL_SPEF and
# CCL_SRAM_TARGET (ps) in the environment; exits 1 on a miss or on anything
# it cannot read. CCL_SPEF=placement takes placement estimates instead, for a
# trial before routing.

foreach name {CCL_ODB CCL_SDC CCL_SPEF CCL_SRAM_TARGET FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "sram_slack: FAIL $name is not set"
    exit 1
  }
}
set estimate [expr {$::env(CCL_SPEF) eq "placement"}]
foreach name [expr {$estimate ? {CCL_ODB CCL_SDC} : {CCL_ODB CCL_SDC CCL_SPEF}}] {
  if {![file readable $::env($name)]} {
    puts "sram_slack: FAIL cannot read $::env($name)"
    exit 1
  }
}

read_db $::env(CCL_ODB)
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach view [glob $library/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*] {
  read_liberty $view
}
read_liberty $library/fakeram_256x128.lib
read_liberty $library/fakeregfile_64x64.lib

if {$estimate} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  source [file join [file dirname [file normalize [info script]]] wire_rc.tcl]
  if {[llength [get_cells -quiet clkbuf*]] > 0} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(CCL_SDC)
  estimate_parasitics -placement
  puts "sram_slack: placement estimates, not extracted parasitics"
} else {
  set ::clock_tree_built 1
  read_sdc $::env(CCL_SDC)
  read_spef $::env(CCL_SPEF)
}

# the worst path of a group, or nothing when no path is timed
proc worst_slack {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set target $::env(CCL_SRAM_TARGET)
set failures 0
set macros 0
set overall ""
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {$master ni {fakeram_256x128 fakeregfile_64x64}} {
    continue
  }
  incr macros
  set name [get_full_name $inst]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  foreach side {write read} option {-to -from} pins [list $inputs $outputs] {
    set worst [worst_slack $option $pins]
    if {$worst eq ""} {
      puts "sram_slack: FAIL $name $side: no timed path"
      incr failures
      continue
    }
    lassign $worst slack from to
    set verdict [expr {$slack >= $target ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    if {$overall eq "" || $slack < [lindex $overall 0]} {
      set overall [list $slack $name $side $from $to]
    }
    puts [format "sram_slack: %-4s %-52s %-5s %7.1f ps  %s -> %s" $verdict $name $side $slack $from $to]
  }
}

if {$macros != 14} {
  puts "sram_slack: FAIL $macros SRAM macros found, 14 expected"
  incr failures
}
if {$overall ne ""} {
  puts [format "sram_slack: worst %.1f ps (%s %s), target %s ps" {*}[lrange $overall 0 2] $target]
}
if {$failures > 0} {
  puts "sram_slack: FAIL $failures of [expr {2 * $macros}] path groups below target or untimed"
  exit 1
}
puts "sram_slack: pass, every SRAM read and write path at $target ps or more"
