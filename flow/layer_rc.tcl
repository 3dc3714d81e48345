# Wire parasitics of the flow's estimates, before extraction
#
# The values are those of the kit's extraction, fitted over about 5,700 routed signal nets of run
# 12 (runs/r12_estimate_gap.rst): 0.44 ohm/um on Metal2 to Metal5 and 20 ohm a via, the tech
# LEF's figures. The platform's table, a correlation from other designs, gave Metal5 less than half
# its capacitance, wire resistances 1.4 to 5.8 times too high and vias a tenth of theirs. Up to run
# 12 the flow repaired on that table, and its routed database read -0.707 ns where placement had
# read -0.09 ns.
#
# Sign-off extracts the slow corner at maximum and the fast corner at minimum RC, with every
# capacitance scaled by 1.12 and 0.88 (the sign-off command's timing help, corners and
# parasitics), so each corner gets the nominal capacitance scaled the same way.
#
# ORFS sources this file in place of the platform's setRC.tcl (LAYER_PARASITICS_FILE), inside a
# procedure, and the detailed placement stage sources the platform's file once more: the
# post-detailed-placement hook sources this one again.

# Nominal resistance (kohm/um) and capacitance (pF/um) of each layer
set layer_rc_values {
  Metal1 8.54576E-03 1.0E-10
  Metal2 0.44E-03 1.66E-04
  Metal3 0.44E-03 2.04E-04
  Metal4 0.44E-03 1.61E-04
  Metal5 0.44E-03 2.24E-04
}
# Placement estimates have no layers: the mean of the measured nets, with their vias
set layer_rc_signal {0.70E-03 1.82E-04}
set layer_rc_clock {0.44E-03 1.93E-04}

foreach {layer_rc_corner layer_rc_scale} {slow 1.12 fast 0.88} {
  foreach {layer resistance capacitance} $layer_rc_values {
    set_layer_rc -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $layer_rc_scale}] -corner $layer_rc_corner
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 20.0E-03 -corner $layer_rc_corner
  }
  set_layer_rc -via TopVia1 -resistance 0.4E-03 -corner $layer_rc_corner
  set_layer_rc -via TopVia2 -resistance 0.22E-03 -corner $layer_rc_corner
  lassign $layer_rc_signal resistance capacitance
  set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $layer_rc_scale}] \
    -corner $layer_rc_corner
  lassign $layer_rc_clock resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance [expr {$capacitance * $layer_rc_scale}] \
    -corner $layer_rc_corner
}
puts "Layer RC: the extraction's fitted values, capacitance scaled 1.12 at the slow and 0.88 at the fast corner"
