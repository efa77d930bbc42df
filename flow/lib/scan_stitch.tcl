# Runs as the flow's hook after global placement, on the database in memory, or
# alone with CCL_ODB (read) and CCL_SCAN_ODB (written). The chain list goes to
# CCL_SCAN_CHAINS, or to scan_chains.txt in the results folder.
set standalone [expr {[[ord::get_db] getChip] eq "NULL"}]
if {$standalone} {
  read_db $::env(CCL_ODB)
}
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
if {[info exists ::env(CCL_SCAN_CHAINS)]} {
  set chain_file $::env(CCL_SCAN_CHAINS)
} else {
  set chain_file $::env(RESULTS_DIR)/scan_chains.txt
}

# chains per clock, in port order: clk takes scan_in[0] to [14], ring_clk takes [15]
set chain_clocks {clk 15 ring_clk 1}
set chain_limit 700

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

# scan cells and the pin where the chain enters each one
set scan_input [dict create]
set asynchronous {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_input $inst [$inst findITerm SI]
  } elseif {[string match DFFASRHQN* $master]} {
    lappend asynchronous $inst
  } elseif {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master]} {
    error "scan_stitch.tcl: [$inst getName] ($master) has no scan path"
  }
}

# scan enable, as the scan flops already have it from the swap
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_joined 0
foreach inst [dict keys $scan_input] {
  set pin [$inst findITerm SE]
  if {[$pin getNet] eq "NULL"} {
    $pin connect $scan_enable
    incr enable_joined
  } elseif {[scan_source [$pin getNet]] ne "scan_en"} {
    error "scan_stitch.tcl: [$inst getName]/SE is driven from [scan_source [$pin getNet]]"
  } else {
    set scan_enable [$pin getNet]
  }
}
puts "scan_stitch: scan enable joined on $enable_joined flops, the others already reach scan_en"

# The reset synchronizer flops have an asynchronous set, and the kit has no scan
# flop with one. Each gets a multiplexer in front of D (AO22 with the enable and
# its inverse), so the chain enters there and leaves at QN like every other flop.
# rst_n and ring_rst_n must stay high while a chain shifts.
set mux_master [$db findMaster AO22x1_ASAP7_75t_L]
set inverter_master [$db findMaster INVx1_ASAP7_75t_L]
if {$mux_master eq "NULL" || $inverter_master eq "NULL"} {
  error "scan_stitch.tcl: no AO22x1_ASAP7_75t_L or INVx1_ASAP7_75t_L in the libraries"
}
set mux_flop [dict create]
foreach inst $asynchronous {
  regsub {\$.*$} [$inst getName] "" base
  lassign [$inst getLocation] x y
  set mux [odb::dbInst_create $block $mux_master "${base}_scan_mux"]
  set inverter [odb::dbInst_create $block $inverter_master "${base}_scan_inverter"]
  if {$mux eq "NULL" || $inverter eq "NULL"} {
    error "scan_stitch.tcl: cannot add a scan multiplexer to [$inst getName]"
  }
  foreach cell [list $mux $inverter] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  set enable_n [odb::dbNet_create $block "${base}_scan_enable_n"]
  set selected [odb::dbNet_create $block "${base}_scan_data"]
  [$inverter findITerm A] connect $scan_enable
  [$inverter findITerm Y] connect $enable_n
  [$mux findITerm A1] connect $scan_enable
  [$mux findITerm B1] connect $enable_n
  set data_pin [$inst findITerm D]
  set data [$data_pin getNet]
  $data_pin disconnect
  if {$data ne "NULL"} {
    [$mux findITerm B2] connect $data
  }
  [$mux findITerm Y] connect $selected
  $data_pin connect $selected
  dict set scan_input $inst [$mux findITerm A2]
  dict set mux_flop $mux $inst
}
puts "scan_stitch: scan multiplexer added in front of [llength $asynchronous] flops with an asynchronous set or reset"

