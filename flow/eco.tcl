# Post-route repair on the routed database
#
# The flow repairs timing and electrical limits last at global routing, with estimated wire
# loads. Extracted with the kit's rules, the routed wires load weak drivers far more (run 07:
# setup -1.145 ns and 1,596 slew misses at the slow corner, against -0.030 ns and none
# estimated). This stage extracts the routed database, repairs slew, capacitance, setup and hold
# on those parasitics, legalizes only the new and resized cells, and routes the design again from
# a fresh global route: on run 07's database a detailed route that kept the unchanged nets' wires
# started at 489,080 violations two thirds into its first pass (against 37,416 for a route from
# nothing), and stopped on wires that it could not read back (DRT-1010). Antenna rounds and fill
# follow, and the stage writes 5_4_eco.odb.
#
# Run through the flow's environment: make eco (ORFS target run, RUN_SCRIPT = this file).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set eco_locked {}
set eco_spef $::env(RESULTS_DIR)/5_4_eco_extracted.spef

# Parasitics of the routed wires, with the kit's extraction rules. The sign-off corners take the
# slow corner at maximum and the fast corner at minimum RC: the sign-off extraction scales every
# capacitance by 1.12 and 0.88 (the sign-off command's timing help, corners and parasitics), and
# the stage times each corner the same way.
array set ::eco_c_scale {slow 1.12 fast 0.88}

proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::eco_spef
  foreach corner [array names ::eco_c_scale] {
    set scaled [file rootname $::eco_spef]_$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $::eco_c_scale($corner) PF/" $::eco_spef > $scaled
    if {[catch {exec grep -c "^\\*C_UNIT $::eco_c_scale($corner) PF\$" $scaled}]} {
      error "ECO: no capacitance unit line to scale in $::eco_spef"
    }
    read_spef -corner $corner $scaled
  }
}

proc eco_count {fn} {
  if {[catch {set n [sta::$fn]} err]} {
    return "unknown ($err)"
  }
  return $n
}

# Worst slack over both corners and the electrical misses, as the stage log's record
proc eco_report {label} {
  puts "ECO $label:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -max -digits 3
  # The fanout count crashes this OpenSTA (CheckFanouts::check); sign-off counts fanout
  puts "ECO $label: slew misses [eco_count max_slew_violation_count],\
    capacitance misses [eco_count max_capacitance_violation_count]"
}

eco_extract
eco_report "routed, extracted"
report_checks -path_delay max -fields {slew cap fanout} -digits 3

# Repairs: fillers out; the nets that the repairs change are estimated from their placement,
# with the corners' wire parasitics, and every other net keeps its extracted parasitics
remove_fillers
set before_masters [dict create]
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
}
estimate_parasitics -placement
foreach corner [array names ::eco_c_scale] {
  read_spef -corner $corner [file rootname $eco_spef]_$corner.spef
}

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
eco_report "after repair_design"
# Setup: repair_timing stops early on a long path (RSZ-0062), and a second call goes on from
# there (run 08: -0.448 ns after the first call, +0.071 ns after the second)
proc eco_worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}
for {set round 1} {$round <= $::env(ECO_SETUP_ROUNDS)} {incr round} {
  log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
  eco_report "after setup repair $round"
  if {[eco_worst_setup] >= $::env(ECO_SETUP_MARGIN)} {
    break
  }
}
log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
eco_report "after hold repair"
# The hold buffers may cost setup on the same paths
if {[eco_worst_setup] < 0} {
  log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
  eco_report "after the last setup repair"
}

# Legalize: cells that kept their master stay where they are
set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_masters $name] &&
      [dict get $before_masters $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend ::eco_locked $inst
    incr locked
  }
}
puts "ECO: $locked unchanged cells locked for legalization"
log_cmd detailed_placement
foreach inst $::eco_locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_masters $name]} {
    incr added
  } elseif {[dict get $before_masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed 0
dict for {name master} $before_masters {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "ECO: $added cells added, $resized resized, $removed removed"

# The repaired, legalized database before the reroute, so that the reroute can be studied or
# run again without the repairs
write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb

# Route again: every signal wire goes, global routing as in the global routing stage, then the
# detailed router as in the routing stage
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "ECO: wires of $unrouted nets removed"
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
if {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS]} {
  set grt_args $::env(GLOBAL_ROUTE_ARGS)
} else {
  set grt_args {-congestion_iterations 30 -congestion_report_iter_step 5 -verbose}
}
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$grt_args
# Antennas at global route, against a ratio tightened by a margin: in run 07 the global route
# showed none and the detailed route then broke the rule on 86 nets, and each round of diodes and
# rerouting after the detailed route took 8 to 15 minutes
log_cmd repair_antennas -ratio_margin $::env(ECO_GRT_ANTENNA_MARGIN) -iterations 3
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_grt_antennas.log
source $::env(PRE_DETAIL_ROUTE_TCL)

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

# Antennas: the flow's own rounds of diode repair and rerouting
set rounds 0
while {[check_antennas] && $rounds < $::env(ECO_ANTENNA_ROUNDS)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

eco_extract
eco_report "after the post-route repair"

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
