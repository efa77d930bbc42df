# repair_timing -sequence vt_swap alone crashed on R4's routed database
# (segmentation fault), so the ECO stage swaps threshold voltages itself. Only
# masters with the same outline, pins and obstructions are swapped, so a cell
# keeps its place and its wires.

# pin shapes and obstructions
proc ccl_pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] in {ROUTING CUT}} {
      lappend shapes [list {} [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

proc ccl_same_layout {old new} {
  expr {[$old getWidth] == [$new getWidth] && [$old getHeight] == [$new getHeight]
    && [ccl_pin_shapes $old] eq [ccl_pin_shapes $new]}
}

# next faster flavour with the same layout
proc ccl_vt_faster {master} {
  set name [$master getName]
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      set faster [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      if {$faster ne "NULL" && [ccl_same_layout $master $faster]} {
        return $faster
      }
      return ""
    }
  }
  return ""
}

# worst slack over scenes, in ps
proc ccl_vt_worst {scenes side} {
  set worst ""
  foreach scene $scenes {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# endpoint slack, in ps
proc ccl_vt_endpoint_slack {pin scenes} {
  set ends [find_timing_paths -path_delay max -to $pin -scenes $scenes -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "vt_swap: no path into [get_full_name $pin]"
  }
  return [get_property [lindex $ends 0] slack]
}

# Each round swaps the slowest untried stage of the worst setup path. A swap
# that leaves the endpoint no better, or takes hold below its margin, is taken
# back.
proc ccl_vt_swap_repair {setup_scenes hold_scenes setup_margin hold_margin limit} {
  set block [ord::get_db_block]
  set tried {}
  set swaps 0
  set hold_floor [expr {min($hold_margin, [ccl_vt_worst $hold_scenes min])}]
  while {$swaps < $limit && [ccl_vt_worst $setup_scenes max] < $setup_margin} {
    set ends [find_timing_paths -path_delay max -scenes $setup_scenes -group_path_count 1 \
      -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      error "vt_swap: no setup path found"
    }
    set end [lindex $ends 0]
    set endpoint [get_property $end endpoint]
    set before [get_property $end slack]

    # candidate stages
    set stages {}
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [$inst getMaster]
        if {![dict exists $tried [$inst getName]] && ![$master isSequential] && ![$master isBlock]} {
          set faster [ccl_vt_faster $master]
          if {$faster ne ""} {
            lappend stages [list [expr {$arrival - $previous}] $inst $faster]
          }
        }
      }
      set previous $arrival
    }
    if {[llength $stages] == 0} {
      puts [format "vt_swap: no candidate left on the path into %s at %.1f ps" [get_full_name $endpoint] $before]
      break
    }
    lassign [lindex [lsort -real -decreasing -index 0 $stages] 0] delay inst faster
    set name [$inst getName]
    set old [[$inst getMaster] getName]
    dict set tried $name 1
    replace_cell $name [$faster getName]
    set after [ccl_vt_endpoint_slack $endpoint $setup_scenes]
    set hold [ccl_vt_worst $hold_scenes min]
    if {$after <= $before || $hold < $hold_floor} {
      replace_cell $name $old
      puts [format "vt_swap: %s %s -> %s taken back (%.1f -> %.1f ps, hold %.1f ps)" \
        $name $old [$faster getName] $before $after $hold]
      continue
    }
    incr swaps
    puts [format "vt_swap: %s %s -> %s, %s %.1f -> %.1f ps" $name $old [$faster getName] \
      [get_full_name $endpoint] $before $after]
  }
  return $swaps
}
