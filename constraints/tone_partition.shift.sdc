# CLOCK
# The clock runs at the 20 MHz shift rate.
create_clock -name clk_core -period 50.0 [get_ports clk_core]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set core_period [get_property [get_clocks clk_core] period]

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

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

# TONE PORTS
# The block's shift budget of 10 ns plus 0.3 ns for the top's port buffer and wire.
set tone_inputs [get_ports tin*]
set_input_delay {*}$core_edge -max 10.3 $tone_inputs
set_input_delay {*}$core_edge -min 0.0 $tone_inputs

set tone_outputs [get_ports tout*]
set_output_delay {*}$core_edge -max 10.3 $tone_outputs
set_output_delay {*}$core_edge -min 0.0 $tone_outputs

# CHAIN AND POSITION PORTS
# A hop runs from register to register across a channel. The receiving side
# gets half the period and the driving side 40%, which leaves 10% for
# uncertainty, the channel and the clock arrival difference between neighbours.
set chain_inputs [get_ports {dn_*_in* up_*_in*}]
set_input_delay {*}$core_edge -max [expr {0.5 * $core_period}] $chain_inputs
set_input_delay {*}$core_edge -min 0.0 $chain_inputs

set chain_outputs [get_ports {dn_*_out* up_*_out* pos_*}]
set_output_delay {*}$core_edge -max [expr {0.6 * $core_period}] $chain_outputs
set_output_delay {*}$core_edge -min 0.0 $chain_outputs

# SCAN
# Each segment ends on a lockup latch that opens at the falling edge, so a
# scan hop has only the second half of the period. The latch side gets 15% of
# the period and the receiving side 25%, and 10% is left as on the chain.
set_input_delay {*}$core_edge -max [expr {0.75 * $core_period}] [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max [expr {0.35 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]

# The scan enable comes from the top's tree and gets the chain's half period.
set_input_delay {*}$core_edge -max [expr {0.5 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]

# RESET
# Test mode bypasses the synchronizer, so the raw core reset is asynchronous at
# every flop. It gets half of the block's bound of one period, and removal is
# not checked because the reset is held inactive while the chains shift.
set_max_delay -ignore_clock_latency [expr {0.5 * $core_period}] -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
