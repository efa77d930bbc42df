# Holds a placed database and the floorplan settings to the plan. Run by openroad
# with CCL_ODB (the database) and CCL_PLAN (the settings file) in the environment.

set failures 0
set open_items 0

proc pass {message} {
  puts "pass  $message"
}

# A miss whose key stands in signoff/pending is reported as open and does not
# fail the run, as with the sign-off command's own items.
proc fail {message {key ""}} {
  if {$key ne "" && $key in $::pending} {
    incr ::open_items
    puts "OPEN  $message (signoff/pending: $key)"
  } else {
    incr ::failures
    puts "FAIL  $message"
  }
}

proc near {a b {tolerance 0.01}} {
  expr {abs($a - $b) <= $tolerance}
}

# settings, as 'export NAME = value' lines
proc read_settings {path} {
  set settings {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}

foreach name {CCL_ODB CCL_PLAN} {
  if {![info exists ::env($name)]} {
    error "check_floorplan: $name is not set"
  }
}
set plan [read_settings $::env(CCL_PLAN)]
set root [file dirname [file dirname [file normalize [info script]]]]

set pending {}
set file [open [file join $root signoff pending]]
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+)\s} $line -> key]} {
    lappend pending $key
  }
}
close $file
set config [read_settings [file join $root flow ccl config.mk]]
foreach name {CCL_CORE_AREA CCL_UTILIZATION_TARGET CCL_MACRO_KEEPOUT CCL_LINE_CHANNEL CCL_TABLE_CHANNEL
              CCL_PINS_WEST CCL_PINS_EAST CCL_PINS_SOUTH CCL_PINS_NORTH CCL_PIN_LAYER_HORIZONTAL
              CCL_PIN_LAYER_VERTICAL CCL_SUPPLY_PIN_LAYER CCL_TOP_ROUTING_LAYER} {
  if {![dict exists $plan $name]} {
    error "check_floorplan: $::env(CCL_PLAN) does not set $name"
  }
}

