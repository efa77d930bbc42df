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

# every sign-off mode at both corners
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
}

# Wire estimates for the new nets. They are set once every scene exists, since
# the estimator keeps one value per scene and stops on a scene defined later.
source $::env(CCL_ROOT)/flow/lib/wire_rc.tcl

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
ccl_eco_slack before

# cells as routed
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# routing layers and capacities as at global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(CCL_ROOT)/flow/ccl/global_route.tcl

# Fill and decaps leave no gap in the rows, so they are removed and placed again
# once the new cells have their sites.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
  }
}

# hold repair in every scene
global_route -start_incremental
repair_timing -hold -hold_margin $::env(CCL_ECO_HOLD_MARGIN) -setup_margin 0 -verbose
ccl_eco_slack repaired

# New and resized cells are legalized into the gaps that the fill left, and
# every other cell is locked in place meanwhile.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: [llength $changed] cells added or resized"

# old wires of every net on a changed cell
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $rerouted] nets to reroute"
global_route -end_incremental
ccl_eco_slack placed

# Detailed routing loads every wire of the block and needs the memory that the
# timing scenes hold here, so it runs in a session of its own (eco_route.tcl).
write_db $block_out/6_eco_grt.odb

