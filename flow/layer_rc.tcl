# Wire parasitics of the flow's estimates, before extraction
#
# The platform's per-layer values are nominal. The sign-off corners take the slow corner at
# maximum and the fast corner at minimum RC: the sign-off extraction scales every capacitance by
# 1.12 and 0.88 (the sign-off command's timing help, corners and parasitics). Run 07 repaired at
# global routing on nominal estimates to -0.030 ns and then missed setup by 1.145 ns at sign-off,
# about 0.67 ns of it from that scaling alone. Here each corner gets the platform's values with
# its capacitance scaled the same way; resistance stays as the platform gives it.
#
# ORFS sources this file in place of the platform's setRC.tcl (LAYER_PARASITICS_FILE), inside a
# procedure, and the detailed placement stage sources the platform's file once more: the
# post-detailed-placement hook sources this one again.

set layer_rc_file $::env(PLATFORM_DIR)/setRC.tcl
source $layer_rc_file
set layer_rc_channel [open $layer_rc_file]
set layer_rc_lines [split [read $layer_rc_channel] \n]
close $layer_rc_channel
set layer_rc_count 0
foreach {layer_rc_corner layer_rc_scale} {slow 1.12 fast 0.88} {
  foreach layer_rc_line $layer_rc_lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*?)\s*$} $layer_rc_line -> layer_rc_command layer_rc_rest]} {
      continue
    }
    set layer_rc_words [regexp -all -inline {\S+} $layer_rc_rest]
    set layer_rc_index [lsearch -exact $layer_rc_words -capacitance]
    if {$layer_rc_index >= 0} {
      set layer_rc_value [lindex $layer_rc_words [expr {$layer_rc_index + 1}]]
      lset layer_rc_words [expr {$layer_rc_index + 1}] [expr {$layer_rc_value * $layer_rc_scale}]
    }
    $layer_rc_command {*}$layer_rc_words -corner $layer_rc_corner
    incr layer_rc_count
  }
}
if {$layer_rc_count == 0} {
  error "layer_rc: no set_layer_rc or set_wire_rc line in $layer_rc_file"
}
puts "Layer RC: the platform's values, capacitance scaled 1.12 at the slow and 0.88 at the fast corner ($layer_rc_count settings)"
