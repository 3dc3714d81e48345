# Post-route repair, one pass: reads ECO_INPUT (.odb, .sdc) with the parasitics that
# flow/extract.tcl wrote from it, and writes ECO_OUTPUT. The Makefile runs passes until one
# finds nothing to repair (at most ECO_PASSES), each on the extracted wires of what the one
# before rerouted.

source $::env(SCRIPTS_DIR)/load.tcl
set eco_in $::env(ECO_INPUT)
set eco_out $::env(ECO_OUTPUT)
load_design $eco_in.odb $eco_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file delete -force $::env(REPORTS_DIR)/${eco_out}_drc.rpt

# Read the routed parasitics that flow/extract.tcl wrote. New and changed nets are estimated
# from their placement, so the placement estimate goes first. The fill comes out before the
# estimate: with remove_fillers after it, repair_design stopped with EST-0104 (inconsistent
# parasitics state) on every pass's input that this stage had filled, and ran with the fill
# removed first (probes on run 21's first antenna round's output). Runs 20 and 21 therefore
# timed the new nets of their second and later passes without wire.
remove_fillers
estimate_parasitics -placement
set spef $::env(RESULTS_DIR)/${eco_in}_extracted.spef
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $spef]_$corner.spef
}

proc eco_count {command} {
  if {[catch {set count [sta::$command]} message]} {
    error "ECO: $command failed: $message"
  }
  return $count
}

# Pins whose slew or capacitance lies over its limit less the repair margin (ECO_SLEW_MARGIN and
# ECO_CAP_MARGIN, in percent of the limit), as a list of {kind pin limit value}. Sign-off
# extracts the wires on its own and can read more than this stage's scaled extraction, so a pin
# inside the margin counts as a miss here: its repair is what the margin is for. The report
# sorts pins by slack, not by share of the limit, so every checked pin is read (about 11 s on
# the placed design).
proc eco_margin_pins {} {
  set margin(slew) $::env(ECO_SLEW_MARGIN)
  set margin(capacitance) $::env(ECO_CAP_MARGIN)
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_count 100000000 -digits 4
  set text [sta::redirect_string_end]
  set kind ""
  set read 0
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance)\s*$} $line -> kind]} {
      continue
    }
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\((MET|VIOLATED)\)} $line -> pin limit value]} {
      if {$kind eq ""} {
        error "ECO: check line before any check heading: $line"
      }
      incr read
      if {$value > $limit * (1.0 - $margin($kind) / 100.0)} {
        lappend pins [list $kind $pin $limit $value]
      }
    }
  }
  if {$read == 0} {
    error "ECO: no slew or capacitance check line in the report"
  }
  return $pins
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
  set ::eco_slew_near 0
  set ::eco_cap_near 0
  foreach one [eco_margin_pins] {
    lassign $one kind pin limit value
    if {$kind eq "slew"} {
      incr ::eco_slew_near
    } else {
      incr ::eco_cap_near
    }
    puts "ECO $label: within the $kind margin: $pin $value (limit $limit)"
  }
  puts "ECO $label: slew misses $::eco_slew, capacitance misses $::eco_cap;\
    over the limit less the margin: slew $::eco_slew_near, capacitance $::eco_cap_near"
}

eco_report "routed, extracted"
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3

# Keep the routed database where nothing misses. The routing stage runs no antenna rounds
# (SKIP_ANTENNA_REPAIR_POST_DRT in the configuration), so its nets over the ratio count here.
set eco_antennas [check_antennas -report_file $::env(REPORTS_DIR)/${eco_out}_antennas_in.log]
puts "ECO routed, extracted: nets over the antenna ratio $eco_antennas"

# Nets that the input's detailed route left with a marker (its DRC report) are routed again
proc eco_marker_nets {report} {
  if {![file exists $report]} {
    error "ECO: no detailed route report $report"
  }
  set names {}
  set markers 0
  set fh [open $report]
  while {[gets $fh line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      incr markers
    }
    # Sources read "net:NAME", with the database's escapes kept
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> srcs]} {
      foreach {- src} [regexp -all -inline {net:(\S+)} $srcs] {
        set net [$::block findNet $src]
        if {$net eq "NULL"} {
          set net [$::block findNet [string map {\\ {}} $src]]
        }
        if {$net eq "NULL"} {
          error "ECO: no net $src of $report in the database"
        }
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          lappend names [$net getName]
        }
      }
    }
  }
  close $fh
  set names [lsort -unique $names]
  puts "ECO: $markers markers in $report, on [llength $names] signal nets: [lrange $names 0 9]"
  return [list $markers $names]
}
lassign [eco_marker_nets $::env(ECO_INPUT_DRC)] eco_markers marker_nets

