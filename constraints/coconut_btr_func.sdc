# Coconut-BTR functional mode

set clk_period 8.680
set ring_period 50.0

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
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
# test_mode is static in every mode: hold it at its functional value.
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::env(SCAN_ENABLE_FREE)]} {
  set scan_enable_free 1
} else {
  set scan_enable_free 0
  # Hold scan_en at its functional value. The implementation flow leaves it free instead, so
  # that the shift paths get hold repair in the same run.
  set_case_analysis 0 [get_ports scan_en]
}

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Channelizer samples and symbol handshake
set sample_inputs [get_ports {smp_valid smp_sof smp_carrier[*] smp_i[*] smp_q[*] sym_ready}]
set_input_delay {*}$core_outside -max 3.3 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs

# Symbols to the demapper
set symbol_outputs [get_ports {sym_valid sym_carrier[*] sym_slot[*] sym_index[*] sym_mod[*] sym_last sym_i[*] sym_q[*]}]
set_output_delay {*}$core_outside -max 3.3 $symbol_outputs
set_output_delay {*}$core_outside -min 0.0 $symbol_outputs

# Spectrum-monitor pass-through
set_input_delay {*}$core_outside -max 3.8 [get_ports {mon_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {mon_in[*]}]
set_output_delay {*}$core_outside -max 3.8 [get_ports {mon_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {mon_out[*]}]

# Configuration ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Scan ports at 40% of their clock period
set core_scan_budget [expr {0.4 * $clk_period}]
set ring_scan_budget [expr {0.4 * $ring_period}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[8]}]
if {$scan_enable_free} {
  # Neither sign-off mode times scan_en as data: functional mode holds it at 0 and shift mode at
  # 1. A tester switches it at the shift rate, 25 MHz, with the 40% port budget of shift mode, so
  # the implementation flow gives it one shift period (40 ns) from a 16 ns budget. At the core
  # clock's 40% (3.47 ns) the flow spent its repair on about 12,600 scan-enable pins (run 12).
  # The minimum input delay stays, so the shift paths keep their hold repair.
  set scan_enable_period 40.0
  set_input_delay {*}$core_outside -max [expr {0.4 * $scan_enable_period}] [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
  set_max_delay $scan_enable_period -from [get_ports scan_en]
}

# Asynchronous resets
# rst_n and ring_rst_n are asserted asynchronously and released through reset synchronizers,
# so their paths are bounded by one core period and have no hold requirement.
set_max_delay $clk_period -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Clock-domain crossings
# clk and ring_clk meet only in the request and acknowledge synchronizers of the four-phase
# handshake and in the address and data that the request holds still. Bound those paths by one
# core period, without clock latency, and drop their hold checks.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
