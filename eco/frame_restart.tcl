# Frame-restart mend on the routed base

# Reads ECO_INPUT (.odb, .sdc) with the parasitics that flow/extract.tcl wrote from it, adds the
# mend of eco/frame_restart.patch as cells and writes ECO_OUTPUT. The cells and nets take the
# names that synthesis gives the patched RTL, so that the equivalence check pairs every register.
source $::env(SCRIPTS_DIR)/load.tcl
set eco_in $::env(ECO_INPUT)
set eco_out $::env(ECO_OUTPUT)
load_design $eco_in.odb $eco_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
file delete -force $::env(REPORTS_DIR)/${eco_out}_drc.rpt

# Take out the fill and read the input's extraction
remove_fillers
estimate_parasitics -placement
set spef $::env(RESULTS_DIR)/${eco_in}_extracted.spef
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $spef]_$corner.spef
}
puts "Mend, input:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "Mend: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "Mend: no instance $name"
  }
  return $inst
}

# Bus bit as the database names it
proc bit {name index} {
  return "$name\\\[$index\\\]"
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# Snapshot of the input
set base_places [dict create]
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set base_pins [dict create]
foreach net [$block getNets] {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set base_pins [$net getName] [lsort $names]
}

# Taps newer than the centre: the input sample and the line at ages 4 .. CENTRE_AGE - 4
set centre_age 0
while {[$block findNet [bit u_matched_filter/line_origin [expr {$centre_age + 1}]]] ne "NULL"} {
  incr centre_age
}
set newer [list [find_net u_matched_filter/in_origin]]
for {set age 4} {$age < $centre_age} {incr age 4} {
  lappend newer [find_net [bit u_matched_filter/line_origin $age]]
}
if {[llength $newer] != 6} {
  error "Mend: [llength $newer] taps newer than the centre (line of $centre_age); the cells below are for 6 (13 taps)"
}
set stages 0
while {[$block findInst "[bit u_matched_filter/pipe_origin $stages]\$_DFF_PN0_"] ne "NULL"} {
  incr stages
}
puts "Mend: line of $centre_age, [llength $newer] newer taps, $stages pipeline stages"

set added {}
proc add_cell {master name pins} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "Mend: could not add $name ($master)"
  }
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend ::added $inst
  return $inst
}

proc add_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "Mend: net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

# Stale flag of the tap sample: OR of the newer taps' slot-0 starts
set newer_low [add_net u_matched_filter/newer_origin_low]
set newer_high [add_net u_matched_filter/newer_origin_high]
set newer_origin [add_net u_matched_filter/newer_origin]
add_cell sg13g2_nor3_1 u_matched_filter/frame_restart_0 \
  [dict create A [lindex $newer 0] B [lindex $newer 1] C [lindex $newer 2] Y $newer_low]
add_cell sg13g2_nor3_1 u_matched_filter/frame_restart_1 \
  [dict create A [lindex $newer 3] B [lindex $newer 4] C [lindex $newer 5] Y $newer_high]
add_cell sg13g2_nand2_1 u_matched_filter/frame_restart_2 \
  [dict create A $newer_low B $newer_high Y $newer_origin]

# Stale flag along the pipeline and at the output
# Synthesis numbers the pipeline backwards: flop [stages - 1] takes the tap sample. Each new flop
# takes the reset and scan enable of the pipe_origin flop of its stage (mf_stale those of
# mf_synced), and its clock leaf until the leaves are chosen below.
set flops {}
set d_net $newer_origin
for {set index [expr {$stages - 1}]} {$index >= 0} {incr index -1} {
  set twin [find_inst "[bit u_matched_filter/pipe_origin $index]\$_DFF_PN0_"]
  set q_net [add_net [bit u_matched_filter/pipe_stale $index]]
  lappend flops [add_cell sg13g2_sdfrbpq_1 "[bit u_matched_filter/pipe_stale $index]\$_DFF_PN0_" \
    [dict create CLK [pin_net $twin CLK] RESET_B [pin_net $twin RESET_B] SCE [pin_net $twin SCE] D $d_net Q $q_net]]
  set d_net $q_net
}
set synced_flop [find_inst "u_matched_filter/mf_synced\$_DFF_PN0_"]
set mf_stale [add_net mf_stale]
lappend flops [add_cell sg13g2_sdfrbpq_1 "u_matched_filter/mf_stale\$_DFF_PN0_" \
  [dict create CLK [pin_net $synced_flop CLK] RESET_B [pin_net $synced_flop RESET_B] \
    SCE [pin_net $synced_flop SCE] D $d_net Q $mf_stale]]

