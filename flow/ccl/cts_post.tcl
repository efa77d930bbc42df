set block [ord::get_db_block]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl

# tree nets below a net, through the tree's buffers, with their level
proc ccl_tree {net} {
  if {![info exists ::ccl_trees([$net getName])]} {
    set ::ccl_trees([$net getName]) [ccl_tree_nets $net 0]
  }
  return $::ccl_trees([$net getName])
}

proc ccl_tree_nets {net level} {
  set found [list [list $net $level]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[ccl_tree_nets [$output getNet] [expr {$level + 1}]]
      }
    }
  }
  return $found
}

# rising clock arrival at a pin in ps, midway between early and late, by corner
proc ccl_arrivals {iterm} {
  set pin [get_pins [$iterm getName]]
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    dict for {corner time} $corners {
      dict set arrivals $corner [expr {$time * 1e12}]
    }
  }
  return $arrivals
}

proc ccl_slow_arrival {iterm} {
  set arrivals [dict values [ccl_arrivals $iterm]]
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [tcl::mathfunc::max {*}$arrivals]
}

# distance in um
proc ccl_distance {iterm x y} {
  lassign [$iterm getAvgXY] valid pin_x pin_y
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double(abs($pin_x - $x) + abs($pin_y - $y)) / $micron}]
}

