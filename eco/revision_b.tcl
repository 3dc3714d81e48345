# Revision B ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the routed base and revision B's constraints
log_cmd read_db $::env(REVISION_B_BASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set ::clock_tree_built 1
log_cmd read_sdc $::env(REVISION_B_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc report_timing_state {label} {
  puts "Revision B, $label:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  foreach {title ports} {
    "samples" {smp_*}
    "symbols" {sym_valid sym_carrier* sym_slot* sym_index* sym_mod* sym_last sym_i* sym_q*}
    "monitor" {mon_out*}
  } {
    set objects [get_ports $ports]
    set direction [get_property [lindex $objects 0] direction]
    if {$direction eq "input"} {
      set path [find_timing_paths -from $objects -path_delay max]
    } else {
      set path [find_timing_paths -to $objects -path_delay max]
    }
    set worst ""
    foreach one $path {
      set slack [get_property $one slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      puts "Revision B, $label: no $title port path"
      continue
    }
    puts "Revision B, $label: worst $title port path [format %.3f $worst] ns"
  }
}

# Base parasitics
# Read the base's extraction at each corner where it is given; nets that the ECO changes are
# estimated from their placement below.
log_cmd estimate_parasitics -placement
array set base_spef {}
foreach entry [expr {[env_var_exists_and_non_empty REVISION_B_SPEF] ? $::env(REVISION_B_SPEF) : ""}] {
  lassign [split $entry =] corner path
  set base_spef($corner) $path
  log_cmd read_spef -corner $corner $path
}
if {![array size base_spef]} {
  puts "Revision B: no extracted parasitics given, every net is estimated from its placement"
}
report_timing_state "base with revision B's constraints"

# Snapshot of the base
proc instance_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc counted {inst} {
  set type [[$inst getMaster] getType]
  return [expr {$type ni {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

log_cmd remove_fillers
set base_places [instance_places]
set base_pins [net_pins]
set base_counted 0
foreach inst [$block getInsts] {
  incr base_counted [counted $inst]
}

# Find the second pass-through register and its pin buffers
set monitor_bits {}
foreach bterm [$block getBTerms] {
  if {[regexp {^mon_out\[(\d+)\]$} [$bterm getName] -> bit]} {
    lappend monitor_bits $bit
  }
}
set monitor_bits [lsort -integer $monitor_bits]
set monitor_count [llength $monitor_bits]
if {$monitor_count == 0} {
  error "Revision B: no mon_out port"
}
set monitor_flops {}
set monitor_buffers {}
foreach bit $monitor_bits {
  set net [[$block findBTerm "mon_out\[$bit\]"] getNet]
  set buffers {}
  set flop ""
  while {$flop eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "Revision B: mon_out\[$bit\] is not driven by a register through buffers"
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      set flop $driver
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      lappend buffers $driver
      set net [[$driver findITerm A] getNet]
    } else {
      error "Revision B: mon_out\[$bit\] reaches [$driver getName] ([[$driver getMaster] getName]), neither buffer nor register"
    }
  }
  lappend monitor_flops $flop
  lappend monitor_buffers $buffers
}
puts "Revision B: $monitor_count mon_out registers, such as [[lindex $monitor_flops 0] getName]"

# Derive the north edge, the Metal2 tracks and the pin shape of the north and south edges
set die [$block getDieArea]
set core [$block getCoreArea]
set pin_layer [$tech findLayer Metal2]
set track_grid [$block findTrackGrid $pin_layer]
set tracks [lsort -integer -unique [$track_grid getGridX]]
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set pin_width 0
set pin_depth 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $pin_layer && [$box yMin] == [$die yMin]} {
        set pin_width [expr {[$box xMax] - [$box xMin]}]
        set pin_depth [expr {[$box yMax] - [$box yMin]}]
      }
    }
  }
}
if {$pin_width == 0} {
  error "Revision B: no Metal2 pin on the south edge to take the pin shape from"
}

# Keep the base group's pitch and corner clearance
set along {}
foreach bit $monitor_bits {
  set box [[lindex [[$block findBTerm "mon_out\[$bit\]"] getBPins] 0] getBBox]
  lappend along [expr {([$box yMin] + [$box yMax]) / 2}]
}
set along [lsort -integer $along]
set base_spacing [expr {double([lindex $along end] - [lindex $along 0]) / ($monitor_count - 1)}]
set pin_pitch [expr {int(ceil($base_spacing / $track_pitch)) * $track_pitch}]
set clearance [expr {[$die yMax] - [lindex $along end]}]
puts "Revision B: base mon_out spacing [microns $base_spacing] um, north pitch [microns $pin_pitch] um\
  ([expr {$pin_pitch / $track_pitch}] Metal2 tracks), corner clearance [microns $clearance] um"

# Place the pins, bit 0 westmost, the last bit the clearance from the north-east corner
set east_limit [expr {[$die xMax] - $clearance}]
set east_track [lindex $tracks [expr {[lsearch -bisect -integer $tracks $east_limit]}]]
set west_track [expr {$east_track - ($monitor_count - 1) * $pin_pitch}]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
if {$west_track < $middle} {
  error "Revision B: mon_out would reach [microns $west_track] um, west of the middle of the north edge"
}
foreach bterm [$block getBTerms] {
  if {[string match mon_out* [$bterm getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMax] >= [$die yMax] && [$box xMax] >= $west_track - $pin_pitch} {
      error "Revision B: pin [$bterm getName] lies on the north edge where mon_out goes"
    }
  }
}
set pin_y [expr {[$die yMax] - $pin_depth / 2.0}]
set pin_x {}
foreach bit $monitor_bits {
  set x [expr {$west_track + $bit * $pin_pitch}]
  lappend pin_x $x
  place_pin -pin_name "mon_out\[$bit\]" -layer Metal2 -location [list [microns $x] [microns $pin_y]] \
    -pin_size [list [microns $pin_width] [microns $pin_depth]]
}
puts "Revision B: mon_out\[0\] to mon_out\[[lindex $monitor_bits end]\] on Metal2 from x [microns $west_track] to [microns $east_track] um"

# Rows under the pins
set rows {}
foreach row [$block getRows] {
  set origin [$row getOrigin]
  if {[lindex $origin 0] <= $west_track && [[$row getBBox] xMax] >= $east_track} {
    lappend rows [lindex $origin 1]
  }
}
set rows [lsort -integer -decreasing -unique $rows]
set flop_width [[[lindex $monitor_flops 0] getMaster] getWidth]
set stack [expr {int(ceil(double($flop_width) / $pin_pitch))}]
if {[llength $rows] < $stack + 1} {
  error "Revision B: [llength $rows] rows span the mon_out pins, [expr {$stack + 1}] needed"
}

# Release the base's density blockages over these rows. They keep the strip lightly filled for
# revision B, and the legalizer would treat them as full blockages.
set strip_bottom [lindex $rows [expr {$stack}]]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage getMaxDensity] < 100 && [$box yMax] > $strip_bottom &&
      [$box xMax] > $west_track && [$box xMin] < $east_track} {
    puts "Revision B: density blockage at [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] um released"
    odb::dbBlockage_destroy $blockage
  }
}

