# cell count, area and threshold mix of a database
set odb_file $::env(CCL_ODB)
read_db $odb_file
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set cells 0
set area 0.0
set macros 0
set macro_area 0.0
array set by_threshold {L 0 R 0 SL 0}
array set area_by_threshold {L 0.0 R 0.0 SL 0.0}
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr physical
    continue
  }
  incr cells
  set area [expr {$area + $cell_area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> threshold]} {
    incr by_threshold($threshold)
    set area_by_threshold($threshold) [expr {$area_by_threshold($threshold) + $cell_area}]
  }
}

puts [format "cells %d (taps, fill and decap aside: %d)" $cells $physical]
puts [format "cell area %.1f um2" $area]
puts [format "macros %d, area %.1f um2" $macros $macro_area]
foreach threshold {L R SL} name {LVT RVT SLVT} {
  puts [format "%-5s %6d cells %5.1f%%  %8.1f um2" $name $by_threshold($threshold) \
    [expr {100.0 * $by_threshold($threshold) / max($cells, 1)}] $area_by_threshold($threshold)]
}
