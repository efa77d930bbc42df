# Setup and hold of a routed database in one mode at one corner, with the
# extracted parasitics of that corner, the way sign-off times it. Run by
# openroad with CCL_ODB, CCL_SDC, CCL_SPEF, CCL_CORNER (SS, TT or FF) and
# CCL_SCRATCH in the environment.

set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(CCL_CORNER)
if {$corner ni {SS TT FF}} {
  error "extracted_timing.tcl: unknown corner $corner"
}

suppress_message STA 1212
source [file join [file dirname [file normalize [info script]]] corner_views.tcl]
foreach view [ccl_corner_views $library $corner $::env(CCL_SCRATCH)] {
  read_liberty $view
}

read_db $::env(CCL_ODB)
read_spef $::env(CCL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CCL_SDC)

set mode [string map {ccl_ {}} [file rootname [file tail $::env(CCL_SDC)]]]
foreach side {max min} name {setup hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set path_ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                   -slack_max 0 -sort_by_slack]
  puts [format "%s %s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
    $mode $corner $name $worst $total [llength $path_ends]]
  foreach path_end [lrange $path_ends 0 4] {
    puts [format "  %8.1f ps  %s -> %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}