read_db $::env(CCL_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc box_um {box} {
  list [expr {[$box xMin] / $::micron}] [expr {[$box yMin] / $::micron}] \
       [expr {[$box xMax] / $::micron}] [expr {[$box yMax] / $::micron}]
}

lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# outline
lassign [dict get $plan CCL_CORE_AREA] left bottom right top
if {[near $left $core_left] && [near $bottom $core_bottom] && [near $right $core_right] && [near $top $core_top]} {
  pass [format "core %.3f x %.3f um as planned" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
} else {
  fail "core ($core_left $core_bottom $core_right $core_top) differs from the plan ($left $bottom $right $top)"
}

# utilization: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($micron * $micron)}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target [dict get $plan CCL_UTILIZATION_TARGET]
set summary [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %s%%" \
  $utilization $cell_area $macro_area $core_area $target]
if {$utilization <= $target} {
  pass $summary
} else {
  fail $summary
}

# macros by kind, west to east
proc macros_of {kind} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $kind} {
      lappend found [list [lindex [box_um [$inst getBBox]] 0] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -real -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# The pins of both SRAMs lie on one edge; this gives the side they face as placed.
proc pin_side {inst} {
  lassign [box_um [$inst getBBox]] left bottom right top
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lassign [$iterm getAvgXY] valid x y
      set x [expr {$x / $::micron}]
      return [expr {abs($x - $left) < abs($x - $right) ? "west" : "east"}]
    }
  }
  return none
}

proc check_row {kind count edge channel} {
  set row [macros_of $kind]
  if {[llength $row] != $count} {
    fail "$kind: [llength $row] placed, $count planned"
    return
  }
  set index 0
  set previous_right ""
  foreach inst $row {
    set name [$inst getName]
    lassign [box_um [$inst getBBox]] left bottom right top
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {$left < $::core_left - 0.001 || $right > $::core_right + 0.001 ||
        $bottom < $::core_bottom - 0.001 || $top > $::core_top + 0.001} {
      fail "$name lies outside the core"
    }
    if {$edge eq "north" && !($top <= $::core_top && $::core_top - $top < 0.05)} {
      fail [format "%s is not flush with the north core edge (top %.3f, core %.3f)" $name $top $::core_top]
    }
    if {$edge eq "south" && !($bottom >= $::core_bottom && $bottom - $::core_bottom < 0.05)} {
      fail [format "%s is not flush with the south core edge (bottom %.3f, core %.3f)" $name $bottom $::core_bottom]
    }
    set west_of_pair [expr {$index % 2 == 0}]
    set expected [expr {$west_of_pair ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      fail "$name is placed [$inst getOrient], the plan has $expected"
    }
    set facing [pin_side $inst]
    if {$facing ne [expr {$west_of_pair ? "east" : "west"}]} {
      fail "$name has its pins on the $facing edge, away from its channel"
    }
    if {$previous_right ne ""} {
      set gap [expr {$left - $previous_right}]
      set planned [expr {$west_of_pair ? 0.0 : $channel}]
      if {![near $gap $planned 0.06]} {
        fail [format "%s stands %.3f um from its west neighbour, the plan has %.3f" $name $gap $planned]
      }
    }
    set previous_right $right
    incr index
  }
  return $row
}

set failures_before $failures
set line_row [check_row fakeregfile_64x64 6 north [dict get $plan CCL_LINE_CHANNEL]]
set table_row [check_row fakeram_256x128 8 south [dict get $plan CCL_TABLE_CHANNEL]]
if {[llength $line_row] == 6} {
  lassign [box_um [[lindex $line_row 0] getBBox]] left
  if {![near $left $core_left 0.06]} {
    fail "the line memory does not start at the west core edge"
  }
}
if {[llength $table_row] == 8} {
  lassign [box_um [[lindex $table_row end] getBBox]] left bottom right
  if {![near $right $core_right 0.06]} {
    fail "the label table does not end at the east core edge"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [box_um [[lindex $macros $i] getBBox]] a_left a_bottom a_right a_top
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [box_um [[lindex $macros $j] getBBox]] b_left b_bottom b_right b_top
    if {$a_right - $b_left > 0.001 && $b_right - $a_left > 0.001 &&
        $a_top - $b_bottom > 0.001 && $b_top - $a_bottom > 0.001} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {$failures == $failures_before} {
  pass "macros: line memory as three mirrored pairs on the north edge, label table as four on the south edge"
}

# keep-outs: no cell within the keep-out of a macro
set keepout [dict get $plan CCL_MACRO_KEEPOUT]
set intruders 0
foreach inst $macros {
  lassign [box_um [$inst getBBox]] left bottom right top
  set zone [list [expr {$left - $keepout + 0.001}] [expr {$bottom - $keepout + 0.001}] \
                 [expr {$right + $keepout - 0.001}] [expr {$top + $keepout - 0.001}]]
  foreach cell $cells {
    if {[$cell getPlacementStatus] eq "NONE"} {
      continue
    }
    lassign [box_um [$cell getBBox]] c_left c_bottom c_right c_top
    if {$c_left < [lindex $zone 2] && $c_right > [lindex $zone 0] &&
        $c_bottom < [lindex $zone 3] && $c_top > [lindex $zone 1]} {
      if {$intruders < 10} {
        fail "[$cell getName] lies within $keepout um of [$inst getName]"
      }
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "keep-outs: no cell within $keepout um of a macro"
} elseif {$intruders > 10} {
  fail "keep-outs: $intruders cells in all"
}

# pins: edge, span and layer
set unplaced 0
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {[lsort -unique $layers] ne [list [dict get $plan CCL_SUPPLY_PIN_LAYER]]} {
      fail "supply pin $name is on [lsort -unique $layers], the plan has [dict get $plan CCL_SUPPLY_PIN_LAYER]"
    }
    continue
  }
  set expected {}
  foreach edge {WEST EAST SOUTH NORTH} {
    foreach pattern [dict get $plan CCL_PINS_$edge] {
      if {[string match $pattern $name]} {
        lappend expected $edge
      }
    }
  }
  set expected [lsort -unique $expected]
  if {[llength $expected] != 1} {
    if {$misplaced < 10} {
      fail "pin $name matches [llength $expected] edges in the plan"
    }
    incr misplaced
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    incr unplaced
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  lassign [box_um $box] left bottom right top
  set problem ""
  set layer [[$box getTechLayer] getName]
  switch $expected {
    WEST  { set ok [near $left $die_left]; set along $bottom; set origin $core_bottom; set want [dict get $plan CCL_PIN_LAYER_HORIZONTAL] }
    EAST  { set ok [near $right $die_right]; set along $bottom; set origin $core_bottom; set want [dict get $plan CCL_PIN_LAYER_HORIZONTAL] }
    SOUTH { set ok [near $bottom $die_bottom]; set along $left; set origin $core_left; set want [dict get $plan CCL_PIN_LAYER_VERTICAL] }
    NORTH { set ok [near $top $die_top]; set along $left; set origin $core_left; set want [dict get $plan CCL_PIN_LAYER_VERTICAL] }
  }
  if {!$ok} {
    set problem "pin $name is not on the [string tolower $expected] edge"
  } elseif {$layer ne $want} {
    set problem "pin $name is on $layer, the plan has $want"
  } elseif {[dict exists $plan CCL_PINS_${expected}_SPAN]} {
    lassign [dict get $plan CCL_PINS_${expected}_SPAN] from to
    set position [expr {$along - $origin}]
    if {$position < $from - 0.1 || $position > $to + 0.1} {
      set problem [format "pin %s lies %.2f um along the %s edge, outside %s to %s" \
        $name $position [string tolower $expected] $from $to]
    }
  }
  if {$problem ne ""} {
    if {$misplaced < 10} {
      fail $problem
    }
    incr misplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced pins are not placed"
} elseif {$misplaced > 10} {
  fail "pins: $misplaced off their planned edge, span or layer in all"
} elseif {$misplaced == 0} {
  pass "pins: every port on its planned edge, span and layer"
}

# routing layers
set limits_file [file join $root signoff ccl.limits.toml]
set limit_layer ""
if {[file exists $limits_file]} {
  set file [open $limits_file]
  set section ""
  foreach line [split [read $file] \n] {
    regexp {^\s*\[(.*)\]} $line -> section
    if {$section eq "routing"} {
      regexp {^\s*top_layer\s*=\s*"(\w+)"} $line -> limit_layer
    }
  }
  close $file
}
set top_layer [dict get $plan CCL_TOP_ROUTING_LAYER]
set flow_layer ""
if {[dict exists $config MAX_ROUTING_LAYER]} {
  set flow_layer [string map [list {$(CCL_TOP_ROUTING_LAYER)} $top_layer] [dict get $config MAX_ROUTING_LAYER]]
}
if {$limit_layer eq ""} {
  fail "routing: no top layer found in $limits_file"
} elseif {$top_layer ne $limit_layer || $flow_layer ne $limit_layer} {
  fail "routing: plan top layer $top_layer, flow $flow_layer, limit $limit_layer"
} else {
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set high 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high
        break
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          incr high
        }
      }
    }
  }
  if {$high == 0} {
    pass "routing: signals and pins on $top_layer and below, as the limits and the flow say"
  } else {
    fail "routing: $high signal nets or pins above $top_layer"
  }
}

# outline near 2:1
set aspect [expr {($core_right - $core_left) / ($core_top - $core_bottom)}]
set summary [format "aspect ratio %.2f:1 (core), target 2:1 within 10%%" $aspect]
if {abs($aspect / 2.0 - 1.0) <= 0.1} {
  pass $summary
} else {
  fail $summary
}

# SLVT share of the cells, fill, decap and taps aside
set slvt 0
foreach inst $cells {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / [llength $cells]}]
set summary [format "SLVT %.1f%% of %d cells, at most 35%%" $share [llength $cells]]
if {$share <= 35.0} {
  pass $summary
} else {
  fail $summary slvt_share
}

# scan chains, traced from scan_in through buffers and inverters to scan_out
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [clock_port [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      return [clock_port [[$inst findITerm A] getNet]]
    }
  }
  return undriven
}

proc net_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The input port that a net comes from through buffers and inverters, and the
# number of inversions on the way
proc port_source {net {inversions 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set input [$inst findITerm A]
    if {[regexp {^(BUF|HB)} $master] && [$input getNet] ne "NULL"} {
      return [port_source [$input getNet] $inversions]
    } elseif {[string match INV* $master] && [$input getNet] ne "NULL"} {
      return [port_source [$input getNet] [expr {$inversions + 1}]]
    }
  }
  return {undriven 0}
}

# A flop without a scan twin is scanned through a multiplexer in front of D: an
# AO22 with scan_en on A1, scan_en inverted on B1, the chain on A2 and the data
# on B2. This gives the flop that such a multiplexer serves, or nothing.
proc scan_mux_flop {inst} {
  if {![string match AO22* [[$inst getMaster] getName]]} {
    return ""
  }
  foreach {pin wanted} {A1 {scan_en 0} B1 {scan_en 1}} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    lassign [port_source $net] port inversions
    if {$port ne [lindex $wanted 0] || $inversions % 2 != [lindex $wanted 1]} {
      return ""
    }
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    return ""
  }
  set flops {}
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {[regexp {^(DFF|ASYNC_DFF)} [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $load
    }
  }
  if {[llength $flops] != 1 || [llength [$output getITerms]] != 2} {
    return ""
  }
  return [lindex $flops 0]
}

# The scan inputs and scan outputs that a net reaches, directly or through
# buffers and inverters (hold buffers sit in the chains; a functional buffer on
# a flop's output reaches none), or through a scan multiplexer.
proc scan_loads {net {depth 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  if {$depth > 20} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[[$iterm getMTerm] getName] eq "A2" && [set flop [scan_mux_flop $inst]] ne ""} {
      lappend found [list flop $flop]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set output [net_output $inst]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

set scan_flops 0
set muxed_flops 0
set plain_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $master]} {
    set data [[$inst findITerm D] getNet]
    set driver ""
    if {$data ne "NULL"} {
      foreach iterm [$data getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
    }
    if {$driver ne "" && [scan_mux_flop $driver] eq $inst} {
      incr muxed_flops
    } else {
      lappend plain_flops "[$inst getName] ($master)"
    }
  }
}
if {[llength $plain_flops] == 0} {
  pass "full scan: $scan_flops scan flops and $muxed_flops flops behind a scan multiplexer, no flop without scan"
} else {
  foreach flop $plain_flops {
    puts "      without scan: $flop"
  }
  fail "full scan: [llength $plain_flops] flops without scan beside $scan_flops scan flops" full_scan
}

set chained 0
set chain_problems {}
set lengths {}
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    dict set scan_inputs $index $bterm
  }
}
foreach index [lsort -integer [dict keys $scan_inputs]] {
  set net [[dict get $scan_inputs $index] getNet]
  set length 0
  set clocks {}
  set ended ""
  while {$ended eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set ended [expr {[llength $loads] == 0 ? "an open after $length flops" : "a fork after $length flops"}]
      if {[llength $loads] > 1} {
        foreach load $loads {
          lassign $load kind object
          puts "      chain $index, fork at [$net getName]: $kind [expr {$kind eq "flop" ? [$object getName] : $object}]"
        }
      }
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set ended $object
      break
    }
    incr length
    lappend clocks [clock_port [[$object findITerm CLK] getNet]]
    set net [net_output $object]
    if {$net eq "NULL" || $length > $scan_flops + $muxed_flops} {
      set ended "an open after $length flops"
    }
  }
  set clocks [lsort -unique $clocks]
  incr chained $length
  lappend lengths $length
  if {$ended ne "scan_out\[$index\]"} {
    lappend chain_problems "chain $index ends at '$ended'"
  }
  if {[llength $clocks] != 1} {
    lappend chain_problems "chain $index mixes clocks $clocks"
  }
  puts [format "chain %2d: %4d flops on %s" $index $length [join $clocks ,]]
}
if {[llength $lengths] == 0} {
  fail "scan: no scan_in port"
} elseif {[llength $chain_problems] > 0 || $chained != $scan_flops + $muxed_flops} {
  fail "scan: [join $chain_problems {, }]; $chained of [expr {$scan_flops + $muxed_flops}] scan cells on a chain"
} else {
  pass "scan: every chain runs from scan_in to its scan_out on one clock, $chained scan cells in all"
}
set longest [tcl::mathfunc::max {*}[concat 0 $lengths]]
set summary "scan: [llength $lengths] chains, the longest $longest flops; target 16 chains of at most 700"
if {[llength $lengths] == 16 && $longest <= 700} {
  pass $summary
} else {
  fail $summary scan_chains
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures and $open_items open items on $::env(CCL_ODB)"
  exit 1
}
if {$open_items > 0} {
  puts "check_floorplan: no failure, $open_items open items listed in signoff/pending, on $::env(CCL_ODB)"
  exit 0
}
puts "check_floorplan: all checks pass on $::env(CCL_ODB)"