# Move the pin buffers to the top row and the registers below them, staggered so that each
# row takes every few bits
foreach bit $monitor_bits x $pin_x flop $monitor_flops buffers $monitor_buffers {
  set depth 0
  foreach buffer $buffers {
    set width [[$buffer getMaster] getWidth]
    $buffer setLocation [expr {$x - $width / 2}] [lindex $rows $depth]
    $buffer setPlacementStatus PLACED
    incr depth
  }
  set row [lindex $rows [expr {$depth + $bit % $stack}]]
  $flop setLocation [expr {$x - $flop_width / 2}] $row
  $flop setPlacementStatus PLACED
}

# Legalize the moved and new cells with every other cell locked
proc legalize {places} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places $name]} {
      continue
    }
    set before [dict get $places $name]
    if {[lindex $before 0] eq [[$inst getMaster] getName] &&
        [lrange $before 1 3] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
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
set moved_places $base_places
foreach flop $monitor_flops buffers $monitor_buffers {
  dict unset moved_places [$flop getName]
  foreach buffer $buffers {
    dict unset moved_places [$buffer getName]
  }
}
legalize $moved_places

# Clock leaves
# A leaf is a clock net driven by a buffer or inverter of the tree with a register clock pin
# among its loads. Each leaf's path to the clock port, with the gates and inversions on it, must
# be the moved register's own.
proc clock_path {net} {
  set path {}
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $inversions {*}[lsort $path]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
      lappend path [$driver getName]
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
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Take the leaf size from the clock tree settings
set leaf_limit 8
regexp -- {-sink_clustering_size\s+(\d+)} $::env(CTS_ARGS) -> leaf_limit
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [leaf_driver $net]
  if {$driver eq ""} {
    continue
  }
  set loads 0
  set reach 0
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
        incr registers
        set name [[$iterm getInst] getName]
        if {[dict exists $base_places $name]} {
          lassign [dict get $base_places $name] master x y
          set reach [expr {max($reach, abs($x - [lindex [$driver getLocation] 0]) + abs($y - [lindex [$driver getLocation] 1]))}]
        }
      }
    }
  }
  if {$registers} {
    dict set leaves [$net getName] [list $loads $reach [centre $driver] [clock_path $net] $registers]
  }
}
puts "Revision B: [dict size $leaves] clock leaves, at most $leaf_limit loads each"

