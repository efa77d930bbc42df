# times in ps, capacitances in fF
if {![info exists ccl_mode]} {
  error "ccl.sdc: set ccl_mode to func, shift or bist before reading it"
}
if {$ccl_mode ni {func shift bist}} {
  error "ccl.sdc: unknown mode $ccl_mode"
}
if {![info exists ccl_test_free]} {
  set ccl_test_free 0
}

# registers by name, failing loudly on a pattern that matches nothing
proc ccl_registers {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    error "ccl.sdc: no register matches $pattern"
  }
  return $cells
}

proc ccl_ports {pattern} {
  set ports [get_ports -quiet $pattern]
  if {[llength $ports] == 0} {
    error "ccl.sdc: no port matches $pattern"
  }
  return $ports
}

# core clock
if {$ccl_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1122
}
create_clock -name clk -period $clk_period [ccl_ports clk]

# ring clock
if {$ccl_mode eq "shift"} {
  set ring_period 10000
} else {
  set ring_period 5000
}
create_clock -name ring_clk -period $ring_period [ccl_ports ring_clk]

set_clock_uncertainty -setup 34 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays get 10% either way.
foreach memory {fakeram_256x128 fakeregfile_64x64} {
  set views [get_lib_cells -quiet */$memory]
  if {[llength $views] == 0} {
    error "ccl.sdc: no view of $memory is loaded"
  }
  set_timing_derate -early 0.90 -cell_delay $views
  set_timing_derate -late 1.10 -cell_delay $views
}

# test inputs
set test_ports [list [ccl_ports test_mode] [ccl_ports scan_en]]
if {$ccl_test_free} {
  # The implementation flow leaves test_mode and scan_en free, so that repair also sees the
  # shift paths, and gives them the core clock for their hold checks.
  set_input_delay -clock clk 0 $test_ports
  # test_mode is static in every mode, and scan_en changes only at shift speed, where the
  # shift mode times its setup, so neither is timed for setup against the core clock here.
  set_false_path -setup -from $test_ports
} elseif {$ccl_mode eq "shift"} {
  # shift: test mode opens every clock gate; scan_en stays free and is timed below
  set_case_analysis 1 [ccl_ports test_mode]
} else {
  # function and memory test: clock gates follow their own enables
  set_case_analysis 0 [ccl_ports test_mode]
  # function and memory test: every scan flop takes its data input
  set_case_analysis 0 [ccl_ports scan_en]
}

# drivers and loads
set mask_inputs [ccl_ports {s_mask_tdata[*] s_mask_tvalid s_mask_tuser s_mask_tlast}]
set mask_outputs [ccl_ports s_mask_tready]
set desc_inputs [ccl_ports m_desc_tready]
set desc_outputs [ccl_ports {m_desc_tdata[*] m_desc_tvalid m_desc_tlast}]
set ring_inputs [ccl_ports {ring_in_data[*] ring_in_valid ring_out_ready}]
set ring_outputs [ccl_ports {ring_out_data[*] ring_out_valid ring_in_ready}]
set scan_inputs [ccl_ports {scan_in[*]}]
set scan_outputs [ccl_ports {scan_out[*]}]
set resets [ccl_ports {rst_n ring_rst_n}]

set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [ccl_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $mask_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $desc_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $ring_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $scan_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $test_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $resets

set_load 4 $mask_outputs
set_load 4 $desc_outputs
set_load 3 $ring_outputs
set_load 3 $scan_outputs

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

# s_mask_tready and m_desc_tvalid are each a flop ANDed with the inverted
# synchronized core reset. The path from the synchronizer's output flop through
# the gate is a clk path like the flop's own and keeps the port's budget below.

# mask stream, west edge
set_input_delay {*}$core_reference -max 730 $mask_inputs
set_input_delay {*}$core_reference -min 0 $mask_inputs
set_output_delay {*}$core_reference -max 730 $mask_outputs
set_output_delay {*}$core_reference -min 0 $mask_outputs

# descriptor stream, east edge
set_input_delay {*}$core_reference -max 450 $desc_inputs
set_input_delay {*}$core_reference -min 0 $desc_inputs
set_output_delay {*}$core_reference -max 450 $desc_outputs
set_output_delay {*}$core_reference -min 0 $desc_outputs

# register ring, south edge
set_input_delay {*}$ring_reference -max 2500 $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max 2500 $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs

# scan ports: chains 0 to 14 hold clk flops, chain 15 the ring_clk flops
# (flow/lib/scan_stitch.tcl), so each port pair counts from its own clock
set scan_budget [expr {0.3 * $clk_period}]
set ring_scan_budget [expr {0.3 * $ring_period}]
set ring_scan_inputs [ccl_ports {scan_in[15]}]
set ring_scan_outputs [ccl_ports {scan_out[15]}]
set core_scan_inputs [ccl_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [ccl_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_reference -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
set_input_delay {*}$ring_reference -max $ring_scan_budget $ring_scan_inputs
set_input_delay {*}$ring_reference -min 0 $ring_scan_inputs
set_output_delay {*}$ring_reference -max $ring_scan_budget $ring_scan_outputs
set_output_delay {*}$ring_reference -min 0 $ring_scan_outputs

# scan enable in the shift mode: it reaches the scan input select of every scan flop
# and of the reset synchronizers' scan multiplexers, and the tester changes it on
# the shift clock, so it gets the same budget as the scan data inputs. The shift
# mode then times both its shift-to-capture and its capture-to-shift changes.
if {$ccl_mode eq "shift" && !$ccl_test_free} {
  set scan_enable [ccl_ports scan_en]
  set_input_delay {*}$core_reference -max $scan_budget $scan_enable
  set_input_delay {*}$core_reference -min 0 $scan_enable
}

# crossings
set crossing_bound $clk_period

# resets, each on its own clock
set_input_delay -clock clk 0 [ccl_ports rst_n]
set_input_delay -clock ring_clk 0 [ccl_ports ring_rst_n]

# The resets are asynchronous and reach only the reset synchronizers, so their
# assertion is bounded to one core period and has no hold check. The core
# synchronizer's asynchronous set also takes s_mask_tready and m_desc_tvalid low
# through their reset gates, so that no transfer is made at the first clk edge
# after rst_n falls. For those two ports this bound less the port's output budget
# is the time the block may take from rst_n to the port. The sign-off timer does
# not trace asynchronous set arcs, so 'make reset-assertion' times these two paths.
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Requests and acknowledges between clk and ring_clk pass two-flop synchronizers.
# The data inputs of their first stages are bounded to one core period and have
# no hold check. The scan inputs of the same flops keep their normal checks.
set synchronizers [get_pins -of_objects [ccl_registers {*_sync.first_stage*}] -filter "name == D"]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $synchronizers
set_false_path -hold -from [get_clocks ring_clk] -to $synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $synchronizers
set_false_path -hold -from [get_clocks clk] -to $synchronizers

# The geometry word (ring_clk to clk) and the status word (clk to ring_clk) are
# held while their request is up and are read only after the synchronized
# request, so they are bounded to one core period and have no hold check.
set geometry_held [ccl_registers {u_config_link.held_*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $geometry_held -to [get_clocks clk]
set_false_path -hold -from $geometry_held -to [get_clocks clk]
set status_held [ccl_registers {u_status_link.held*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $status_held -to [get_clocks ring_clk]
set_false_path -hold -from $status_held -to [get_clocks ring_clk]
