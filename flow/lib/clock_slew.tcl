# Register clock pins over a slew bound at one corner, on extracted parasitics,
# as sign-off's clock check reads them: the slew at each clock pin of a
# standard-cell register, macros left out. Writes one row a pin, net and pin
# separated by a tab, to CCL_CLOCK_SLEW_OUT, and prints the count and the worst.
# Run by openroad with CCL_ODB, CCL_SDC, CCL_SPEF, CCL_CORNER, CCL_CLOCK_SLEW
# (ps), CCL_CLOCK_SLEW_OUT, CCL_SCRATCH and FLOW_HOME in the environment; exits
# 1 when an input is missing or no clock pin is found.

foreach name {CCL_ODB CCL_SDC CCL_SPEF CCL_CORNER CCL_CLOCK_SLEW CCL_CLOCK_SLEW_OUT CCL_SCRATCH FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_slew: FAIL $name is not set"
    exit 1
  }
}
foreach name {CCL_ODB CCL_SDC CCL_SPEF} {
  if {![file readable $::env($name)]} {
    puts "clock_slew: FAIL cannot read $::env($name)"
    exit 1
  }
}

suppress_message STA 1212
source [file join [file dirname [file normalize [info script]]] corner_views.tcl]
foreach view [ccl_corner_views $::env(FLOW_HOME)/platforms/asap7/lib/NLDM $::env(CCL_CORNER) $::env(CCL_SCRATCH)] {
  read_liberty $view
}
read_db $::env(CCL_ODB)
read_spef $::env(CCL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CCL_SDC)

set bound $::env(CCL_CLOCK_SLEW)
set output [open $::env(CCL_CLOCK_SLEW_OUT) w]
set count 0
set over 0
set worst 0.0
set worst_pin ""
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr count
  # ASAP7 views are in ps, so properties read in ps
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $bound} {
    incr over
    puts $output "[get_full_name [get_nets -of_objects $pin]]\t[get_full_name $pin]"
    puts [format "clock_slew: %.1f ps at %s" $slew [get_full_name $pin]]
  }
}
close $output
if {$count == 0} {
  puts "clock_slew: FAIL no register clock pin found"
  exit 1
}
puts [format "clock_slew: %d of %d register clock pins over %s ps at %s, worst %.1f ps at %s" \
  $over $count $bound $::env(CCL_CORNER) $worst $worst_pin]