# Move each register whose leaf driver is now farther than the leaf's own reach in the base to
# the nearest leaf of the same clock path with a free load. The last register of a leaf stays on
# it, so that no leaf buffer is left driving nothing, which would take it out of the tree.
set reconnected {}
set kept {}
foreach flop $monitor_flops {
  set clock_pin [$flop findITerm CLK]
  set leaf [$clock_pin getNet]
  lassign [dict get $leaves [$leaf getName]] loads reach where wanted registers
  set here [centre $flop]
  if {[distance $here $where] <= $reach} {
    continue
  }
  if {$registers <= 1} {
    lappend kept [list [$flop getName] [$leaf getName] [microns [distance $here $where]]]
    continue
  }
  set best ""
  set best_distance 0
  dict for {name leaf_data} $leaves {
    lassign $leaf_data loads reach where path
    if {$loads >= $leaf_limit || $path ne $wanted} {
      continue
    }
    set gap [distance $here $where]
    if {$best ne "" && $gap >= $best_distance} {
      continue
    }
    set best $name
    set best_distance $gap
  }
  if {$best eq ""} {
    error "Revision B: no clock leaf with a free load for [$flop getName]"
  }
  foreach {name step} [list [$leaf getName] -1 $best 1] {
    lassign [dict get $leaves $name] loads reach where path registers
    dict set leaves $name [list [expr {$loads + $step}] $reach $where $path [expr {$registers + $step}]]
  }
  $clock_pin disconnect
  $clock_pin connect [$block findNet $best]
  lappend reconnected [list [$flop getName] [$leaf getName] $best [microns $best_distance]]
}
puts "Revision B: [llength $reconnected] registers joined another clock leaf, [llength $kept] stayed as the last\
  register of their leaf: $kept"

