# Coconut-BTR functional mode, revision B

source [file join [file dirname [info script]] coconut_btr_func.sdc]

# Channelizer samples
# Revision B gives the channelizer 4.2 ns of the period, in place of the base revision's 3.3 ns.
# sym_ready keeps its 3.3 ns from the base file.
set revision_b_samples [get_ports {smp_valid smp_sof smp_carrier[*] smp_i[*] smp_q[*]}]
set_input_delay {*}$core_outside -max 4.2 $revision_b_samples

# Symbols to the demapper
# Revision B gives the demapper 4.4 ns of the period, in place of the base revision's 3.3 ns.
set_output_delay {*}$core_outside -max 4.4 $symbol_outputs
