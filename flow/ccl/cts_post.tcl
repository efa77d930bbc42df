set block [ord::get_db_block]

# SRAM clock pins onto the register tree, so that each macro is clocked a little
# ahead of the flops around it. The tree is every buffer below the clock port,
# the tree builder's and repair's alike.
proc ccl_tree_buffers {net level} {
  set found {}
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
        lappend found [list $inst $net $level]
        lappend found {*}[ccl_tree_buffers [$output getNet] [expr {$level + 1}]]
      }
    }
  }
  return $found
}

proc ccl_drives_registers {inst} {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$output getNet] getITerms] {
      set master [[$sink getInst] getMaster]
      if {[[$sink getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
        return 1
      }
    }
  }
  return 0
}

# Each macro gets a clock buffer of its own, fed from the input net of the tree
# buffer that drives the nearest leaf buffer's input. The macro is then clocked
# about as early as that leaf buffer's input, as before, but the upper net
# carries only one more buffer input instead of the macro pins and their wire,
# which broke the slew limit there.
proc ccl_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set macro_pins [dict create]
foreach entry $::ccl_macro_clocks {
  lassign $entry inst_name pin_name net_name
  dict lappend macro_pins $inst_name [list $pin_name $net_name]
}

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set count 0
dict for {inst_name pins} $macro_pins {
  set inst [$block findInst $inst_name]
  lassign [lindex $pins 0] pin_name net_name
  set root [$block findNet $net_name]
  set leaves {}
  foreach buffer [ccl_tree_buffers $root 0] {
    if {[ccl_drives_registers [lindex $buffer 0]]} {
      lappend leaves $buffer
    }
  }
  if {[llength $leaves] == 0} {
    foreach pin $pins {
      [$inst findITerm [lindex $pin 0]] connect $root
    }
    puts "cts_post: $inst_name back on $net_name, which has no tree"
    continue
  }
  lassign [[$inst findITerm $pin_name] getAvgXY] valid pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  # one level further up, unless the leaf's input net is the root
  set tap [lindex $best 1]
  set driver [ccl_driver $tap]
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set tap [[$driver findITerm A] getNet]
  }

  set name ccl_macro_clock_$count
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set clock_net [odb::dbNet_create $block ${name}_net]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $clock_net
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $clock_net
  }
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts "cts_post: $inst_name on $name from [$tap getName] (leaf [[lindex $best 0] getName], tree level [lindex $best 2])"
  incr count
}
global_connect

# port budgets and crossings again, now against the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(CCL_SDC)

# setup and hold repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