# Estimate the nets that changed since the base
proc changed_nets {} {
  set changed {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      set iname [$inst getName]
      if {![dict exists $::base_places $iname] ||
          [dict get $::base_places $iname] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        set moved 1
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match mon_out* [$bterm getName]]} {
        set moved 1
      }
    }
    if {$moved || ![dict exists $::base_pins $name] || [dict get $::base_pins $name] ne [lsort $pins]} {
      lappend changed $net
    }
  }
  return $changed
}
proc estimate_changed {label} {
  set changed [changed_nets]
  if {[array size ::base_spef]} {
    estimate_parasitics -placement
    suppress_message STA 1651
    suppress_message STA 1648
    suppress_message STA 1655
    foreach corner [array names ::base_spef] {
      read_spef -corner $corner $::base_spef($corner)
    }
    unsuppress_message STA 1651
    unsuppress_message STA 1648
    unsuppress_message STA 1655
    foreach net $changed {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
  } else {
    estimate_parasitics -placement
  }
  puts "Revision B, $label: [llength $changed] nets changed since the base, estimated from placement"
  report_timing_state $label
}
estimate_changed "moved"

# Hold the clock tree
# Every clock net and every cell that drives one is dont_touch while the repairs run.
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

# Remove the wires of the changed nets
# Their routes no longer fit their pins. With every net routed, repair_timing also takes the
# extracted parasitics as its source and builds buffer trees from global routes, which this
# session does not have (a segmentation fault in the resizer on run 12's database).
foreach net [changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Endpoints of the changed nets
# Only these are repaired, one at a time, so that the rest of the base keeps its cells and wires.
proc changed_endpoints {{with_ports 1}} {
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
    foreach bterm [$net getBTerms] {
      if {$with_ports && [$bterm getIoType] eq "OUTPUT"} {
        lappend endpoints [get_ports [$bterm getName]]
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
  puts "Revision B, $label: [llength $endpoints] endpoints on changed nets, worst setup\
    [format %.3f [worst_slack_of $endpoints max]] ns, hold [format %.3f [worst_slack_of $endpoints min]] ns"
}
report_endpoints "moved"

# Repair the changed nets and endpoints
set repaired_places [instance_places]
set net_repairs 0
foreach net [changed_nets] {
  if {[$net getSigType] eq "SIGNAL"} {
    rsz::repair_net_cmd [get_nets [$net getName]] 0 $::env(SLEW_MARGIN) $::env(CAP_MARGIN)
    incr net_repairs
  }
}
set setup_repairs 0
set hold_repairs 0
foreach endpoint [changed_endpoints 0] {
  if {[worst_slack_of $endpoint max] < $::env(SETUP_SLACK_MARGIN)} {
    rsz::repair_setup_pin_cmd $endpoint
    incr setup_repairs
  }
  if {[worst_slack_of $endpoint min] < $::env(HOLD_SLACK_MARGIN)} {
    rsz::repair_hold_pin $endpoint $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN) 0 0.2 10
    incr hold_repairs
  }
}
puts "Revision B: $net_repairs nets checked for slew and capacitance, $setup_repairs setup and $hold_repairs hold endpoints repaired"
legalize $repaired_places
foreach object $held {
  $object setDoNotTouch 0
}
estimate_changed "repaired"
report_endpoints "repaired"

# Keep the edited database before routing, so that the routing can be run again or studied
# without the edits
write_db $::env(RESULTS_DIR)/6_0_revision_b_placed.odb

# Start the incremental global route
# Start it after the repairs: it takes the base's saved guides as its routes, and the repairs
# would build buffer trees on them. Every net that is rerouted then has a pin taken off and put
# back, so that the global router routes it again.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
log_cmd global_route -start_incremental

# Wires to remove
# Every net with a new, moved or resized cell, another set of pins or a moved port loses its
# wires. So does every net whose saved wire the router cannot read back: a pin extension that
# follows a jog in one path reads as a diagonal segment (DRT-1010).
set decoder [odb::dbWireDecoder]
proc unreadable {wire} {
  $::decoder begin $wire
  set run {}
  set op [$::decoder next]
  while {$op != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lappend run [lrange [$::decoder getPoint] 0 1]
      if {$op == $odb::dbWireDecoder_POINT_EXT && [llength $run] >= 3} {
        lassign [lindex $run end-2] x0 y0
        lassign [lindex $run end] x1 y1
        if {$x0 != $x1 && $y0 != $y1} {
          return 1
        }
      }
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set run [lrange $run end end]
    } elseif {$op != $odb::dbWireDecoder_ITERM && $op != $odb::dbWireDecoder_BTERM &&
              $op != $odb::dbWireDecoder_RULE && $op != $odb::dbWireDecoder_RECT} {
      set run {}
    }
    set op [$::decoder next]
  }
  return 0
}
set rerouted [changed_nets]
set changed_count [llength $rerouted]
set unreadable_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  if {[lsearch -exact $rerouted $net] < 0 && [unreadable [$net getWire]]} {
    lappend rerouted $net
    incr unreadable_count
  }
}
set emptied {}
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  # Drop the guides of a leaf whose every register has moved away, since the router finds its
  # driver outside them (DRT-0222) and the net needs no route
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    lappend emptied [$net getName]
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
puts "Revision B: wires removed from $changed_count changed nets and $unreadable_count nets the router cannot read"
puts "Revision B: [llength $emptied] nets left with one pin, such as [lrange $emptied 0 2]"

# Route the changed nets
log_cmd global_route -end_incremental
source $::env(PRE_DETAIL_ROUTE_TCL)
set route_args [list -output_drc $::env(REPORTS_DIR)/revision_b_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
log_cmd detailed_route {*}$route_args

# Route what the incremental route left without wires. On run 20's base the detailed route
# ended with 0 violations, and the check below then found unrouted nets (not listed in that
# run). The nets are listed, and a global route of the nets without wires alone, as in the
# base's post-route repair, and a detailed route follow.
if {![design_is_routed -verbose]} {
  puts "Revision B: nets without wires after the detailed route, routing them again"
  log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
  log_cmd detailed_route {*}$route_args
}

# Antennas: the rounds run afterwards in a session of their own, as in the base's post-route
# repair (flow/antenna.tcl, from the Makefile). In a session that has run a global route, the
# global route after repair_antennas took about 1,900 nets for some 200 over the ratio (run 20).
check_antennas -report_file $::env(REPORTS_DIR)/revision_b_antennas.log

# Fill and supplies
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
log_cmd check_placement -verbose
if {![design_is_routed -verbose]} {
  error "Revision B: the design has unrouted nets"
}

# Changed instances
set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
  if {![counted $inst]} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $base_places $name]} {
    lappend added "added $name $master"
    continue
  }
  lassign [dict get $base_places $name] base_master x y orient
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved "moved $name $master from [microns $x] [microns $y] to\
      [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]]"
  }
  if {$base_master ne $master} {
    lappend resized "resized $name from $base_master to $master"
  }
}
set removed {}
dict for {name place} $base_places {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed "removed $name [lindex $place 0]"
  }
}
set share [expr {100.0 * ([llength $added] + [llength $moved]) / $base_counted}]
set changes [open $::env(RESULTS_DIR)/revision_b_changes.txt w]
puts $changes "# [llength $added] added, [llength $moved] moved, [llength $resized] resized, [llength $removed]\
  removed of $base_counted base instances (fill, taps and antenna diodes left out): [format %.2f $share]% added or moved"
foreach line [concat $added $moved $resized $removed] {
  puts $changes $line
}
foreach entry $reconnected {
  lassign $entry flop old new gap
  puts $changes "clock $flop from $old to $new, driver $gap um away"
}
close $changes
puts "Revision B: [llength $added] added, [llength $moved] moved, [llength $resized] resized, [llength $removed]\
  removed of $base_counted instances, [format %.2f $share]% added or moved"

# Write the database and constraints before any extraction, which drops the router's
# minimum-area patches
write_db $::env(RESULTS_DIR)/6_0_revision_b.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_revision_b.sdc