# Scan: the new flops go into mf_synced's chain just ahead of it
set chain_in [pin_net $synced_flop SCD]
foreach flop $flops {
  [$flop findITerm SCD] connect $chain_in
  set chain_in [pin_net $flop Q]
}
set synced_scan [$synced_flop findITerm SCD]
$synced_scan disconnect
$synced_scan connect $chain_in
puts "Mend: [llength $flops] flops in the chain ahead of [$synced_flop getName]"

# Window start: an even output that is stale starts no window
# mf_synced has one functional load, the window-start match of the sequencer; that load takes
# mf_synced AND NOT (mf_stale AND NOT mf_slot[0]) instead.
set mf_synced [find_net mf_synced]
set match_loads {}
foreach iterm [$mf_synced getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
    lappend match_loads $iterm
  }
}
if {[llength $match_loads] != 1} {
  error "Mend: mf_synced has [llength $match_loads] functional loads, one expected"
}
set fresh [add_net u_sequencer/fresh]
set synced_fresh [add_net u_sequencer/synced_fresh]
add_cell sg13g2_nand2b_1 u_sequencer/frame_restart_0 \
  [dict create A_N [find_net [bit mf_slot 0]] B $mf_stale Y $fresh]
add_cell sg13g2_and2_1 u_sequencer/frame_restart_1 [dict create A $mf_synced B $fresh X $synced_fresh]
set match_load [lindex $match_loads 0]
puts "Mend: [[$match_load getInst] getName]/[[$match_load getMTerm] getName] takes u_sequencer/synced_fresh"
$match_load disconnect
$match_load connect $synced_fresh
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      error "Mend: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
global_connect

# Place each new cell at the middle of the cells it connects to, then legalize them with
# every other cell locked
proc legalize {places} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places $name]} {
      continue
    }
    if {[dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  log_cmd check_placement -verbose
}

# A cell that meets only new cells waits until those are placed
set unplaced $added
while {[llength $unplaced]} {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour getPlacementStatus] in {PLACED FIRM LOCKED}} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {![llength $xs]} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "Mend: [llength $waiting] new cells connect to no placed cell"
  }
  set unplaced $waiting
}
legalize $base_places
foreach inst $added {
  lassign [$inst getLocation] x y
  puts "Mend: [$inst getName] ([[$inst getMaster] getName]) at [format %.2f [expr {$x / double($dbu)}]]\
    [format %.2f [expr {$y / double($dbu)}]] um"
}

# Clock leaves
# Each new flop joins the nearest leaf with a free load among those whose path to the clock port
# has the same clock gates and inversions as its twin's leaf. The leaf size is the clock tree's.
set leaf_limit 8
regexp -- {-sink_clustering_size\s+(\d+)} $::env(CTS_ARGS) -> leaf_limit

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_path {net} {
  set gates {}
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $inversions {*}[lsort $gates]]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
      lappend gates [$driver getName]
    }
    if {$input eq "NULL"} {
      return ""
    }
    if {[string match *inv* [[$driver getMaster] getName]]} {
      incr inversions
    }
    set net [$input getNet]
  }
  return ""
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    incr count [$iterm isInputSignal]
  }
  return $count
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
      lappend leaves [list $net [clock_path $net] {*}[$driver getLocation]]
      break
    }
  }
}
foreach flop $flops {
  set clock_pin [$flop findITerm CLK]
  set twin_leaf [$clock_pin getNet]
  set wanted [clock_path $twin_leaf]
  $clock_pin disconnect
  lassign [$flop getLocation] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net path leaf_x leaf_y
    if {$path ne $wanted || [input_count $net] >= $leaf_limit} {
      continue
    }
    set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "Mend: no clock leaf with a free load for [$flop getName]"
  }
  $clock_pin connect $best
  puts "Mend: [$flop getName] on [$best getName] ([input_count $best] loads, driver\
    [format %.1f [expr {$best_gap / double($dbu)}]] um away; its twin's leaf [$twin_leaf getName] has\
    [input_count $twin_leaf])"
}

# Nets with a new pin or a new or moved cell
proc changed_nets {} {
  set changed {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $::base_places [$inst getName]] || [dict get $::base_places [$inst getName]] ne
          [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        set moved 1
      }
    }
    set name [$net getName]
    if {$moved || ![dict exists $::base_pins $name] || [dict get $::base_pins $name] ne [lsort $pins]} {
      lappend changed $net
    }
  }
  return $changed
}

