# Constraints, macros and supply nets of a placed database in one mode. Run by
# openroad with CCL_ODB and CCL_SDC in the environment.

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL  $message"
}

read_db $::env(CCL_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# slow corner views, all three thresholds, and the SRAMs
set views [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*]
lappend views $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
              $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
foreach view $views {
  read_liberty $view
}

# A query that matches nothing stops the read with an error.
if {[catch {read_sdc $::env(CCL_SDC)} message]} {
  fail "$::env(CCL_SDC): $message"
  puts "place_checks: $failures failures"
  exit 1
}
puts "read $::env(CCL_SDC)"

# unconstrained endpoints; scan inputs that the chains have not reached yet are
# open and are counted apart
set open_scan_inputs {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SI]
  if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
    dict set open_scan_inputs "[string map {\\ {}} [$inst getName]]/SI" 1
  }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set unconstrained {}
foreach line [split $report \n] {
  set pin_name [string map {\\ {}} [string trim $line]]
  if {$pin_name eq "" || [string match "Warning*" $pin_name] || [dict exists $open_scan_inputs $pin_name]} {
    continue
  }
  lappend unconstrained $pin_name
}

# In shift, test_mode holds every clock gate open (SE = 1), and OpenSTA then passes
# no rising edge through the gate, so the registers behind it launch nothing
# here. Endpoints fed only by such registers are left to sign-off, which times
# them, and are counted apart.
proc ccl_clock_source {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  foreach driver [[$clock getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      set master [[$driver getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match clkbuf* [[$driver getInst] getName]]} {
        return [ccl_clock_source_of_buffer [$driver getInst]]
      }
      return [$master getName]
    }
  }
  return ""
}

proc ccl_clock_source_of_buffer {buffer} {
  foreach input [$buffer getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      foreach driver [[$input getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          set inst [$driver getInst]
          if {[string match BUF* [[$inst getMaster] getName]]} {
            return [ccl_clock_source_of_buffer $inst]
          }
          return [[$inst getMaster] getName]
        }
      }
    }
  }
  return ""
}

proc ccl_behind_open_gate {endpoint} {
  lassign [split [string map {\\ {}} $endpoint] /] inst_name pin_name
  set inst ""
  foreach candidate [list $inst_name [string map {[ \\[ ] \\]} $inst_name]] {
    set found [[ord::get_db_block] findInst $candidate]
    if {$found ne "NULL"} {
      set inst $found
    }
  }
  if {$inst eq "" || [set start [$inst findITerm $pin_name]] eq "NULL"} {
    return 0
  }
  set queue [list $start]
  set seen {}
  set registers 0
  while {[llength $queue] > 0} {
    set iterm [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set cell [$driver getInst]
      if {[$cell findITerm CLK] ne "NULL" && ![string match ICG* [[$cell getMaster] getName]]} {
        if {![string match ICG* [ccl_clock_source $cell]]} {
          return 0
        }
        incr registers
        continue
      }
      foreach input [$cell getITerms] {
        if {[$input isInputSignal]} {
          lappend queue $input
        }
      }
    }
  }
  return [expr {$registers > 0}]
}

set behind_gates 0
if {[info exists ::ccl_mode] && $::ccl_mode eq "shift"} {
  set timed {}
  foreach pin_name $unconstrained {
    if {[ccl_behind_open_gate $pin_name]} {
      incr behind_gates
    } else {
      lappend timed $pin_name
    }
  }
  set unconstrained $timed
}

if {[llength $unconstrained] > 0} {
  fail "[llength $unconstrained] unconstrained endpoints, the first: [lrange $unconstrained 0 9]"
} else {
  puts "pass  no unconstrained endpoint ([dict size $open_scan_inputs] open scan inputs until the chains\
    are stitched, $behind_gates fed only through clock gates held open in shift)"
}
sta::redirect_string_begin
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
set report [sta::redirect_string_end]
if {[string trim $report] ne ""} {
  fail "check_setup: [string trim $report]"
} else {
  puts "pass  no unclocked register, clock conflict or loop"
}

# macros: fixed, inside the core, on the manufacturing grid, apart
set failures_before_macros $failures
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
if {[llength $macros] != 14} {
  fail "[llength $macros] macros, 14 planned"
}
if {$failures == $failures_before_macros} {
  puts "pass  14 macros fixed, inside the core, on the grid and apart"
}

# supplies: every supply pin on its net
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$loose < 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr loose
    }
  }
}
if {$loose > 0} {
  fail "$loose supply pins in all are not connected"
} else {
  puts "pass  every supply pin on its net"
}

if {$failures > 0} {
  puts "place_checks: $failures failures in $::env(CCL_SDC)"
  exit 1
}
puts "place_checks: $::env(CCL_SDC) passes"
