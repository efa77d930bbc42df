# Runs as the flow's hook after global placement, on the database in memory, or
# alone with CCL_ODB (read) and CCL_SCAN_ODB (written). The chain list goes to
# CCL_SCAN_CHAINS, or to scan_chains.txt in the results folder.
set standalone [expr {[[ord::get_db] getChip] eq "NULL"}]
if {$standalone} {
  read_db $::env(CCL_ODB)
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
if {[info exists ::env(CCL_SCAN_CHAINS)]} {
  set chain_file $::env(CCL_SCAN_CHAINS)
} else {
  set chain_file $::env(RESULTS_DIR)/scan_chains.txt
}

# chains per clock, in port order: clk takes scan_in[0] to [14], ring_clk takes [15]
set chain_clocks {clk 15 ring_clk 1}

# The input port that a clock or enable pin traces back to, through buffers,
# inverters and clock gates, remembered by net. The flow sources its hooks
# inside a proc, so the tables that the procs share are global.
proc scan_source {net} {
  set name [$net getName]
  if {[dict exists $::scan_sources $name]} {
    return [dict get $::scan_sources $name]
  }
  set source "undriven"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set source "$master [$inst getName]"
    if {[string match ICG* $master]} {
      set through [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set through [[$inst findITerm A] getNet]
    } else {
      set through "NULL"
    }
    if {$through ne "NULL"} {
      set source [scan_source $through]
    }
  }
  dict set ::scan_sources $name $source
  return $source
}
set ::scan_sources [dict create]

# whether a clock net comes from a clock gate, remembered by net
proc scan_gated {net} {
  set name [$net getName]
  if {[dict exists $::scan_gates $name]} {
    return [dict get $::scan_gates $name]
  }
  set gated 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
    } elseif {[regexp {^(BUF|INV|HB)} $master] && [[$inst findITerm A] getNet] ne "NULL"} {
      set gated [scan_gated [[$inst findITerm A] getNet]]
    }
  }
  dict set ::scan_gates $name $gated
  return $gated
}
set ::scan_gates [dict create]

# scan flops by clock
set flops [dict create]
set gated [dict create]
set ::scan_place [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan_stitch.tcl: [$inst getName] has no clock"
  }
  set clock [scan_source $clock_net]
  if {![dict exists $chain_clocks $clock]} {
    error "scan_stitch.tcl: [$inst getName] is clocked from $clock"
  }
  dict lappend flops $clock $inst
  if {[scan_gated $clock_net]} {
    dict set gated $inst 1
  }
  set box [$inst getBBox]
  dict set ::scan_place $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_joined 0
foreach clock [dict keys $flops] {
  foreach inst [dict get $flops $clock] {
    set pin [$inst findITerm SE]
    if {[$pin getNet] eq "NULL"} {
      $pin connect $scan_enable
      incr enable_joined
    } elseif {[scan_source [$pin getNet]] ne "scan_en"} {
      error "scan_stitch.tcl: [$inst getName]/SE is driven from [scan_source [$pin getNet]]"
    }
  }
}
puts "scan_stitch: scan enable joined on $enable_joined flops, the others already reach scan_en"

# A synchronizer's first stage is stitched just ahead of its second stage and
# takes that flop's place in the ordering. No chain then ends on a first stage,
# and the first stage drives no other flop.
set second_stage [dict create]
foreach clock [dict keys $flops] {
  foreach inst [dict get $flops $clock] {
    if {![string match *first_stage* [$inst getName]]} {
      continue
    }
    set nets [list [[$inst findITerm QN] getNet]]
    set next ""
    for {set depth 0} {$depth < 3 && $next eq ""} {incr depth} {
      set following {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          if {[string match SDFH* [[$load getMaster] getName]] && $pin eq "D"} {
            set next $load
          } elseif {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]] && $pin eq "A"} {
            lappend following [[$load findITerm Y] getNet]
          }
        }
      }
      set nets $following
    }
    if {$next eq ""} {
      error "scan_stitch.tcl: no second stage found after [$inst getName]"
    }
    dict set second_stage $inst $next
    dict set ::scan_place $inst [dict get $::scan_place $next]
  }
}

# Serpentine through one region in upright lanes, down the first lane from the
# north, up the next, and so on. An even lane count brings both chain ends back
# to the north edge, where the scan ports are.
proc scan_serpentine {members lanes} {
  set west ""
  set east ""
  foreach inst $members {
    set x [lindex [dict get $::scan_place $inst] 0]
    if {$west eq "" || $x < $west} {
      set west $x
    }
    if {$east eq "" || $x > $east} {
      set east $x
    }
  }
  set lane_width [expr {max(1.0, ($east - $west + 1) / double($lanes))}]
  set keyed {}
  foreach inst $members {
    lassign [dict get $::scan_place $inst] x y
    set lane [expr {min($lanes - 1, int(($x - $west) / $lane_width))}]
    if {$lane % 2 == 0} {
      set y [expr {-$y}]
    }
    lappend keyed [list $inst $lane $y $x]
  }
  set order {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $keyed]]] {
    lappend order [lindex $item 0]
  }
  return $order
}

