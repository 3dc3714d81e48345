# Hand-off timing view check

set directory $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set design coconut_btr
set sdc $directory/${design}_${mode}_$corner.sdc
puts "Handoff check: $view, $mode mode, $corner corner"

# Drive the data inputs and load the outputs otherwise where asked (the views are set at two
# such conditions)
proc load_outputs {} {
  if {[info exists ::env(HANDOFF_OUTPUT_LOAD)]} {
    set_load $::env(HANDOFF_OUTPUT_LOAD) [all_outputs]
    puts "Handoff check: every output loaded with $::env(HANDOFF_OUTPUT_LOAD) pF"
  }
  if {[info exists ::env(HANDOFF_INPUT_DRIVER)]} {
    set_driving_cell -lib_cell $::env(HANDOFF_INPUT_DRIVER) -pin X [all_inputs -no_clocks]
    puts "Handoff check: every data input driven by $::env(HANDOFF_INPUT_DRIVER)"
  }
}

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

# Write the worst setup and hold slack of each signal port, for the comparison of the views
proc write_port_slacks {path} {
  set channel [open $path w]
  puts $channel "port\tdirection\tsetup\thold"
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  foreach port [get_ports *] {
    if {[get_full_name $port] in $sources} {
      continue
    }
    set row [list [get_full_name $port] [get_property $port direction]]
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      lappend row [expr {$slack eq "" || abs($slack) > 1e20 ? "none" : [format %.4f $slack]}]
    }
    puts $channel [join $row \t]
  }
  close $channel
  puts "Handoff check: port slacks in $path"
}

if {$view eq "model"} {

  # Link a top that holds the block's Liberty view
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  set view_file [expr {[info exists ::env(HANDOFF_LIB)] ? $::env(HANDOFF_LIB) : "$directory/${design}_${mode}_$corner.lib"}]
  set top_file [expr {[info exists ::env(HANDOFF_TOP)] ? $::env(HANDOFF_TOP) : "$directory/logs/${design}_top.v"}]
  read_liberty $view_file
  read_verilog $top_file
  link_design ${design}_top

  # Read the block's constraints at the top, whose ports carry the block's names
  set channel [open $sdc]
  set text [regsub -all -line {^current_design .*$} [read $channel] ""]
  close $channel
  set top_sdc $directory/logs/[file rootname [file tail $view_file]]_[pid]_top.sdc
  set channel [open $top_sdc w]
  puts -nonewline $channel $text
  close $channel
  read_sdc $top_sdc
  file delete $top_sdc
  load_outputs
  report_ports
  write_port_slacks [expr {[info exists ::env(HANDOFF_SLACKS)] ? $::env(HANDOFF_SLACKS) : "$directory/logs/port_slacks_model_${mode}_$corner.tsv"}]

} else {

  # Time the block's netlist with its parasitics and the standalone constraints
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_verilog $directory/$design.v
  link_design $design
  read_spef $directory/${design}_$corner.spef
  read_sdc $sdc
  load_outputs
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_ports
  write_port_slacks [expr {[info exists ::env(HANDOFF_SLACKS)] ? $::env(HANDOFF_SLACKS) : "$directory/logs/port_slacks_netlist_${mode}_$corner.tsv"}]
}