if {$eco_setup >= 0 && $eco_hold >= 0 && $eco_slew_near == 0 && $eco_cap_near == 0 && $eco_antennas == 0 &&
    $eco_markers == 0} {
  puts "ECO: nothing to repair, the routed database stands"
  foreach suffix {odb sdc} {
    file copy -force $::env(RESULTS_DIR)/$eco_in.$suffix $::env(RESULTS_DIR)/$eco_out.$suffix
  }
  file copy -force $::env(ECO_INPUT_DRC) $::env(REPORTS_DIR)/${eco_out}_drc.rpt
  exit
}

# Record masters, places and pins before a change
proc eco_snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set pins [dict create]
  foreach net [$::block getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  return [list $cells $pins]
}

# Detailed routing arguments of the routing stage
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# Legalize the new and resized cells alone, remove the wires of every net whose pins changed
# or whose cells changed or moved (and of the nets named in extra), global-route those nets
# alone and route them in detail. Unchanged cells stay LOCKED while the placer runs.
proc eco_reroute {label snapshot {extra {}}} {
  lassign $snapshot routed_cells routed_pins
  set locked {}
  foreach inst [$::block getInsts] {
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
  foreach inst [$::block getInsts] {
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
    if {[$::block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  puts "ECO $label: $added cells added, $resized resized, $moved moved, $removed removed"

  set rerouted 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    set changed [expr {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne $pins ||
                       $name in $extra}]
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
  puts "ECO $label: wires of $rerouted nets removed"
  if {$rerouted == 0 && $added == 0} {
    return
  }

  # The global route takes only nets without wires, with the global routing stage's layers
  # and reserves. The routed nets' wires fill the gcells around the new cells, so it can end
  # over capacity (GRT-0116 on run 16's database): the detailed router resolves that on its
  # tracks. No incremental global route: on run 16's routed database it stopped with
  # GRT-0703, since the routed nets hold no global route that meets their pins.
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_${::eco_out}_$label.rpt
  log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/${::eco_out}_drc.rpt -verbose 1 {*}$::route_args
}

# Repair on the extracted parasitics
set before [eco_snapshot]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
eco_report "repaired, before mending"
report_check_types -max_slew -max_capacitance -violators -digits 3

# Mend the slew and capacitance misses that repair_design leaves. It plans its repeaters on
# the wire estimate, and the long routed nets carry far more than that: on run 20's routed
# database the net into A_ADDR[6] of u_buffer_2_0 and u_buffer_3_0 had 0.382 pF and 0.347 ns
# of wire delay over 620 um from a buf_8 (0.932 ns of slew at the pins against 0.595 ns), and
# a writer register's output net 0.346 pF over 750 um (estimate: about 0.15 pF), so that the
# repair saw no miss to split. A driver over its limit less the margin gets a buf_8 that takes
# its loads; loads over the slew limit less the margin get a buf_8 at their centre. Antenna diodes are left out: their
# net's other loads show the same miss.
# Where the driver's loads spread farther than ECO_MEND_SPLIT um, the wire is most of the
# load, and a buffer beside the driver drives the same wire: on run 21, wire54608/X read
# 321.7 fF against 300 fF into a net of about 1,000 um, and each pass from the third on put
# another buffer beside the last (passes 3 to 5). The buffer then stands half way to the far
# loads' centre, off the macros, and takes the far loads alone; a probe on run 21's database
# with a buf_8 so placed on that net removed the miss at sign-off's extraction with slack
# unchanged.
# The pins over their limit less the repair margin (eco_margin_pins)
proc eco_violators {} {
  return [lsort -unique [lmap one [eco_margin_pins] { lindex $one 1 }]]
}
# A pin by its exact name: names hold brackets, which get_pins reads as a pattern
proc eco_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "ECO: no timing pin $name"
  }
  return $pin
}
# The database's pin for a timing pin name (the database escapes the brackets)
proc eco_iterm {name} {
  set iterm [sta::sta_to_db_pin [eco_pin $name]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "ECO: no pin $name in the database"
  }
  return $iterm
}
# The centre of a pin's shapes, in database units
proc eco_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
# A buf_8 at x, y (database units) that takes the given loads from their net. insert_buffer
# stopped with a segmentation fault on a routed net of run 20's database, so the buffer is
# made in the database; the timer follows the database's changes.
proc eco_insert_buffer {loads x y} {
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set old [[lindex $loads 0] getNet]
  incr ::eco_mend_count
  set name "mend_${::eco_out}_$::eco_mend_count"
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient R0
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set new [odb::dbNet_create $::block ${name}_net]
  $new setSigType SIGNAL
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new
  }
  [$inst findITerm A] connect $old
  [$inst findITerm X] connect $new
  puts "ECO mend: $name at [expr {$x / $::dbu}] [expr {$y / $::dbu}] um drives [llength $loads] loads of [$old getName]"
}
set eco_mend_count 0
# Macros with their halo, in database units, where no mending buffer stands
proc eco_macro_boxes {} {
  set halo [expr {[lindex $::env(MACRO_PLACE_HALO) 0] * $::dbu}]
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  return $boxes
}
proc eco_in_macro {x y} {
  foreach box $::eco_macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
# For a driver at x, y: the loads farther than half the farthest one, and a place for their
# buffer half way to their centre (the nearest point off the macros along that line), or no
# loads where none lies farther than ECO_MEND_SPLIT um
proc eco_split {x y sinks} {
  set split [expr {$::env(ECO_MEND_SPLIT) * $::dbu}]
  set reach 0.0
  foreach one $sinks {
    lassign [eco_xy $one] sx sy
    set reach [expr {max($reach, abs($sx - $x) + abs($sy - $y))}]
  }
  if {$reach <= $split} {
    return {{} 0 0}
  }
  set far {}
  set fx 0.0
  set fy 0.0
  foreach one $sinks {
    lassign [eco_xy $one] sx sy
    if {abs($sx - $x) + abs($sy - $y) > $reach / 2} {
      lappend far $one
      set fx [expr {$fx + $sx}]
      set fy [expr {$fy + $sy}]
    }
  }
  set fx [expr {$fx / [llength $far]}]
  set fy [expr {$fy / [llength $far]}]
  foreach share {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75 0.2 0.8 0.15 0.85 0.1 0.9} {
    set bx [expr {$x + $share * ($fx - $x)}]
    set by [expr {$y + $share * ($fy - $y)}]
    if {![eco_in_macro $bx $by]} {
      return [list $far $bx $by]
    }
  }
  # The line runs over a macro from end to end, as from an SRAM's data pin: the buffer then
  # stands beside the driver
  puts "ECO mend: no place off the macros between [expr {$x / $::dbu}] [expr {$y / $::dbu}] um and its far loads"
  return {{} 0 0}
}
proc eco_mend {} {
  set drivers 0
  set loads 0
  set violators [eco_violators]
  # Drivers first: a buffer beside the driver takes every load
  foreach name $violators {
    set iterm [eco_iterm $name]
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$iterm getNet]
    set sinks {}
    foreach one [$net getITerms] {
      if {[$one getIoType] eq "INPUT"} {
        lappend sinks $one
      }
    }
    if {[llength $sinks] == 0 || [llength [$net getBTerms]]} {
      puts "ECO mend: driver $name left as it is ([llength $sinks] loads, [llength [$net getBTerms]] ports)"
      continue
    }
    lassign [eco_xy $iterm] x y
    lassign [eco_split $x $y $sinks] far bx by
    if {[llength $far]} {
      puts "ECO mend: driver $name spreads its loads farther than $::env(ECO_MEND_SPLIT) um"
      eco_insert_buffer $far $bx $by
    } else {
      eco_insert_buffer $sinks $x $y
    }
    incr drivers
  }
  # Then loads over the slew limit less the margin, grouped by net, with a buffer at their centre
  array set by_net {}
  foreach name [eco_violators] {
    set iterm [eco_iterm $name]
    if {[$iterm getIoType] ne "INPUT" || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    lappend by_net([[$iterm getNet] getName]) $iterm
  }
  foreach net_name [array names by_net] {
    set sx 0.0
    set sy 0.0
    foreach iterm $by_net($net_name) {
      lassign [eco_xy $iterm] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set n [llength $by_net($net_name)]
    eco_insert_buffer $by_net($net_name) [expr {$sx / $n}] [expr {$sy / $n}]
    incr loads
  }
  puts "ECO mend: $drivers buffers beside drivers, $loads buffers at loads"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set eco_macros [eco_macro_boxes]
eco_mend
eco_report "repaired, before legalization"
report_check_types -max_slew -max_capacitance -violators -digits 3
eco_reroute repair $before $marker_nets

# Antenna rounds run in a session of their own after the repair passes (flow/antenna.tcl): in
# this session, after the repair's global route, a global route after repair_antennas took
# 1,882 nets for 208 over the ratio (run 20).
set eco_antennas [check_antennas -report_file $::env(REPORTS_DIR)/${eco_out}_antennas.log]
puts "ECO: nets over the antenna ratio: $eco_antennas"

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

# The next pass reads this pass's markers: the last detailed route's report, or the input's
if {![file exists $::env(REPORTS_DIR)/${eco_out}_drc.rpt]} {
  file copy $::env(ECO_INPUT_DRC) $::env(REPORTS_DIR)/${eco_out}_drc.rpt
}

# Write before any extraction
write_db $::env(RESULTS_DIR)/$eco_out.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$eco_out.sdc
