set block_out $::env(CCL_ECO_OUT)
read_db $block_out/6_eco_grt.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# wires routed in the windows, from flow/lib/def_wires.py
proc ccl_build_wire {block tech name items} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name not found"
  }
  if {[$net getWire] ne "NULL"} {
    error "eco: net $name was routed in two windows"
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach item $items {
    lassign $item layer points via rect
    $encoder newPath [$tech findLayer $layer] ROUTED
    foreach point $points {
      $encoder addPoint {*}$point
    }
    if {$via ne ""} {
      set tech_via [$tech findVia $via]
      if {$tech_via ne "NULL"} {
        $encoder addTechVia $tech_via
      } else {
        set block_via [$block findVia $via]
        if {$block_via eq "NULL"} {
          error "eco: via $via of $name not found"
        }
        $encoder addVia $block_via
      }
    }
    if {$rect ne ""} {
      $encoder addRect {*}$rect
    }
  }
  $encoder end
}

set wired 0
set windows {}
set input [open $block_out/windows.txt]
while {[gets $input line] >= 0} {
  lappend windows $line
}
close $input
foreach window $windows {
  set wires [open $block_out/window_[lindex $window 0]_wires.tcl]
  while {[gets $wires line] >= 0} {
    ccl_build_wire $block $tech {*}$line
    incr wired
  }
  close $wires
}
set open {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open [$net getName]
  }
}
puts "eco: $wired nets routed in [llength $windows] windows, [llength $open] left without wires"

# The router checked each window without the cells far from it, so each
# window is checked again in the full block. The check also reports markers
# among wires and cells that the stage did not touch: over window 0 of run R4's
# own routed database, whose detailed route ended with 0 violations and which
# passed sign-off's routing and DRC checks, it reported 37 (end-of-line
# keep-outs and spacing on M2). Their shapes are those of the input database,
# so the stage lists them and counts only markers with a rerouted net or a
# new or resized cell among their sources; those fail it.
set changed {}
set input [open $block_out/eco_changes.txt]
while {[gets $input line] >= 0} {
  lassign $line kind name
  dict set changed $kind:$name 1
}
close $input
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
lassign [[$block getGCellGrid] getGridPatternX 0] x_origin x_count x_step
lassign [[$block getGCellGrid] getGridPatternY 0] y_origin y_count y_step
set markers 0
set untouched 0
foreach window $windows {
  lassign $window index a1 b1 a2 b2
  set report $block_out/window_${index}_check.rpt
  drt::check_drc_cmd $report [expr {$x_origin + $a1 * $x_step}] [expr {$y_origin + $b1 * $y_step}] \
    [expr {$x_origin + ($a2 + 1) * $x_step}] [expr {$y_origin + ($b2 + 1) * $y_step}] "ECO DRC"
  set input [open $report]
  set text [read $input]
  close $input
  set found 0
  set old 0
  set parts [split [string map [list "violation type: " \x01] $text] \x01]
  foreach marker [lrange $parts 1 end] {
    if {![regexp -line {^\s*srcs:(.*)$} $marker -> sources]} {
      error "eco: window $index, marker without sources in $report"
    }
    set ours 0
    foreach source $sources {
      if {[dict exists $changed $source]} {
        set ours 1
      }
    }
    if {$ours} {
      incr found
      puts "eco: window $index marker on a changed net or cell: [string map {\n { } \t {}} [string trim $marker]]"
    } else {
      incr old
    }
  }
  puts "eco: window $index, $found router violations on changed nets and cells, $old among untouched wires and cells"
  incr markers $found
  incr untouched $old
}
set antennas [check_antennas]
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
puts "eco: $markers router violations on changed nets and cells ($untouched among untouched wires and cells), $antennas antenna violations"

write_db $block_out/6_final.odb
write_def $block_out/6_final.def
if {[llength $open] > 0 || $markers > 0 || $antennas > 0} {
  error "eco: [llength $open] unrouted nets, $markers router and $antennas antenna violations"
}
