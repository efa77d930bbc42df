set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]

proc ccl_macros {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "macros.tcl: expected $count instances of $master_name, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

# All pins of both SRAMs sit on the west edge of the unmirrored view (R0). A
# pair is an MY copy and an R0 copy with their pin edges facing one channel,
# and neighbouring pairs stand back to back.

# line memory, north edge from the west core edge, three pairs
set line_master [[ord::get_db] findMaster fakeregfile_64x64]
set line_width [expr {[$line_master getWidth] / double($micron)}]
set line_height [expr {[$line_master getHeight] / double($micron)}]

# place_macro puts pins on the M4 tracks and rounds to the nearest one, so the
# row is rounded down here to keep the macros inside the core
set track [expr {[[[ord::get_db_tech] findLayer M4] getPitchY] / double($micron)}]
set line_y [expr {floor(($core_top - $line_height) / $track + 1e-6) * $track}]
set x $core_left
foreach {west east} [ccl_macros fakeregfile_64x64 6] {
  place_macro -macro_name $west -location [list $x $line_y] -orientation MY
  set x [expr {$x + $line_width + $::env(CCL_LINE_CHANNEL)}]
  place_macro -macro_name $east -location [list $x $line_y] -orientation R0
  set x [expr {$x + $line_width}]
}

# label table, south edge up to the east core edge, four pairs
set table_master [[ord::get_db] findMaster fakeram_256x128]
set table_width [expr {[$table_master getWidth] / double($micron)}]
set pair_width [expr {2 * $table_width + $::env(CCL_TABLE_CHANNEL)}]
set x [expr {$core_right - 4 * $pair_width}]
set table_y [expr {ceil($core_bottom / $track - 1e-6) * $track}]
foreach {west east} [ccl_macros fakeram_256x128 8] {
  place_macro -macro_name $west -location [list $x $table_y] -orientation MY
  set x [expr {$x + $table_width + $::env(CCL_TABLE_CHANNEL)}]
  place_macro -macro_name $east -location [list $x $table_y] -orientation R0
  set x [expr {$x + $table_width}]
}

# keep-outs: a placement blockage around every macro, clipped to the core
set keepout $::env(CCL_MACRO_KEEPOUT)
foreach name [concat [ccl_macros fakeregfile_64x64 6] [ccl_macros fakeram_256x128 8]] {
  set box [[$block findInst $name] getBBox]
  set left [expr {max([$box xMin] - round($keepout * $micron), [$core xMin])}]
  set bottom [expr {max([$box yMin] - round($keepout * $micron), [$core yMin])}]
  set right [expr {min([$box xMax] + round($keepout * $micron), [$core xMax])}]
  set top [expr {min([$box yMax] + round($keepout * $micron), [$core yMax])}]
  odb::dbBlockage_create $block $left $bottom $right $top
}
