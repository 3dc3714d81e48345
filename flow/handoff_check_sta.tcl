# Hand-off timing view check

set directory $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set design coconut_btr
set sdc $directory/${design}_${mode}_$corner.sdc
puts "Handoff check: $view, $mode mode, $corner corner"

proc worst {paths} {
  set slacks [lmap path $paths { get_property $path slack }]
  if {![llength $slacks]} {
    return "none"
  }
  return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}

# Report the worst slack of the port paths
proc report_ports {} {
  foreach side {max min} {
    set inputs [worst [find_timing_paths -from [all_inputs -no_clocks] -path_delay $side -group_path_count 1]]
    set outputs [worst [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1]]
    puts "Handoff check: $side slack from inputs $inputs ns, to outputs $outputs ns"
  }
}

if {$view eq "model"} {

  # Link a top that holds the block's Liberty view
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_liberty $directory/${design}_$corner.lib
  read_verilog $directory/logs/${design}_top.v
  link_design ${design}_top

  # Read the block's constraints at the top, whose ports carry the block's names
  set channel [open $sdc]
  set text [regsub -all -line {^current_design .*$} [read $channel] ""]
  close $channel
  set top_sdc $directory/logs/${design}_top_${mode}_$corner.sdc
  set channel [open $top_sdc w]
  puts -nonewline $channel $text
  close $channel
  read_sdc $top_sdc
  report_ports

} else {

  # Time the block's netlist with its parasitics and the standalone constraints
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_verilog $directory/$design.v
  link_design $design
  read_spef $directory/${design}_$corner.spef
  read_sdc $sdc
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_ports
}