# The pin of a net nearest a point, the driver included, stands for the net's
# arrival there. The buffers added here are left out, since they move.
proc ccl_nearest_pin {net x y} {
  if {![info exists ::ccl_pins($net)]} {
    set ::ccl_pins($net) {}
    foreach iterm [$net getITerms] {
      if {[string match ccl_* [[$iterm getInst] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] valid pin_x pin_y
      lappend ::ccl_pins($net) [list $iterm $pin_x $pin_y]
    }
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach entry $::ccl_pins($net) {
    lassign $entry iterm pin_x pin_y
    set distance [expr {double(abs($pin_x - $x) + abs($pin_y - $y)) / $micron}]
    if {$best eq "" || $distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# tree nets with a pin within reach of a point: {net pin arrival}
proc ccl_taps {tree x y reach} {
  set found {}
  foreach entry $tree {
    set net [lindex $entry 0]
    lassign [ccl_nearest_pin $net $x $y] iterm distance
    if {$iterm eq "" || $distance > $reach} {
      continue
    }
    set arrival [ccl_slow_arrival $iterm]
    if {$arrival ne ""} {
      lappend found [list $net $iterm $arrival]
    }
  }
  return $found
}

# buffer size for some clock pins, their wire counted at 0.2 fF/um
proc ccl_buffer_cell {iterms x y} {
  set load 0.0
  foreach iterm $iterms {
    set master [[$iterm getInst] getMaster]
    set lib_pin [lindex [get_lib_pins */[$master getName]/[[$iterm getMTerm] getName]] 0]
    set load [expr {$load + [get_property $lib_pin capacitance] + 0.2 * [ccl_distance $iterm $x $y]}]
  }
  if {$load < 20.0} {
    return BUFx4_ASAP7_75t_L
  } elseif {$load < 45.0} {
    return BUFx8_ASAP7_75t_L
  }
  return BUFx12_ASAP7_75t_L
}

# a clock buffer of its own in front of some clock pins
proc ccl_hang {iterms tap name x y} {
  set block [ord::get_db_block]
  set cell [ccl_buffer_cell $iterms $x $y]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $tap
  [$inst findITerm Y] connect $net
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The buffer moves beside the tap, so that the tree net gets no long branch.
proc ccl_retap {inst tap x y} {
  set input [$inst findITerm A]
  $input disconnect
  $input connect $tap
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  $inst swapMaster [[ord::get_db] findMaster [ccl_buffer_cell $loads $x $y]]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
}

# worst setup slack of a macro's reads and writes clocked by one of its clock pins
proc ccl_worst {option pins} {
  if {[llength $pins] == 0} {
    return ""
  }
  set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 $option $pins]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# The line memory reads and writes on separate clock pins (Liberty's related_pin).
proc ccl_macro_slacks {iterm} {
  set clock_name [[$iterm getMTerm] getName]
  set related [dict get {clk * rclk {raddr_in* ren_in*} wclk {waddr_in* wdata_in* wmask_in* wen_in*}} $clock_name]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
    set name [get_property $pin lib_pin_name]
    if {$name in {clk rclk wclk}} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      if {$clock_name ne "wclk"} {
        lappend outputs $pin
      }
      continue
    }
    foreach pattern $related {
      if {[string match $pattern $name]} {
        lappend inputs $pin
        break
      }
    }
  }
  return [list [ccl_worst -from $outputs] [ccl_worst -to $inputs]]
}

# SRAM clock pins
#
# Each SRAM clock pin gets a buffer of its own, so that its load stays off the
# register tree's nets. The buffer is hung first on the net that feeds the
# nearest leaf buffer, and then moved to the tree net whose arrival leaves the
# most setup slack on the macro's reads and writes, and placed beside its tap.
# The flow's SDC already holds writes 30 ps from the edge, so reads are given
# their 30 ps here. Of the taps that leave 40 ps of room on both sides, the
# earliest is taken, since an early macro clock also eases the hold of the
# writes.
set sram_read_margin 30
set sram_room 40
set sram_reach 60
set sram_wire_delay 0.3

# leaf buffer inputs below a tree: {net iterm}
proc ccl_leaf_inputs {tree} {
  set found {}
  foreach net_level $tree {
    set net [lindex $net_level 0]
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || ![string match BUF* [[[$load getInst] getMaster] getName]]} {
        continue
      }
      set output [[$load getInst] findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$output getNet] getITerms] {
        if {[[$sink getMTerm] getName] eq "CLK" && ![string match ICG* [[[$sink getInst] getMaster] getName]]} {
          lappend found [list $net $load]
          break
        }
      }
    }
  }
  return $found
}

set sram_buffers {}
foreach entry $::ccl_macro_clocks {
  lassign $entry inst_name pin_name net_name
  set tree [ccl_tree [$block findNet $net_name]]
  if {![info exists leaf_inputs($net_name)]} {
    set leaf_inputs($net_name) [ccl_leaf_inputs $tree]
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] valid pin_x pin_y
  set first ""
  foreach leaf $leaf_inputs($net_name) {
    lassign $leaf net load
    set distance [ccl_distance $load $pin_x $pin_y]
    if {$first eq "" || $distance < $first_distance} {
      set first $net
      set first_load $load
      set first_distance $distance
    }
  }
  if {$first eq ""} {
    $iterm connect [$block findNet $net_name]
    puts "cts_post: $inst_name/$pin_name back on $net_name, which has no tree"
    continue
  }
  set name ccl_sram_clkbuf_[llength $sram_buffers]
  lassign [$first_load getAvgXY] valid tap_x tap_y
  set buffer [ccl_hang [list $iterm] $first $name $tap_x $tap_y]
  lappend sram_buffers [list $buffer $iterm $tree $first]
}
estimate_parasitics -placement

proc ccl_sram_report {sram_buffers} {
  foreach entry $sram_buffers {
    lassign $entry buffer iterm
    lassign [ccl_macro_slacks $iterm] read write
    puts [format "cts_post: %-58s on %-36s %7.1f ps, read %s, write %s" [$iterm getName] \
      [[[$buffer findITerm A] getNet] getName] [ccl_slow_arrival $iterm] \
      [expr {$read eq "" ? "none" : [format %.1f $read]}] [expr {$write eq "" ? "none" : [format %.1f $write]}]]
  }
}

# The buffer's delay, less its wire, is taken as unchanged from one tap to the
# next. Every pin is judged on the same timing before any is moved, since a move
# retimes the whole branch below its tap. Two more passes move again only the
# pins left with less than 10 ps of room.
set sram_settled 10
foreach pass {1 2 3} {
  set moves {}
  foreach entry $sram_buffers {
    lassign $entry buffer iterm tree
    lassign [$iterm getAvgXY] valid pin_x pin_y
    set input [$buffer findITerm A]
    set tap [$input getNet]
    set arrival [ccl_slow_arrival $iterm]
    set own_delay [expr {$arrival - [ccl_slow_arrival $input] - $sram_wire_delay * [ccl_distance $input $pin_x $pin_y]}]
    lassign [ccl_macro_slacks $iterm] read write
    set room $sram_room
    if {$read ne ""} {
      set room [expr {min($room, $read - $sram_read_margin)}]
    }
    if {$write ne ""} {
      set room [expr {min($room, $write)}]
    }
    if {$pass > 1 && $room >= $sram_settled} {
      continue
    }
    set best ""
    foreach candidate [ccl_taps $tree $pin_x $pin_y $sram_reach] {
      lassign $candidate net pin tap_arrival
      set shift [expr {$tap_arrival + $own_delay + $sram_wire_delay * [ccl_distance $pin $pin_x $pin_y] - $arrival}]
      if {$net eq $tap} {
        set shift 0.0
      }
      set room 1e9
      if {$read ne ""} {
        set room [expr {min($room, $read - $shift - $sram_read_margin)}]
      }
      if {$write ne ""} {
        set room [expr {min($room, $write + $shift)}]
      }
      set room [expr {min($room, $sram_room)}]
      if {$best eq "" || $room > $best_room + 2.0 || (abs($room - $best_room) <= 2.0 && $shift < $best_shift)} {
        set best $net
        set best_pin $pin
        set best_room $room
        set best_shift $shift
      }
    }
    if {$best ne "" && $best ne $tap} {
      lappend moves [list $buffer $best $best_pin]
      puts [format "cts_post: %s at %.1f ps, read %s, write %s, to %s for %+.1f ps" [$iterm getName] $arrival \
        $read $write [$best getName] $best_shift]
    }
  }
  foreach move $moves {
    lassign $move buffer net pin
    lassign [$pin getAvgXY] valid tap_x tap_y
    ccl_retap $buffer $net $tap_x $tap_y
  }
  estimate_parasitics -placement
}
ccl_sram_report $sram_buffers

# port registers
#
# Sign-off holds the registers on port paths within 56 ps (5% of the period)
# of the mean clock arrival of all registers, at every corner. Each port
# register further than 30 ps from the mean at the slow corner is given a
# buffer of its own, hung on the nearby tree net whose arrival plus that
# buffer's delay comes nearest the mean.
set port_tolerance 30
set port_reach 40
set port_buffer_delay 18

proc ccl_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]]}]
}

