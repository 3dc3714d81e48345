# Post-route repair on the routed database
#
# The flow repairs timing and electrical limits last at global routing, with the platform's
# estimated wire loads. Extracted with the kit's rules, the routed wires load weak drivers far
# more (run 07: setup -1.145 ns and 1,596 slew misses at the slow corner, against -0.030 ns and
# none estimated). This stage extracts the routed database, repairs slew, capacitance, setup and
# hold on those parasitics, legalizes only the new and resized cells, reroutes only the nets
# whose pins changed or moved, repairs antennas, fills and writes 5_4_eco.odb.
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

# What each signal net connects to, and where: a net whose record changes gets new wires
proc eco_net_records {} {
  set records [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend items [list [$bterm getName]]
    }
    dict set records [$net getName] [lsort $items]
  }
  return $records
}

# Nets whose wires the detailed router cannot read back: a path that starts or ends on a pin
# with an extension of 0 (ports, SRAM pins), which it reads as a skewed segment from that point
# to the start of the next path, and any segment that is neither horizontal nor vertical. In
# run 08 the router stopped on 16 such nets beside the repaired ones (DRT-1010, "Unsupported
# non-orthogonal wire"); the routed database of run 07 had 3,145 nets with such pin ends.
proc eco_unreadable_nets {block} {
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set prev {}
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        if {$op == $odb::dbWireDecoder_POINT} {
          set point [$decoder getPoint]
        } else {
          set point [$decoder getPoint_ext]
          if {[lindex $point 2] == 0} {
            lappend found $net
            break
          }
        }
        if {[llength $prev] && [lindex $point 0] != [lindex $prev 0] && [lindex $point 1] != [lindex $prev 1]} {
          lappend found $net
          break
        }
        set prev [lrange $point 0 1]
      } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                         $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set prev {}
      }
    }
  }
  return $found
}

eco_extract
eco_report "routed, extracted"
report_checks -path_delay max -fields {slew cap fanout} -digits 3

set before_nets [eco_net_records]

# Repairs: fillers out, the global routes kept for the nets that change
remove_fillers
set before_masters [dict create]
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
}
log_cmd global_route -start_incremental
if {[grt::have_routes]} {
  puts "ECO: repairs estimate changed nets from their global routes"
  estimate_parasitics -global_routing
} else {
  puts "ECO: no global routes in the database; repairs estimate changed nets from placement"
  estimate_parasitics -placement
}
# Every net that the repairs leave alone keeps its extracted parasitics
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

# New wires for every net whose pins changed or moved
set after_nets [eco_net_records]
set rerouted 0
dict for {name items} $after_nets {
  if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq $items} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
set unreadable [eco_unreadable_nets $block]
foreach net $unreadable {
  odb::dbWire_destroy [$net getWire]
}
puts "ECO: $rerouted nets to route again, and [llength $unreadable] more whose wires the router cannot read"
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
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