# Time the changed nets on their placement
proc estimate_changed {label} {
  set changed [changed_nets]
  estimate_parasitics -placement
  suppress_message STA 1651
  suppress_message STA 1648
  suppress_message STA 1655
  foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::spef]_$corner.spef
  }
  unsuppress_message STA 1651
  unsuppress_message STA 1648
  unsuppress_message STA 1655
  foreach net $changed {
    est::estimate_parasitic_net [get_nets [$net getName]]
  }
  puts "Mend, $label: [llength $changed] changed nets, estimated from placement"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# Register pins and output ports on the changed nets
proc changed_endpoints {} {
  set endpoints {}
  foreach net [changed_nets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
        lappend endpoints [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $endpoints
}

proc worst_slack_of {endpoints delay} {
  set worst 1e9
  foreach path [find_timing_paths -to $endpoints -path_delay $delay] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc report_endpoints {label} {
  set endpoints [changed_endpoints]
  puts "Mend, $label: [llength $endpoints] register pins on changed nets, worst setup\
    [format %.3f [worst_slack_of $endpoints max]] ns, hold [format %.3f [worst_slack_of $endpoints min]] ns"
}

estimate_changed "placed"
report_endpoints "placed"
report_checks -through [get_pins u_sequencer/frame_restart_1/X] -path_delay max -fields {slew cap fanout} -digits 3
report_checks -through [get_pins u_sequencer/frame_restart_1/X] -path_delay min -digits 3

# Repair the changed nets and endpoints with the clock tree held
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}
set repaired_places [dict create]
foreach inst [$block getInsts] {
  dict set repaired_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [changed_nets] {
  if {[$net getSigType] eq "SIGNAL"} {
    rsz::repair_net_cmd [get_nets [$net getName]] 0 $::env(SLEW_MARGIN) $::env(CAP_MARGIN)
  }
}
set setup_repairs 0
set hold_repairs 0
foreach endpoint [changed_endpoints] {
  if {[worst_slack_of $endpoint max] < $::env(SETUP_SLACK_MARGIN)} {
    rsz::repair_setup_pin_cmd $endpoint
    incr setup_repairs
  }
  if {[worst_slack_of $endpoint min] < $::env(HOLD_SLACK_MARGIN)} {
    rsz::repair_hold_pin $endpoint $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN) 0 0.2 10
    incr hold_repairs
  }
}
puts "Mend: $setup_repairs setup and $hold_repairs hold endpoints repaired"
legalize $repaired_places
foreach object $held {
  $object setDoNotTouch 0
}
estimate_changed "repaired"
report_endpoints "repaired"

# Route the changed nets
# The incremental global route takes the saved guides as the routes of every other net. Each
# changed net loses its wires and has a pin taken off and put back, so that it is routed again.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
log_cmd global_route -start_incremental
set rerouted [changed_nets]
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
puts "Mend: wires removed from [llength $rerouted] changed nets"
log_cmd global_route -end_incremental
source $::env(PRE_DETAIL_ROUTE_TCL)
set route_args [list -output_drc $::env(REPORTS_DIR)/${eco_out}_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
log_cmd detailed_route {*}$route_args

# Route what the incremental route left without wires, as revision B's ECO does
if {![design_is_routed -verbose]} {
  puts "Mend: nets without wires after the detailed route, routing them again"
  log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
  log_cmd detailed_route {*}$route_args
}

# Fill and supplies
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
log_cmd check_placement -verbose
if {![design_is_routed -verbose]} {
  error "Mend: the design has unrouted nets"
}

# Changed instances
set changes [open $::env(RESULTS_DIR)/${eco_out}_changes.txt w]
set counts [dict create added 0 moved 0 resized 0]
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  if {![dict exists $base_places $name]} {
    puts $changes "added $name $master at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
    dict incr counts added
    continue
  }
  lassign [dict get $base_places $name] base_master base_x base_y base_orient
  if {[list $base_x $base_y $base_orient] ne [list $x $y [$inst getOrient]]} {
    puts $changes "moved $name $master"
    dict incr counts moved
  }
  if {$base_master ne $master} {
    puts $changes "resized $name from $base_master to $master"
    dict incr counts resized
  }
}
close $changes
puts "Mend: [dict get $counts added] added, [dict get $counts moved] moved, [dict get $counts resized] resized"

# Write the database and constraints before any extraction, which drops the router's
# minimum-area patches
write_db $::env(RESULTS_DIR)/$eco_out.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$eco_out.sdc
