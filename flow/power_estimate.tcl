# Workload power at the typical corner

set db_file $::env(POWER_DB)
set activity_file $::env(POWER_ACTIVITY)
set report_file $::env(POWER_REPORT)
set spef_file $::env(POWER_SPEF)
set flow_dir [file dirname [file normalize [info script]]]
set main_dir [file dirname $flow_dir]
set started [clock seconds]

proc progress {text} {
  puts "POWER [format %5d [expr {[clock seconds] - $::started}]]s: $text"
}

# Open the activity before the long reads
progress "reading $activity_file"
if {[catch {open $activity_file} channel]} {
  error "POWER: cannot read the activity file $activity_file"
}
gets $channel header
lassign [split $header \t] key duration
if {$key ne "duration_s" || ![string is double -strict $duration] || $duration <= 0} {
  error "POWER: $activity_file has no duration on its first line"
}

# Read the libraries
# layer_rc.tcl sets the slow and fast corners, so both exist beside the typical one. They get
# the typical views too, since only the typical corner is reported.
set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
define_corners typ slow fast
foreach corner {typ slow fast} {
  read_liberty -corner $corner $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -corner $corner $lib_dir/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -corner $corner $lib_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
}

# Read the database and the functional constraints
progress "reading $db_file"
read_db $db_file
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $main_dir/constraints/coconut_btr_func.sdc

# Wire parasitics
# Extracted ones if given. Otherwise the flow's fitted values: the global route where the
# database holds one, else the placement estimate. The typical corner takes the nominal
# capacitance, without the 1.12 and 0.88 of the other corners.
if {$spef_file ne ""} {
  progress "reading $spef_file"
  read_spef -corner typ $spef_file
  set wires "extracted ([file tail $spef_file])"
} else {
  source $flow_dir/layer_rc.tcl
  foreach {layer resistance capacitance} $layer_rc_values {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance -corner typ
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 20.0E-03 -corner typ
  }
  set_layer_rc -via TopVia1 -resistance 0.4E-03 -corner typ
  set_layer_rc -via TopVia2 -resistance 0.22E-03 -corner typ
  lassign $layer_rc_signal resistance capacitance
  set_wire_rc -signal -resistance $resistance -capacitance $capacitance -corner typ
  lassign $layer_rc_clock resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance -corner typ
  if {[grt::have_routes]} {
    set wires "global route estimate"
    estimate_parasitics -global_routing
  } else {
    set wires "placement estimate"
    estimate_parasitics -placement
  }
}
progress "wires: $wires"

# Annotate every pin of each traced net
# The database escapes brackets and the tree's slashes in net names (u_loop/arrive_kind\[0\],
# clknet_0_u_arbiter\/launch_clk) where the netlist and the timer do not, so the names are
# compared without the escapes.
set known [dict create]
foreach db_net [$block getNets] {
  dict set known [string map {\\ {}} [$db_net getName]] 1
}
set traced 0
set missing 0
set annotated_pins 0
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name toggles duty
  incr traced

  # Look the name up before the pattern search: a pattern that matches nothing searches every net
  set pattern [string map {\[ \\\[ \] \\\]} $name]
  set pins {}
  if {[dict exists $known $name]} {
    set pins [get_pins -quiet -of_objects [get_nets -quiet $pattern]]
  }
  set port [get_ports -quiet $pattern]
  if {$port ne ""} {
    lappend pins [sta::get_port_pin $port]
  }
  if {$pins eq ""} {
    incr missing
    continue
  }
  set density [expr {$toggles / $duration}]
  foreach pin $pins {
    sta::set_power_pin_activity $pin $density $duty
    incr annotated_pins
  }
}
close $channel

# Fail below 95% of the connected pins: the figure would then rest on propagated guesses
set connected_pins 0
foreach net [get_nets *] {
  incr connected_pins [llength [get_pins -quiet -of_objects $net]]
}
incr connected_pins [llength [all_inputs]]
incr connected_pins [llength [all_outputs]]
set share [expr {$connected_pins ? double($annotated_pins) / $connected_pins : 0.0}]
progress [format "activity: %d nets traced over %.1f us, %d not in the database; %d of %d connected pins annotated (%.1f%%)" \
  $traced [expr {$duration * 1e6}] $missing $annotated_pins $connected_pins [expr {100.0 * $share}]]
if {$traced == 0 || $share < 0.95} {
  error "POWER: activity annotates [format %.1f [expr {100.0 * $share}]]% of the pins, fewer than 95%"
}

# Report the groups
report_power -corner typ
set groups {total sequential combinational clock macro pad}
set figures [sta::design_power [sta::find_scene typ]]
set power [dict create]
foreach group $groups {
  lassign [lrange $figures 0 3] internal switching leakage total
  set figures [lrange $figures 4 end]
  dict set power $group $total
}

# Sum the instances by top unit
# Cells outside the units, the clock tree among them, count as the top level.
progress "summing instances by unit"
set units [dict create]
set corner [sta::find_scene typ]
foreach inst [get_cells *] {
  if {![regexp {^(u_[a-z_]+)/} [get_full_name $inst] -> unit]} {
    set unit top
  }
  lassign [sta::instance_power $inst $corner] internal switching leakage total
  dict set units $unit [expr {[dict exists $units $unit] ? [dict get $units $unit] + $total : $total}]
}

# Write the figures
set channel [open $report_file w]
puts $channel "\{"
puts $channel "  \"database\": \"$db_file\","
puts $channel "  \"wires\": \"$wires\","
puts $channel [format "  \"annotated_pins\": %.4f," $share]
puts $channel [format "  \"activity_us\": %.3f," [expr {$duration * 1e6}]]
puts $channel "  \"groups_mw\": \{"
puts $channel [join [lmap group $groups {format "    \"%s\": %.3f" $group [expr {[dict get $power $group] * 1e3}]}] ",\n"]
puts $channel "  \},"
puts $channel "  \"units_mw\": \{"
puts $channel [join [lmap unit [lsort [dict keys $units]] {format "    \"%s\": %.3f" $unit [expr {[dict get $units $unit] * 1e3}]}] ",\n"]
puts $channel "  \}"
puts $channel "\}"
close $channel
foreach group $groups {
  progress [format "%-14s %8.2f mW" $group [expr {[dict get $power $group] * 1e3}]]
}
foreach unit [lsort [dict keys $units]] {
  progress [format "%-20s %8.2f mW" $unit [expr {[dict get $units $unit] * 1e3}]]
}
progress "written $report_file"
