# Coconut-BTR scan shift mode

set shift_period 40.0
set clk_period 8.680

# Core clock
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Test controls
# Shift every chain: scan_en and test_mode are held at 1.
set_case_analysis 1 [get_ports {scan_en test_mode}]
# The tester holds both resets inactive while it shifts.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Every port at 40% of the shift period
set port_budget [expr {0.4 * $shift_period}]
set core_inputs [get_ports {smp_valid smp_sof smp_carrier[*] smp_i[*] smp_q[*] sym_ready mon_in[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {sym_valid sym_carrier[*] sym_slot[*] sym_index[*] sym_mod[*] sym_last sym_i[*] sym_q[*] mon_out[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[8]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[8]}]

# Core clock ports
set_input_delay {*}$core_outside -max $port_budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $port_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Ring clock ports
set_input_delay {*}$ring_outside -max $port_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max $port_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Clock-domain crossings
# No chain crosses between clk and ring_clk, and the functional crossings go through the
# handshake synchronizers. Bound them by one core period, as in functional mode, without
# clock latency, and drop their hold checks.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
