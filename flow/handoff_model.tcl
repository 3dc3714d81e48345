# Liberty timing view of the block

set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_OUTPUT)
puts "Handoff model: corner $corner"

# Load the corner alone
# With several corners loaded, the fast view got the slow corner's clock-to-output.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF_FILE)

# Read the standalone constraints without their driving cells
# write_timing_model would count the clock port's driving cell into every arc, and the chip
# brings its own drivers.
set channel [open $::env(HANDOFF_SDC)]
set lines [split [read -nonewline $channel] \n]
close $channel
set model_sdc $output.sdc
set channel [open $model_sdc w]
set dropped 0
foreach line $lines {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  puts $channel $line
}
close $channel
puts "Handoff model: $dropped set_driving_cell lines left out"
read_sdc $model_sdc
report_worst_slack -max
report_worst_slack -min

# Write the view
set start [clock seconds]
write_timing_model -library_name coconut_btr_$corner -cell_name coconut_btr $output
file delete $model_sdc
puts "Handoff model: wrote $output in [expr {[clock seconds] - $start}] s"