proc scan_length {order} {
  set length 0
  set previous ""
  foreach inst $order {
    lassign [dict get $::scan_place $inst] x y
    if {$previous ne ""} {
      set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
  }
  return $length
}

# regions: each clock's flops split from west to east into stripes of equal count
set chains {}
foreach {clock count} $chain_clocks {
  if {![dict exists $flops $clock]} {
    error "scan_stitch.tcl: no scan flop on $clock"
  }
  set keyed {}
  foreach inst [dict get $flops $clock] {
    lassign [dict get $::scan_place $inst] x y
    lappend keyed [list $inst $x $y]
  }
  set sorted {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend sorted [lindex $item 0]
  }
  set total [llength $sorted]
  set start 0
  for {set region 0} {$region < $count} {incr region} {
    set end [expr {$start + int(ceil(double($total - $start) / ($count - $region)))}]

    # a boundary never separates a first stage from its second stage
    if {$end < $total} {
      set before [lindex $sorted [expr {$end - 1}]]
      set after [lindex $sorted $end]
      if {([dict exists $second_stage $before] && [dict get $second_stage $before] eq $after)
          || ([dict exists $second_stage $after] && [dict get $second_stage $after] eq $before)} {
        incr end
      }
    }
    set members [lrange $sorted $start [expr {$end - 1}]]
    set start $end

    # the even lane count with the shortest path
    set best ""
    for {set lanes 2} {$lanes <= 40} {incr lanes 2} {
      set order [scan_serpentine $members $lanes]
      set length [scan_length $order]
      if {$best eq "" || $length < $best_length} {
        set best $order
        set best_length $length
      }
    }

    # first stages just ahead of their second stages
    foreach {first second} $second_stage {
      set at [lsearch -exact $best $first]
      if {$at < 0} {
        continue
      }
      set best [lreplace $best $at $at]
      set at [lsearch -exact $best $second]
      if {$at < 0} {
        error "scan_stitch.tcl: [$first getName] and [$second getName] fell into different chains"
      }
      set best [linsert $best $at $first]
    }
    # OpenSTA passes no rising edge through a clock gate held open in shift, so
    # a scan port on a gated register would go untimed in the flow. A free
    # register nearest each end takes that end instead.
    set free {}
    for {set at 0} {$at < [llength $best]} {incr at} {
      set inst [lindex $best $at]
      if {![dict exists $gated $inst] && ![dict exists $second_stage $inst] && $inst ni [dict values $second_stage]} {
        lappend free $at
      }
    }
    if {[llength $free] < 2} {
      error "scan_stitch.tcl: a chain on $clock has fewer than two registers on the free clock"
    }
    if {[dict exists $gated [lindex $best end]]} {
      set at [lindex $free end]
      set best [concat [lreplace $best $at $at] [list [lindex $best $at]]]
      set free [lrange $free 0 end-1]
    }
    if {[dict exists $gated [lindex $best 0]]} {
      set at [lindex $free 0]
      set best [concat [list [lindex $best $at]] [lreplace $best $at $at]]
    }

    if {[dict exists $second_stage [lindex $best end]]} {
      error "scan_stitch.tcl: chain on $clock ends on [[lindex $best end] getName]"
    }
    lappend chains [list $clock $best]
  }
}

# stitch: scan_in[k], then SI of each flop from the QN of the one before, then scan_out[k]
set chain_list [open $chain_file w]
puts $chain_list "# written by flow/lib/scan_stitch.tcl, one scan cell a row: chain, clock, position (1 next to scan_in), instance, polarity"
set index 0
foreach chain $chains {
  lassign $chain clock order
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "scan_stitch.tcl: no port pair scan_in\[$index\], scan_out\[$index\]"
  }
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\\\[$index\\\]"]
    $input connect $previous
  }

  set position 0
  foreach inst $order {
    incr position
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      error "scan_stitch.tcl: [$inst getName]/SI is already connected"
    }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }

    # every flop inverts, so the cell at position p holds scan_in inverted p - 1 times
    set polarity [expr {$position % 2 ? "+" : "-"}]
    set name [string map {\\ ""} [$inst getName]]
    puts $chain_list "$index\t$clock\t$position\t$name\t$polarity"
  }

  # The RTL ties scan_out low. The port moves onto the last flop's output, and
  # the tie cell and its net go unless something else uses them.
  set tied [$output getNet]
  $output disconnect
  if {$tied ne "NULL"} {
    set ties {}
    set others 0
    foreach iterm [$tied getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr others
      }
    }
    if {$others == 0 && [llength [$tied getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tied
    }
  }
  $output connect $previous

  set wire [expr {[scan_length $order] / double($micron)}]
  puts [format "scan_stitch: chain %2d on %-8s %4d flops, %s out, %.0f um between flops" \
    $index $clock $position [expr {$position % 2 ? "inverted" : "true"}] $wire]
  incr index
}
close $chain_list
puts "scan_stitch: [llength $chains] chains written to $chain_file"

if {$standalone} {
  write_db $::env(CCL_SCAN_ODB)
}
