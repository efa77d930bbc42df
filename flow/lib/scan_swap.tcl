# scan_replace fails on this kit, and odb's swapMaster refuses a master with more
# pins. Every DFFHQN flop is therefore rebuilt under its own name as the scan flop
# of the same drive and threshold (SDFH, also QN only). Scan enable is joined
# here, and the scan inputs stay open until the chains are stitched. This runs on
# the synthesized database before any constraint is read, because constraints
# that name a rebuilt register would lose it.

read_db $::env(CCL_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap.tcl: no net scan_en"
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive threshold]} {
    if {[regexp {^(DFF|SDF|ASYNC)} $master_name]} {
      lappend left "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  if {$scan_master eq "NULL"} {
    error "scan_swap.tcl: no SDFHx${drive}_ASAP7_75t_$threshold for [$inst getName]"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Flops with an asynchronous set or reset (the reset synchronizers) have no scan
# twin. The stitch puts a scan multiplexer in front of each.
puts "scan_swap: $swapped flops swapped, [llength $left] other flops left as they are"
foreach name $left {
  puts "scan_swap: not swapped $name"
}

write_db $::env(CCL_ODB)
