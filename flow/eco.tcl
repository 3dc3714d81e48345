# Post-route repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Read the routed parasitics that flow/extract.tcl wrote. New and changed nets are estimated
# from their placement, so the placement estimate goes first.
estimate_parasitics -placement
set spef $::env(RESULTS_DIR)/5_4_eco_extracted.spef
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $spef]_$corner.spef
}

proc eco_count {command} {
  if {[catch {set count [sta::$command]} message]} {
    error "ECO: $command failed: $message"
  }
  return $count
}

proc eco_report {label} {
  puts "ECO $label:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -max -digits 3
  set ::eco_slew [eco_count max_slew_violation_count]
  set ::eco_cap [eco_count max_capacitance_violation_count]
  set ::eco_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set ::eco_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts "ECO $label: slew misses $::eco_slew, capacitance misses $::eco_cap"
}

eco_report "routed, extracted"
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3

# Keep the routed database where nothing misses. The routing stage runs no antenna rounds
# (SKIP_ANTENNA_REPAIR_POST_DRT in the configuration), so its nets over the ratio count here.
set eco_antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas_routed.log]
puts "ECO routed, extracted: nets over the antenna ratio $eco_antennas"
if {$eco_setup >= 0 && $eco_hold >= 0 && $eco_slew == 0 && $eco_cap == 0 && $eco_antennas == 0} {
  puts "ECO: nothing to repair, the routed database stands"
  write_db $::env(RESULTS_DIR)/5_4_eco.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
  exit
}

# Record masters, places and pin counts before the repair
proc eco_snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}
remove_fillers
set routed_cells [eco_snapshot]
set routed_pins [dict create]
foreach net [$block getNets] {
  dict set routed_pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

# Repair on the extracted parasitics. No incremental global route around the repair: on run
# 16's routed database it stopped with GRT-0703 inside repair_timing, since the routed nets
# hold no global route that meets their pins (a fresh global route on the routed database
# routes no net, as each one has its wires). The nets whose wires are removed below are
# global-routed alone instead.
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
eco_report "repaired, before legalization"

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name] &&
      [lindex [dict get $routed_cells $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the changes
array set changed_cells {}
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_cells $name]} {
    incr added
    set changed_cells($name) 1
    continue
  }
  lassign [dict get $routed_cells $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    set changed_cells($name) 1
  } elseif {[list $x $y] ne [$inst getLocation]} {
    incr moved
    set changed_cells($name) 1
  }
}
set removed 0
dict for {name cell} $routed_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "ECO: $added cells added, $resized resized, $moved moved, $removed removed"

# Remove the wires of every net whose pins changed or whose cells changed or moved
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  set changed [expr {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne $pins}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[info exists changed_cells([[$iterm getInst] getName])]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: wires of $rerouted nets removed"

# Route the changed nets: the global route takes only nets without wires, with the global
# routing stage's layers and reserves
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
# The routed nets' wires fill the gcells around the new cells, so this route can end over
# capacity (GRT-0116 on run 16's database): the detailed router resolves it on its tracks.
log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1] $route_args]
log_cmd detailed_route {*}$route_args

# Repair antennas on the new wires
set rounds 0
while {[check_antennas] && $rounds < $::env(ECO_ANTENNA_ROUNDS)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

# Write before any extraction
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