# registers reached from a net through logic, forward or backward
proc ccl_port_registers {net forward} {
  set found {}
  set seen [dict create [$net getName] 1]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      if {[ccl_register $inst]} {
        dict set found [$inst getName] $inst
        continue
      }
      foreach next [$inst getITerms] {
        if {($forward ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
          set next_net [$next getNet]
          if {[$next_net getSigType] in {POWER GROUND} || [dict exists $seen [$next_net getName]]} {
            continue
          }
          dict set seen [$next_net getName] 1
          lappend queue $next_net
        }
      }
    }
  }
  return $found
}

set port_registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {clk ring_clk test_mode scan_en}} {
    continue
  }
  set port_registers [dict merge $port_registers [ccl_port_registers $net [expr {[$bterm getIoType] eq "INPUT"}]]]
}
puts "cts_post: [dict size $port_registers] port registers"

proc ccl_clock_arrivals {iterm} {
  set pin [get_pins [$iterm getName]]
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    dict for {corner time} $corners {
      dict set arrivals $clock $corner [expr {$time * 1e12}]
    }
  }
  return $arrivals
}

# offsets from the mean by corner, and the register furthest out
proc ccl_port_offsets {port_registers} {
  set offsets {}
  set means {}
  dict for {name inst} $port_registers {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    dict for {clock corners} [ccl_clock_arrivals $clock_pin] {
      dict for {corner arrival} $corners {
        if {![dict exists $means $clock]} {
          lassign [::clock_arrival::measure $clock] clock_name pins clock_means
          dict for {mean_corner mean} $clock_means {
            dict set means $clock $mean_corner [expr {$mean * 1e12}]
          }
        }
        dict set offsets $name $clock $corner [expr {$arrival - [dict get $means $clock $corner]}]
      }
    }
  }
  return [list $offsets $means]
}

proc ccl_port_report {port_registers} {
  lassign [ccl_port_offsets $port_registers] offsets means
  set worst {}
  dict for {name clocks} $offsets {
    dict for {clock corners} $clocks {
      dict for {corner offset} $corners {
        if {![dict exists $worst $clock $corner] || abs($offset) > abs([lindex [dict get $worst $clock $corner] 0])} {
          dict set worst $clock $corner [list $offset $name]
        }
      }
    }
  }
  dict for {clock corners} $worst {
    dict for {corner entry} $corners {
      puts [format "cts_post: port registers of %s at %s: mean %.1f ps, furthest %+.1f ps (%s)" $clock $corner \
        [dict get $means $clock $corner] {*}$entry]
    }
  }
}

ccl_port_report $port_registers
lassign [ccl_port_offsets $port_registers] offsets means
set roots [dict create clk [$block findNet clk] ring_clk [$block findNet ring_clk]]
set trees {}
set hangs {}
set moved 0
dict for {name clocks} $offsets {
  dict for {clock corners} $clocks {
    set slow [tcl::mathfunc::max {*}[dict values $corners]]
    set offset ""
    dict for {corner value} $corners {
      if {$offset eq "" || abs($value) > abs($offset)} {
        set offset $value
        set mean [dict get $means $clock $corner]
      }
    }
    if {abs($offset) <= $port_tolerance} {
      continue
    }
    set mean [tcl::mathfunc::max {*}[dict values [dict get $means $clock]]]
    if {![dict exists $trees $clock]} {
      dict set trees $clock [ccl_tree [dict get $roots $clock]]
    }
    set clock_pin [[dict get $port_registers $name] findITerm CLK]
    lassign [$clock_pin getAvgXY] valid x y
    set best ""
    foreach candidate [ccl_taps [dict get $trees $clock] $x $y $port_reach] {
      lassign $candidate net pin tap_arrival
      set error [expr {abs($tap_arrival + $port_buffer_delay + $sram_wire_delay * [ccl_distance $pin $x $y] - $mean)}]
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_pin $pin
        set best_error $error
      }
    }
    if {$best eq "" || $best_error >= abs($slow - $mean)} {
      puts [format "cts_post: %s stays %+.1f ps from the mean, no nearer tap" $name $offset]
      continue
    }
    lappend hangs [list $clock_pin $best $best_pin]
    puts [format "cts_post: %s %+.1f ps from the mean, to %s" $name $offset [$best getName]]
  }
}
foreach hang $hangs {
  lassign $hang clock_pin net pin
  lassign [$pin getAvgXY] valid tap_x tap_y
  ccl_hang [list $clock_pin] $net ccl_port_clkbuf_$moved $tap_x $tap_y
  incr moved
}
estimate_parasitics -placement
puts "cts_post: $moved port registers on buffers of their own"
ccl_port_report $port_registers

# port budgets and crossings again, now against the built tree
source $::env(CCL_SDC)

# setup and hold repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
