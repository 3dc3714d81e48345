# Liberty timing view of the block

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_OUTPUT)
puts "Handoff model: $mode mode, corner $corner"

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

# Record what the on-chip variation costs each input port
# write_timing_model leaves the derates out (the view came out the same to the byte with and
# without them), so its check arcs lack the block's own variation; the arcs are moved to the
# netlist's figures afterwards (flow/handoff_calibrate.py).
set channel [open $::env(HANDOFF_OCV) w]
puts $channel "port\tsetup derated\thold derated\tsetup plain\thold plain"
set inputs [all_inputs -no_clocks]
set derated [lmap port $inputs { list [get_property $port slack_max] [get_property $port slack_min] }]
foreach type {cell_delay net_delay} {
  set_timing_derate -early -$type 1.0
  set_timing_derate -late -$type 1.0
}
foreach port $inputs slacks $derated {
  set row [list [get_full_name $port] {*}$slacks [get_property $port slack_max] [get_property $port slack_min]]
  puts $channel [join [lmap value $row { expr {[string is double -strict $value] && abs($value) > 1e20 ? "none" : $value} }] \t]
}
close $channel
puts "Handoff model: derated and plain port slacks in $::env(HANDOFF_OCV)"

# Write the view
set start [clock seconds]
write_timing_model -library_name coconut_btr_${mode}_$corner -cell_name coconut_btr $output
file delete $model_sdc
puts "Handoff model: wrote $output in [expr {[clock seconds] - $start}] s"
