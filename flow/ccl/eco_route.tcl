set block_out $::env(CCL_ECO_OUT)
read_db $block_out/6_eco_grt.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A pin on an untouched net can be left without an access point (DRT-1231).
# Those nets lose their wires too, and the route is run again.
set attempt 1
while 1 {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $block_out/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set lines [lsearch -all -inline [split "$message\n$log" \n] *DRT-1231*]
  if {[llength $lines] == 0 || $attempt == 3} {
    error $message
  }
  set found 0
  foreach word [regexp -all -inline {[^\s,;:'"()]+} [join $lines]] {
    set net [$block findNet $word]
    if {$net eq "NULL"} {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      puts "eco: DRT-1231, rerouting [$net getName] as well"
      odb::dbWire_destroy [$net getWire]
      incr found
    }
  }
  if {$found == 0} {
    error "eco: DRT-1231 names no net that can be rerouted: $message"
  }
  incr attempt
}

set antennas [check_antennas]
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

set markers 0
if {[file exists $block_out/6_eco_drc.rpt]} {
  set report [open $block_out/6_eco_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "eco: $markers router violations, $antennas antenna violations"

write_db $block_out/6_final.odb
write_def $block_out/6_final.def
if {$markers > 0 || $antennas > 0} {
  error "eco: $markers router and $antennas antenna violations, see $block_out/6_eco_drc.rpt"
}