# scan cells by clock
set flops [dict create]
set gated [dict create]
set ::scan_place [dict create]
foreach inst [dict keys $scan_input] {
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

# A synchronizer's first stage is stitched just ahead of its second stage and
# takes that flop's place in the ordering. No chain then ends on a first stage,
# and the first stage drives no other flop.
set second_stage [dict create]
foreach inst [dict keys $scan_input] {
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
        } elseif {[dict exists $mux_flop $load] && $pin eq "B2"} {
          set next [dict get $mux_flop $load]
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

# Serpentine through one wedge in lanes of equal angle: out from the centre in
# the first lane, back in the next, and so on. An even lane count brings both
# chain ends back to the centre.
proc scan_serpentine {members lanes} {
  set low ""
  set high ""
  foreach inst $members {
    set angle [lindex [dict get $::scan_polar $inst] 0]
    if {$low eq "" || $angle < $low} {
      set low $angle
    }
    if {$high eq "" || $angle > $high} {
      set high $angle
    }
  }
  set lane_angle [expr {max(1e-9, ($high - $low) / double($lanes))}]
  set keyed {}
  foreach inst $members {
    lassign [dict get $::scan_polar $inst] angle radius
    set lane [expr {min($lanes - 1, int(($angle - $low) / $lane_angle))}]
    if {$lane % 2 == 1} {
      set radius [expr {-$radius}]
    }
    lappend keyed [list $inst $lane $radius $angle]
  }
  set order {}
  foreach item [lsort -integer -index 1 [lsort -real -index 2 [lsort -real -index 3 $keyed]]] {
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

# Reversals of short stretches (2-opt within 50 cells) take out most of the
# detours at lane changes and between clusters of flops. Both ends stay put.
proc scan_untangle {order} {
  set points {}
  foreach inst $order {
    lappend points [dict get $::scan_place $inst]
  }
  set count [llength $order]
  for {set pass 0} {$pass < 10} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 2} {incr i} {
      lassign [lindex $points $i] ax ay
      lassign [lindex $points [expr {$i + 1}]] bx by
      set last [expr {min($count - 1, $i + 50)}]
      for {set j [expr {$i + 2}]} {$j < $last} {incr j} {
        lassign [lindex $points $j] cx cy
        lassign [lindex $points [expr {$j + 1}]] dx dy
        set gain [expr {abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)
                        - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
        if {$gain > 0} {
          set from [expr {$i + 1}]
          set points [lreplace $points $from $j {*}[lreverse [lrange $points $from $j]]]
          set order [lreplace $order $from $j {*}[lreverse [lrange $order $from $j]]]
          lassign [lindex $points $from] bx by
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $order
}

# Chains start and end near the centre of their clock's flops, where a balanced
# tree arrives close to its mean, because the registers behind scan_in and ahead
# of scan_out are port registers and must lie near the mean arrival. Each
# clock's flops are cut by angle around that centre into wedges of equal count,
# one chain a wedge.
set chains {}
set ::scan_polar [dict create]
foreach {clock count} $chain_clocks {
  if {![dict exists $flops $clock]} {
    error "scan_stitch.tcl: no scan flop on $clock"
  }
  set members [dict get $flops $clock]
  set total [llength $members]
  set longest [expr {($total + $count - 1) / $count}]
  if {$longest > $chain_limit} {
    error "scan_stitch.tcl: $total scan flops on $clock need chains of $longest in $count chains, more than the limit of $chain_limit"
  }

  set centre_x 0.0
  set centre_y 0.0
  foreach inst $members {
    lassign [dict get $::scan_place $inst] x y
    set centre_x [expr {$centre_x + $x}]
    set centre_y [expr {$centre_y + $y}]
  }
  set centre_x [expr {$centre_x / $total}]
  set centre_y [expr {$centre_y / $total}]
  set keyed {}
  foreach inst $members {
    lassign [dict get $::scan_place $inst] x y
    set angle [expr {atan2($y - $centre_y, $x - $centre_x)}]
    set radius [expr {hypot($x - $centre_x, $y - $centre_y)}]
    dict set ::scan_polar $inst [list $angle $radius]
    lappend keyed [list $inst $angle $radius]
  }
  set sorted {}
  foreach item [lsort -real -index 1 [lsort -real -index 2 $keyed]] {
    lappend sorted [lindex $item 0]
  }
  puts [format "scan_stitch: %d scan flops on %s around (%.1f, %.1f) um" \
    $total $clock [expr {$centre_x / $micron}] [expr {$centre_y / $micron}]]

  set start 0
  for {set wedge 0} {$wedge < $count} {incr wedge} {
    set end [expr {$start + ($total - $start + $count - $wedge - 1) / ($count - $wedge)}]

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
    set best [scan_untangle $best]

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
    # a scan port on a gated register would go untimed in the flow. Synchronizer
    # stages make poor port registers too. The plain register nearest each end
    # takes that end instead.
    set free {}
    for {set at 0} {$at < [llength $best]} {incr at} {
      set inst [lindex $best $at]
      if {![dict exists $gated $inst] && ![dict exists $second_stage $inst] && $inst ni [dict values $second_stage]} {
        lappend free $at
      }
    }
    if {[llength $free] < 2} {
      error "scan_stitch.tcl: a chain on $clock has fewer than two plain registers on the free clock"
    }
    if {[lindex $free end] != [llength $best] - 1} {
      set at [lindex $free end]
      set best [concat [lreplace $best $at $at] [list [lindex $best $at]]]
      set free [lrange $free 0 end-1]
    }
    if {[lindex $free 0] != 0} {
      set at [lindex $free 0]
      set best [concat [list [lindex $best $at]] [lreplace $best $at $at]]
    }

    if {[dict exists $second_stage [lindex $best end]]} {
      error "scan_stitch.tcl: chain on $clock ends on [[lindex $best end] getName]"
    }
    if {[llength $best] > $chain_limit} {
      error "scan_stitch.tcl: a chain on $clock holds [llength $best] flops, more than the limit of $chain_limit"
    }
    lappend chains [list $clock $best]
  }
}

# Every scan port gets a buffer of its own beside its pin, the same cell that
# the flow's buffer_ports gives the other ports, because sign-off wants a buffer
# at each port that switches.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
if {$buffer_master eq "NULL"} {
  error "scan_stitch.tcl: no BUFx2_ASAP7_75t_L in the libraries"
}
proc scan_port_buffer {bterm master name} {
  set block [$bterm getBlock]
  set core [$block getCoreArea]
  set x [expr {([$core xMin] + [$core xMax]) / 2}]
  set y [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  }
  set buffer [odb::dbInst_create $block $master $name]
  if {$buffer eq "NULL"} {
    error "scan_stitch.tcl: cannot add the buffer of [$bterm getName]"
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# stitch: scan_in[k] and its buffer, then SI of each flop from the QN of the one
# before, then the buffer of scan_out[k]
set chain_list [open $chain_file w]
puts $chain_list "# written by flow/lib/scan_stitch.tcl, one scan cell a row: chain, clock, position (1 is the head behind scan_in, the last drives scan_out), instance, polarity"
set index 0
set buffers 0
foreach chain $chains {
  lassign $chain clock order
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "scan_stitch.tcl: no port pair scan_in\[$index\], scan_out\[$index\]"
  }
  set port_net [$input getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\\\[$index\\\]"]
    $input connect $port_net
  }
  if {[llength [$port_net getITerms]] > 0} {
    error "scan_stitch.tcl: scan_in\[$index\] already drives [llength [$port_net getITerms]] pins"
  }
  set buffer [scan_port_buffer $input $buffer_master "scan_in_${index}_buffer"]
  set previous [odb::dbNet_create $block "scan_in_${index}_buffered"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $previous
  incr buffers

  set position 0
  foreach inst $order {
    incr position
    set pin [dict get $scan_input $inst]
    if {[$pin getNet] ne "NULL"} {
      error "scan_stitch.tcl: the scan input of [$inst getName] is already connected"
    }
    $pin connect $previous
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

  # The RTL ties scan_out low. The port moves onto the buffer of the last flop's
  # output, and the tie cell and its net go unless something else uses them.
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
  set buffer [scan_port_buffer $output $buffer_master "scan_out_${index}_buffer"]
  set port_net [odb::dbNet_create $block "scan_out_${index}_buffered"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $output connect $port_net
  incr buffers

  lassign [dict get $::scan_place [lindex $order 0]] head_x head_y
  lassign [dict get $::scan_place [lindex $order end]] tail_x tail_y
  set wire [expr {[scan_length $order] / double($micron)}]
  puts [format "scan_stitch: chain %2d on %-8s %4d flops, %s out, %.0f um between flops, head (%.1f, %.1f) tail (%.1f, %.1f) um" \
    $index $clock $position [expr {$position % 2 ? "inverted" : "true"}] $wire \
    [expr {$head_x / double($micron)}] [expr {$head_y / double($micron)}] \
    [expr {$tail_x / double($micron)}] [expr {$tail_y / double($micron)}]]
  incr index
}
close $chain_list
puts "scan_stitch: [llength $chains] chains written to $chain_file, $buffers scan port buffers"

if {$standalone} {
  write_db $::env(CCL_SCAN_ODB)
}
