# Setup at the slow corner and hold at the fast corner of a placed or routed
# database in one mode, with the worst paths. Run by openroad with CCL_ODB and
# CCL_SDC in the environment.

read_db $::env(CCL_ODB)
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
  foreach view [glob $library/asap7sc7p5t_*_{L,R,SL}VT_${process}_nldm_2*.lib*] {
    read_liberty -corner $corner $view
  }
  read_liberty -corner $corner $library/fakeram_256x128.lib
  read_liberty -corner $corner $library/fakeregfile_64x64.lib
}

set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] wire_rc.tcl]

# with a clock tree, port budgets follow it
if {[llength [get_cells -quiet clkbuf*]] > 0} {
  set ::clock_tree_built 1
}
read_sdc $::env(CCL_SDC)
estimate_parasitics -placement

proc stages {path_end} {
  set count 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [get_property $pin is_port] == 0} {
      incr count
    }
  }
  return $count
}

foreach side {max min} corner {slow fast} name {setup hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  puts [format "%s %s (%s corner): WNS %.1f ps, TNS %.1f ps" \
    [file rootname [file tail $::env(CCL_SDC)]] $name $corner [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
  set paths {}
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    lappend paths [list [get_property $path_end slack] [stages $path_end] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  foreach path [lrange [lsort -real -index 0 $paths] 0 4] {
    puts [format "  %8.1f ps  %2d stages  %s -> %s" {*}$path]
  }
}
