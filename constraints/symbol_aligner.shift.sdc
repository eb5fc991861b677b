# CLOCKS
# Every clock runs at the 20 MHz shift rate.
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
create_clock -name clk_afe -period 50.0 [get_ports clk_afe]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set core_period [get_property [get_clocks clk_core] period]
set ring_period [get_property [get_clocks clk_ring] period]
set afe_period [get_property [get_clocks clk_afe] period]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Case analysis holds test mode high, so that the chains and the reset bypass
# are timed. Scan enable stays free and is timed as an input below, so that its
# change ahead of a capture edge is checked at every scan flop and clock gate.
set_case_analysis 1 [get_ports test_mode]

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {tout* nco_valid nco_word*}]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set ring_edge [at_mean_arrival clk_ring]
set afe_edge [at_mean_arrival clk_afe]

# Functional ports carry nothing during shift, so each takes a fifth of the
# period, the least that the specification allows.

# TONE PORTS
set tone_inputs [get_ports tin*]
set_input_delay {*}$core_edge -max 10.0 $tone_inputs
set_input_delay {*}$core_edge -min 0.0 $tone_inputs

set tone_outputs [get_ports tout*]
set_output_delay {*}$core_edge -max 10.0 $tone_outputs
set_output_delay {*}$core_edge -min 0.0 $tone_outputs

# SUPERFRAME STROBE
set_input_delay {*}$core_edge -max 10.0 [get_ports sf_strobe]
set_input_delay {*}$core_edge -min 0.0 [get_ports sf_strobe]

# RING
set ring_inputs [get_ports {ring_id* ring_in_*}]
set_input_delay {*}$ring_edge -max 10.0 $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs

set ring_outputs [get_ports ring_out_*]
set_output_delay {*}$ring_edge -max 10.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0 $ring_outputs

# NCO WORD
set_input_delay {*}$afe_edge -max 10.0 [get_ports nco_ready]
set_input_delay {*}$afe_edge -min 0.0 [get_ports nco_ready]

set nco_outputs [get_ports {nco_valid nco_word*}]
set_output_delay {*}$afe_edge -max 10.0 $nco_outputs
set_output_delay {*}$afe_edge -min 0.0 $nco_outputs

# SCAN
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_edge -max [expr {0.2 * $core_period}] $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_input_delay {*}$ring_edge -max [expr {0.2 * $ring_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[8]}]
set_input_delay {*}$afe_edge -max [expr {0.2 * $afe_period}] [get_ports {scan_in[9]}]
set_input_delay {*}$afe_edge -min 0.0 [get_ports {scan_in[9]}]

set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_edge -max [expr {0.2 * $core_period}] $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_output_delay {*}$ring_edge -max [expr {0.2 * $ring_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[8]}]
set_output_delay {*}$afe_edge -max [expr {0.2 * $afe_period}] [get_ports {scan_out[9]}]
set_output_delay {*}$afe_edge -min 0.0 [get_ports {scan_out[9]}]

# Scan enable reaches the flops of all three clocks and takes a fifth of the
# core period, like the scan inputs.
set_input_delay {*}$core_edge -max [expr {0.2 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]

# RESETS
# Test mode bypasses the synchronizers, so each reset is asynchronous at every
# flop of its domain. Its delay is bounded to one period, and removal is not
# checked because the reset is held inactive while the chains shift.
set reset_ports [get_ports {rst_core_n rst_ring_n rst_afe_n}]
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
set_false_path -hold -from $reset_ports

# RING AND CORE CROSSING
# Hold is not checked on a crossing, because the receiving side acts only
# after the level has passed its synchronizer.

# Request and ring-reset levels enter core synchronizers, bounded to one core period.
set ring_to_core [get_pins {*u_reg_bridge*u_request_sync*u_first/D *u_reg_bridge*u_ring_ready_sync*u_first/D}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_ring] -to $ring_to_core
set_false_path -hold -from [get_clocks clk_ring] -to $ring_to_core

# Acknowledge and core-reset levels enter ring synchronizers, bounded to one core period.
set core_to_ring [get_pins {*u_ring_node*u_acknowledge_sync*u_first/D *u_ring_node*u_core_ready_sync*u_first/D}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to $core_to_ring
set_false_path -hold -from [get_clocks clk_core] -to $core_to_ring

# Request data is held while the request is up, so it gets the bound of the level.
set request_data [get_cells {*u_ring_node*request_write* *u_ring_node*request_address* *u_ring_node*request_wdata*}]
set_max_delay -ignore_clock_latency $core_period -from $request_data -to [get_clocks clk_core]
set_false_path -hold -from $request_data -to [get_clocks clk_core]

# Answer data is held while the acknowledge is up, so it gets the bound of the level.
set answer_data [get_cells {*u_reg_bridge*answer_error* *u_reg_bridge*answer_rdata*}]
set_max_delay -ignore_clock_latency $core_period -from $answer_data -to [get_clocks clk_ring]
set_false_path -hold -from $answer_data -to [get_clocks clk_ring]

# CORE AND AFE CROSSING
# Request and core-reset levels enter afe synchronizers, bounded to one core period.
set core_to_afe [get_pins {*u_nco_crossing*u_request_sync*u_first/D *u_nco_crossing*u_core_ready_sync*u_first/D}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to $core_to_afe
set_false_path -hold -from [get_clocks clk_core] -to $core_to_afe

# Acknowledge and afe-reset levels enter core synchronizers, bounded to one core period.
set afe_to_core [get_pins {*u_nco_crossing*u_acknowledge_sync*u_first/D *u_nco_crossing*u_afe_ready_sync*u_first/D}]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_afe] -to $afe_to_core
set_false_path -hold -from [get_clocks clk_afe] -to $afe_to_core

# The NCO word is held while its request is up, so it gets the bound of the level.
set held_word [get_cells *u_nco_crossing*held_word*]
set_max_delay -ignore_clock_latency $core_period -from $held_word -to [get_clocks clk_afe]
set_false_path -hold -from $held_word -to [get_clocks clk_afe]
