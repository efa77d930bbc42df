# Hand-off views of the final database. Run by openroad with CCL_ODB, CCL_OUT and
# CCL_VIEW in the environment. CCL_VIEW is "physical" (LEF abstract and netlist),
# a mode (func, shift or bist: its SDC as read, with every value resolved) or a
# corner (slow, typical or fast: Liberty timing model of the func mode, from
# that corner's SPEF in CCL_SPEF). Each view runs in a session of its own: read
# constraints add up, and with several corners loaded the fast model takes the
# slow clock-to-output.

foreach name {CCL_ODB CCL_OUT CCL_VIEW FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff: $name is not set"
  }
}
set out $::env(CCL_OUT)
set view $::env(CCL_VIEW)
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
file mkdir $out

read_db $::env(CCL_ODB)
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS typical TT fast FF physical SS func SS shift SS bist SS} $view]
foreach liberty [glob $library/asap7sc7p5t_*_{L,R,SL}VT_${process}_nldm_2*.lib*] {
  read_liberty $liberty
}
read_liberty $library/fakeram_256x128.lib
read_liberty $library/fakeregfile_64x64.lib
set ::clock_tree_built 1

if {$view eq "physical"} {
  write_abstract_lef -bloat_occupied_layers $out/ccl.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/ccl.v
  exit
}
if {$view in {func shift bist}} {
  read_sdc $root/constraints/ccl_$view.sdc
  write_sdc -no_timestamp $out/ccl_$view.sdc
  exit
}

if {![file readable $::env(CCL_SPEF)]} {
  error "handoff: cannot read $::env(CCL_SPEF)"
}
read_sdc $root/constraints/ccl_func.sdc
read_spef $::env(CCL_SPEF)

# The clock ports lose the SDC's driving cell, so that its delay is not counted
# into every arc of the model.
set_drive 0 [get_ports {clk ring_clk}]
write_timing_model -library_name ccl_$view $out/ccl_$view.lib
