source /opt/signoff/sdc.tcl

# MODE
if {![info exists constraint_mode]} {
  set constraint_mode func
}
if {$constraint_mode ni {func shift capture bist tap}} {
  error "constraint_mode $constraint_mode is none of func, shift, capture, bist and tap"
}

# CLOCKS
# Scan shift runs all three clock ports at 10 ns, in phase, so they are timed as one.
if {$constraint_mode eq "shift"} {
  set clk_period     10000
  set reg_clk_period 10000
  set tck_period     10000
} else {
  set clk_period     1000
  set reg_clk_period 5000
  set tck_period     20000
}

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they get twice the derate.
set macro_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# TEST CONTROLS
switch $constraint_mode {
  shift   { set test_mode_value 1; set scan_en_value 1 }
  capture { set test_mode_value 1; set scan_en_value 0 }
  default { set test_mode_value 0; set scan_en_value 0 }
}

# test_mode is static in every mode, and its value selects the mode
set_case_analysis $test_mode_value [get_ports test_mode]
# scan_en is static in every mode, high only during shift
set_case_analysis $scan_en_value [get_ports scan_en]

# The busy flop of each March engine drives the select of its wrapper's BIST mux. ASAP7
# flops have QN only, so QN at 0 holds every select at 1 while the engines run.
if {$constraint_mode eq "bist"} {
  # all eight engines running
  set_case_analysis 0 [get_pins {u_mbist.u_*.busy*/QN}]
}

# COVERAGE TEST POINTS
# Release 1.3 alone has these cells. In capture a set bypass flop joins a macro's write
# data to the loads of its read data. The sampler and table paths are longer than one clk
# period, so they get two, and the patterns rely on such a path only where its write data
# held at the pulse before, which the pattern set's own check proves. The input hold and
# bypass flops load only in shift and keep their value through every capture pulse, so
# their selects and the input registers' scan enables launch nothing in capture either.
if {$constraint_mode eq "capture"} {
  # the select gates' inputs stand for the control flops' outputs, since the masks of the
  # patterns name gate inputs
  set select_gates [get_cells -quiet {eco_tp_bypass_*_nor eco_tp_input_hold_nor}]
  set two_cycle_paths [get_pins -quiet {eco_tp_u_sram_smp*_bypass_*/A2 eco_tp_u_sram_tbl*_bypass_*/A2}]
  if {[llength $select_gates]} {
    lappend two_cycle_paths {*}[get_pins -of_objects $select_gates -filter "direction == input"]
  }
  if {[llength $two_cycle_paths]} {
    # two clk periods, hold at the launch edge
    set_multicycle_path 2 -setup -through $two_cycle_paths
    set_multicycle_path 1 -hold -through $two_cycle_paths
  }
}

# PORT DRIVERS AND LOADS
# The timing views leave both out, since the model would count a driving cell
# into every arc from an input.
if {![info exists constraint_view] || !$constraint_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 10 [all_outputs]
}

# MEAN CLOCK ARRIVALS
set clk_edge [at_mean_arrival clk]
set reg_clk_edge [at_mean_arrival reg_clk]
set tck_edge [at_mean_arrival tck]

# L2 EVENT AND CHECK PORTS
set event_inputs [get_ports -filter "direction == input" {ev_* chk_*}]
set event_outputs [get_ports -filter "direction == output" {ev_* chk_*}]
set_input_delay {*}$clk_edge -max 350 $event_inputs
set_input_delay {*}$clk_edge -min 0 $event_inputs
set_output_delay {*}$clk_edge -max 350 $event_outputs
set_output_delay {*}$clk_edge -min 0 $event_outputs

# L2 DATA PORT
set data_inputs [get_ports -filter "direction == input" dl_*]
set data_outputs [get_ports -filter "direction == output" dl_*]
set_input_delay {*}$clk_edge -max 400 $data_inputs
set_input_delay {*}$clk_edge -min 0 $data_inputs
set_output_delay {*}$clk_edge -max 400 $data_outputs
set_output_delay {*}$clk_edge -min 0 $data_outputs

# MESH CHANNEL
set mesh_inputs [get_ports -filter "direction == input" mesh_*]
set mesh_outputs [get_ports -filter "direction == output" mesh_*]
set_input_delay {*}$clk_edge -max 500 $mesh_inputs
set_input_delay {*}$clk_edge -min 0 $mesh_inputs
set_output_delay {*}$clk_edge -max 500 $mesh_outputs
set_output_delay {*}$clk_edge -min 0 $mesh_outputs

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_clk_edge -max 2250 $register_inputs
set_input_delay {*}$reg_clk_edge -min 0 $register_inputs
set_output_delay {*}$reg_clk_edge -max 2250 $register_outputs
set_output_delay {*}$reg_clk_edge -min 0 $register_outputs

# TAP
# Half a tck period each way, which is 10 ns at 50 MHz. tdo leaves on the falling edge,
# so its budget counts from that edge and one hop of the daisy chain is a half-cycle path.
set tap_budget [expr {$tck_period / 2}]
set_input_delay {*}$tck_edge -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tck_edge -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_edge -clock_fall -max $tap_budget [get_ports tdo]
set_output_delay {*}$tck_edge -clock_fall -min 0 [get_ports tdo]

# SCAN PORTS
# The tester gets 40% of the clk period at each end of a chain. The chains are timed in
# every mode because the scan flops' SI checks do not depend on scan_en.
set scan_budget [expr {$clk_period * 0.4}]
set_input_delay {*}$clk_edge -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$clk_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_edge -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0 [get_ports scan_out*]

# ASYNCHRONOUS RESETS
set reset_ports [get_ports {rst_n reg_rst_n trst_n}]
# rst_n and reg_rst_n reach only their synchronizers in mission mode, and the reset logic
# through the bypass in test modes. trst_n clears the TAP flops with tck stopped. Each is
# bounded to one clk period in place of a clock.
set_max_delay -ignore_clock_latency $clk_period -from $reset_ports
# No reset has a hold check against any clock.
set_false_path -hold -from $reset_ports

# CLOCK DOMAIN CROSSINGS
# Each crossing is a dbp_sync or a bus held under a synchronized handshake. One clk period
# on every such path settles a held bus before its qualifier can be seen on the far side.
# Shift times the clocks together and keeps the hold checks of the lockup latches.
if {$constraint_mode ne "shift"} {
  foreach {launch capture} {reg_clk clk clk reg_clk tck clk clk tck} {
    # bounded crossing in place of a clock relation
    set_max_delay -ignore_clock_latency $clk_period -from [get_clocks $launch] -to [get_clocks $capture]
    # the synchronizer or the handshake owns the hold side
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}
