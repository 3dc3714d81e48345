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

# Master and location of every cell, and the pin count of every net
proc eco_snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}
proc eco_net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    dict set pins [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  }
  return $pins
}
set eco_routed_cells [eco_snapshot]
set eco_routed_pins [eco_net_pins]

estimate_parasitics -placement
foreach corner [array names ::eco_c_scale] {
  read_spef -corner $corner [file rootname $eco_spef]_$corner.spef
}

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Setup: repair_timing stops early on a long path (RSZ-0062), and a second call goes on from
# there (run 08: -0.448 ns after the first call, +0.071 ns after the second)
proc eco_worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}
proc eco_repairs {label} {
  log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  eco_report "$label, after repair_design"
  for {set round 1} {$round <= $::env(ECO_SETUP_ROUNDS)} {incr round} {
    log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
    eco_report "$label, after setup repair $round"
    if {[eco_worst_setup] >= $::env(ECO_SETUP_MARGIN)} {
      break
    }
  }
  log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  eco_report "$label, after hold repair"
  # The hold buffers may cost setup on the same paths
  if {[eco_worst_setup] < 0} {
    log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
    eco_report "$label, after the last setup repair"
  }
}

# The SRAM block: the bounding box of the eight buffer SRAMs (ECO_BLOCK_MASTERS; the slot-table
# SRAM stands alone in the south band). Its channels between the SRAM rows carry the buses that
# cross it, and their rows are full: in run 10 the repair put 174 wire and slew buffers there
# (the points of their nets' Steiner trees lay over an SRAM), and the reroute's global route did
# not converge (6,128 tracks of overflow after 20 rounds). With the same cells legalized outside
# the block, it converged in 25 rounds (run 11).
set eco_block_box {}
set eco_block_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(ECO_BLOCK_MASTERS)} {
    continue
  }
  incr eco_block_macros
  set box [$inst getBBox]
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$eco_block_box eq {}} {
    set eco_block_box $edges
  } else {
    lassign $eco_block_box x0 y0 x1 y1
    set eco_block_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
if {$eco_block_macros == 0} {
  error "ECO: no instance of $::env(ECO_BLOCK_MASTERS) in the design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "ECO: SRAM block of $eco_block_macros macros, [lmap v $eco_block_box {expr {$v / double($dbu)}}] um"

# Legalize the cells that changed since a snapshot, none of them inside the SRAM block: a
# placement blockage covers the block while the legalizer runs, and goes again after it, since
# the cells that the placer put in the channels stay where they are. Cells that kept their master
# and place are locked.
proc eco_legalize {snapshot} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] &&
        [lindex [dict get $snapshot $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "ECO: [llength $locked] unchanged cells locked for legalization"
  set blockage [odb::dbBlockage_create $::block {*}$::eco_block_box]
  log_cmd detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
  odb::dbBlockage_destroy $blockage
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Time the legalized placement: nets that are new, or have a new or moved cell, or other pins
# than when routed, are estimated from their placement; every other net keeps its extracted
# parasitics. Reading a parasitics file replaces every net's parasitics at its corner (a net
# left out of it has no wire at all), so the stage reads the whole extraction again and then
# estimates the changed nets one by one.
proc eco_retime {label} {
  set touched {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $::eco_routed_pins $name] ||
      [dict get $::eco_routed_pins $name] !=
      [llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set iname [$inst getName]
        if {![dict exists $::eco_routed_cells $iname] ||
            [lrange [dict get $::eco_routed_cells $iname] 1 2] ne [$inst getLocation]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      lappend touched $name
    }
  }
  estimate_parasitics -placement
  # The extraction names pins that the repairs took off its nets (STA-1651); those nets are
  # estimated below
  suppress_message STA 1651
  foreach corner [array names ::eco_c_scale] {
    read_spef -corner $corner [file rootname $::eco_spef]_$corner.spef
  }
  unsuppress_message STA 1651
  foreach name $touched {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
      error "ECO: net $name found [llength $net] times by name"
    }
    est::estimate_parasitic_net $net
  }
  puts "ECO $label: [llength $touched] nets new or changed since routing, estimated from placement"
  eco_report $label
}

# Rounds of repair, legalization outside the SRAM block and timing of the moved cells: the
# legalizer moves a buffer that the repair put over the block by up to about half the block's
# height (570 um in run 11), and the next round repairs what those moves cost.
for {set place_round 1} {$place_round <= $::env(ECO_PLACE_ROUNDS)} {incr place_round} {
  set snapshot [eco_snapshot]
  eco_repairs "round $place_round"
  eco_legalize $snapshot
  eco_retime "round $place_round, legalized"
}

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $eco_routed_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $eco_routed_cells $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
set removed 0
dict for {name cell} $eco_routed_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "ECO: $added cells added, $resized resized, $moved moved, $removed removed"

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
