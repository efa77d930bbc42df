set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]

# pin edges from the plan: mask stream west, descriptors east, ring south,
# clock, reset and test north
foreach {edge side origin} [list WEST left $core_bottom EAST right $core_bottom \
                                 SOUTH bottom $core_left NORTH top $core_left] {
  set names {}
  foreach pattern $::env(CCL_PINS_$edge) {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      error "pins.tcl: no port matches $pattern"
    }
    foreach port $ports {
      lappend names [get_property $port name]
    }
  }
  lassign $::env(CCL_PINS_${edge}_SPAN) from to
  set from [expr {$origin + $from}]
  set to [expr {$origin + $to}]
  set_io_pin_constraint -pin_names $names -region $side:$from-$to
}
