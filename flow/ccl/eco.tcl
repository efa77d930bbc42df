set block_out $::env(CCL_ECO_OUT)
file mkdir $block_out

# slow and fast views
source $::env(CCL_ROOT)/flow/lib/corner_views.tcl
foreach process {SS FF} {
  set corner_views($process) [ccl_corner_views $::env(PLATFORM_DIR)/lib/NLDM $process $block_out/liberty]
  foreach view $corner_views($process) {
    read_liberty $view
  }
}

# routed database with sign-off's extracted parasitics
read_db $::env(CCL_ECO_ODB)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
read_spef -name SS $::env(CCL_ECO_SPEF)/SS.spef
read_spef -name FF $::env(CCL_ECO_SPEF)/FF.spef

# every sign-off mode at both corners, with the implementation margin on the SRAMs
set ::clock_tree_built 1
foreach mode $::env(CCL_ECO_MODES) {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $corner_views(SS) -spef SS
  define_scene ${mode}_fast -mode $mode -liberty $corner_views(FF) -spef FF

  # The port budget helper refuses a second input delay with a reference pin on
  # a port, to avoid an OpenSTA crash when one is replaced. Each mode has its own
  # constraints, where nothing is replaced, so its record is cleared per mode.
  namespace eval ::clock_arrival { set referenced {} }
  read_sdc -mode $mode $::env(CCL_ROOT)/constraints/ccl_$mode.sdc
  read_sdc -mode $mode $::env(CCL_ROOT)/flow/ccl/sram_margin.sdc
}

# Wire estimates for the new nets. They are set once every scene exists, since
# the estimator keeps one value per scene and stops on a scene defined later.
source $::env(CCL_ROOT)/flow/lib/wire_rc.tcl
source $::env(CCL_ROOT)/flow/lib/vt_swap.tcl

proc ccl_eco_slack {stage} {
  foreach scene [get_scenes *] {
    set found [sta::find_scene $scene]
    puts [format "eco %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $scene \
      [sta::time_sta_ui [sta::worst_slack_scene $found max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $found min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found min]]]
  }
}

# worst setup slack over the slow scenes, in ps
proc ccl_eco_setup_wns {} {
  set worst ""
  foreach scene [get_scenes *_slow] {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
ccl_eco_slack before

# cells and their connections as routed
set masters {}
set connections {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set connections [$inst getName]/[[$iterm getMTerm] getName] [$net getName]
    }
  }
}

# routing layers and capacities as at global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(CCL_ROOT)/flow/ccl/global_route.tcl

# Fill and decaps leave no gap in the rows, so they are removed and placed again
# once the new cells have their sites.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    dict unset masters [$inst getName]
    odb::dbInst_destroy $inst
  }
}

# Setup is repaired first by Vt swaps, then by sizing, which add no cell, and
# only what remains below the margin gets buffers. Hold follows in every scene
# and may not take setup below the margin.
set setup_margin $::env(CCL_ECO_SETUP_MARGIN)

# A Vt swap keeps the cell's outline and pins, so its wires stay and nothing
# is routed again. The swaps are made before the incremental global route
# starts, which would take the wires of every net on a swapped cell (11 nets
# for two swaps on R5).
if {[ccl_eco_setup_wns] < $setup_margin} {
  set swaps [ccl_vt_swap_repair [get_scenes *_slow] [get_scenes *_fast] $setup_margin \
    $::env(CCL_ECO_HOLD_MARGIN) $::env(CCL_ECO_VT_SWAPS)]
  puts "eco: $swaps threshold-voltage swaps"
  ccl_eco_slack swapped
}
global_route -start_incremental

