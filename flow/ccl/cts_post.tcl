set block [ord::get_db_block]

# SRAM clock pins onto the register tree, one level above the nearest leaf buffer,
# so that each macro is clocked a little ahead of the flops around it. The tree
# is every buffer below the clock port, the tree builder's and repair's alike.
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

foreach entry $::ccl_macro_clocks {
  lassign $entry inst_name pin_name net_name
  set root [$block findNet $net_name]
  set leaves {}
  foreach buffer [ccl_tree_buffers $root 0] {
    if {[ccl_drives_registers [lindex $buffer 0]]} {
      lappend leaves $buffer
    }
  }
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {[llength $leaves] == 0} {
    $iterm connect $root
    puts "cts_post: $inst_name/$pin_name back on $net_name, which has no tree"
    continue
  }
  lassign [$iterm getAvgXY] valid pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect [lindex $best 1]
  puts "cts_post: $inst_name/$pin_name on [[lindex $best 1] getName] (tree level [lindex $best 2])"
}

# port budgets and crossings again, now against the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(CCL_SDC)

# setup and hold repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
