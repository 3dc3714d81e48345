# Standalone hand-off constraints

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_OUTPUT)
puts "Handoff SDC: mode $mode, corner $corner"

# Load the corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF_FILE)

# Read the mode's constraints as sign-off reads them
# The flow's environment leaves scan_en free, and sign-off holds it at its value in each mode.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)

# Write what the timer holds
set resolved $output.resolved
write_sdc -no_timestamp -digits 4 $resolved
set channel [open $resolved]
set lines [split [read -nonewline $channel] \n]
close $channel
file delete $resolved

# Replace each reference pin by its clock arrival. OpenSTA adds the reference pin's late arrival
# to a -max delay and its early arrival to a -min delay, for outputs as for inputs; an output
# delay counts against the capture edge, so its arrival is subtracted.
set offsets {}
set plain {}
foreach line $lines {
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{(.*?)\}\] (.*)$} \
          $line -> command delay options reference ports]} {
    lappend plain $line
    continue
  }
  regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock
  set sides {}
  if {[string match "*-max*" $options]} { lappend sides max }
  if {[string match "*-min*" $options]} { lappend sides min }
  if {![llength $sides]} {
    set sides {max min}
  }
  foreach side $sides {
    set arrival [get_property [get_pins $reference] arrival_${side}_rise]
    dict set offsets "$clock $side" [list $reference $arrival]
    if {$command eq "set_input_delay"} {
      set value [expr {$delay + $arrival}]
    } else {
      set value [expr {$delay - $arrival}]
    }
    set words [regsub -all { -(min|max)\M} $options ""]
    lappend plain [format "%s %.4f %s -%s %s" $command $value $words $side $ports]
  }
}

# Write the standalone file
set channel [open $output w]
puts $channel "# Coconut-BTR $mode mode, $corner"
puts $channel "#"
puts $channel "# Port delays count from the clock edge at the block's clock pin. Each is the budget moved"
puts $channel "# by the clock arrival at the register nearest the mean arrival, on the routed database"
puts $channel "# with this corner's parasitics (late arrival for -max, early for -min):"
dict for {key value} $offsets {
  lassign $key clock side
  lassign $value reference arrival
  puts $channel [format "#   %-8s %s %.4f ns at %s" $clock $side $arrival $reference]
}
puts $channel "# Parasitics: [file tail $::env(HANDOFF_SPEF_FILE)]"
puts $channel [join $plain \n]
close $channel
puts "Handoff SDC: wrote $output ([dict size $offsets] offsets)"