# Slew and capacitance first, on the extracted wires. Run R4 left 60 pins over
# the 320 ps slew limit after extraction on nets that the flow's estimates
# had passed, so the rerouted nets, which keep estimates until sign-off
# extracts them again, are repaired with a margin.
# The margin would also take every net between 70% and 100% of a limit, which
# sign-off passes, so repair runs only when the extracted wires break a limit.
set electrical $block_out/eco_electrical.rpt
report_check_types -max_slew -max_capacitance -violators > $electrical
set input [open $electrical]
set violations [regexp -all -line {VIOLATED} [read $input]]
close $input
puts "eco: $violations slew and capacitance violations on the extracted wires ($electrical)"
if {$violations > 0} {
  repair_design -slew_margin $::env(CCL_ECO_SLEW_MARGIN) -cap_margin $::env(CCL_ECO_SLEW_MARGIN) -verbose
  ccl_eco_slack electrical
}
# Clock slew at the registers' clock pins, which sign-off judges at the typical
# corner. The tree can leave a few sinks so far from their buffer that the
# wire alone breaks the limit; flow/lib/clock_slew.tcl lists those over the
# stage's bound on sign-off's typical extraction (clock_slew.txt). The listed
# sinks of one net get a buffer of their own at their centre, which the net
# then drives in their place.
set clock_sinks {}
set input [open $block_out/clock_slew.txt]
foreach line [split [read $input] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line "\t"] net name
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "eco: clock pin $name of clock_slew.txt not found"
  }
  dict lappend clock_sinks $net $pin
}
close $input
set clock_buffers 0
set units [$block getDbUnitsPerMicron]
dict for {net pins} $clock_sinks {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set location [list [expr {$x / [llength $pins] / $units}] [expr {$y / [llength $pins] / $units}]]
  insert_buffer -buffer_cell $::env(CCL_ECO_CLOCK_BUFFER) -net [get_nets -of_objects [lindex $pins 0]] \
    -load_pins $pins -location $location \
    -buffer_name eco_clock_buffer_$clock_buffers -net_name eco_clock_net_$clock_buffers
  puts "eco: clock buffer eco_clock_buffer_$clock_buffers at $location on $net for [llength $pins] sinks"
  incr clock_buffers
}
puts "eco: $clock_buffers clock buffers for slew"
if {$clock_buffers > 0} {
  ccl_eco_slack clock
}

if {[ccl_eco_setup_wns] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap,sizeup,swap -skip_last_gasp -verbose
  ccl_eco_slack sized
}
if {[ccl_eco_setup_wns] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -verbose
  ccl_eco_slack buffered
}
repair_timing -hold -hold_margin $::env(CCL_ECO_HOLD_MARGIN) -setup_margin $setup_margin -verbose
ccl_eco_slack repaired

# Changed cells: new ones and those whose new master has another outline or
# other pin shapes. A Vt swap keeps both, so its cell stays in place and its
# wires stay valid.
set changed {}
set added 0
set swapped 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $masters $name]} {
    puts "eco: added $name [$master getName]"
    lappend changed $inst
    incr added
    continue
  }
  set old [dict get $masters $name]
  if {$old ne $master} {
    puts "eco: master of $name [$old getName] -> [$master getName]"
    if {![ccl_same_layout $old $master]} {
      lappend changed $inst
      continue
    }
    incr swapped
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# New and resized cells are legalized into the gaps that the fill left, and
# every other cell is locked in place meanwhile.
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: $added cells added, [expr {[llength $changed] - $added}] resized, $swapped swapped in place"

# Nets to reroute: those on a changed cell, and those whose pins changed
# (buffer removal, pin swaps), found by comparing every connection as routed.
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set rerouted [$net getName] 1
    }
  }
}
set now {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set now [$inst getName]/[[$iterm getMTerm] getName] [$net getName]
    }
  }
}
dict for {pin net} $connections {
  if {![dict exists $now $pin]} {
    dict set rerouted $net 1
  } elseif {[dict get $now $pin] ne $net} {
    dict set rerouted $net 1
    dict set rerouted [dict get $now $pin] 1
  }
}
dict for {pin net} $now {
  if {![dict exists $connections $pin]} {
    dict set rerouted $net 1
  }
}

# Old wires of those nets. Some further nets end the session without wires
# (26 on R3), so the count takes every net that has none.
set changed_nets 0
dict for {name unused} $rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed_nets
}
set count 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    incr count
    if {![dict exists $rerouted [$net getName]]} {
      puts "eco: [$net getName] has no wires and was not changed"
    }
  }
}
puts "eco: $changed_nets nets changed, $count nets to reroute"

# changed cells and nets, for the check of the routed windows (eco_finish.tcl)
set output [open $block_out/eco_changes.txt w]
foreach inst $changed {
  puts $output "inst [$inst getName]"
}
dict for {name unused} $rerouted {
  puts $output "net $name"
}
close $output
global_route -end_incremental
ccl_eco_slack placed

# Detailed routing runs in sessions of its own, one for each window of the
# changed nets (eco_route.tcl).
write_db $block_out/6_eco_grt.odb
