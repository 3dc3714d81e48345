# Estimated against extracted wires

# Usage, on a routed database that still holds its global route's guides
#   GAP_ODB=<routed odb> GAP_DIR=<output folder> openroad -threads 2 -no_splash -exit flow/estimate_gap.tcl
# GAP_SPEF names the unscaled extraction, read if the file exists and written there otherwise.
# GAP_PATHS is the number of worst setup paths whose nets are measured (300). GAP_ESTIMATE is
# global_routing or placement. GAP_BLOCK_MASTERS names the masters of the SRAM block (by default
# the macro master with the most instances). GAP_CROWD_BOX is the crowded area beside the writer
# in um (x0 y0 x1 y1, run 12's 400 950 500 1030). GAP_SDC replaces the functional constraints.

# Settings
set odb_file $::env(GAP_ODB)
set out_dir $::env(GAP_DIR)
file mkdir $out_dir
set flow_dir [file dirname [file normalize [info script]]]
set main_dir [file dirname $flow_dir]
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set rules_file [setting RCX_RULES $::env(PLATFORM_DIR)/rcx_patterns.rules]
set spef_file [setting GAP_SPEF $out_dir/[file rootname [file tail $odb_file]]_extracted.spef]
set path_count [setting GAP_PATHS 300]
set estimate_mode [setting GAP_ESTIMATE global_routing]
set crowd_box [setting GAP_CROWD_BOX {400 950 500 1030}]
set sdc_file [setting GAP_SDC $main_dir/constraints/coconut_btr_func.sdc]
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
array set cap_scale {slow 1.12 fast 0.88}
set started [clock seconds]

# Helpers
proc is_number {value} {
  return [string is double -strict $value]
}
proc value_of {table key {default ""}} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return $default
}
proc progress {text} {
  puts "GAP [format %5d [expr {[clock seconds] - $::started}]]s: $text"
}

# Database
progress "reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Corners and libraries
set macro_masters [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_masters [[$inst getMaster] getName] $inst
  }
}
define_corners slow fast
read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master [dict keys $macro_masters] {
  read_liberty -corner slow $sram_lib_dir/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_lib_dir/${master}_fast_1p32V_m55C.lib
}

# Flow's wire RC
source $flow_dir/layer_rc.tcl

# Platform's values per layer, for the routed layers
set layer_cap [dict create]
set layer_res [dict create]
set via_res [dict create]
set rc_channel [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_channel] \n] {
  if {[regexp {set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
    dict set layer_res $layer [expr {$r * 1000.0}]
    dict set layer_cap $layer [expr {$c * 1000.0 * $cap_scale(slow)}]
  } elseif {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via r]} {
    dict set via_res $via [expr {$r * 1000.0}]
  }
}
close $rc_channel

# SRAM block
if {[info exists ::env(GAP_BLOCK_MASTERS)]} {
  set block_masters $::env(GAP_BLOCK_MASTERS)
} else {
  set block_masters {}
  set most 0
  dict for {master insts} $macro_masters {
    if {[llength $insts] > $most} {
      set most [llength $insts]
      set block_masters [list $master]
    }
  }
}
set block_box {}
foreach master $block_masters {
  foreach inst [dict get $macro_masters $master] {
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$block_box eq {}} {
      set block_box $edges
    } else {
      set block_box [list [expr {min([lindex $block_box 0], [lindex $edges 0])}] \
        [expr {min([lindex $block_box 1], [lindex $edges 1])}] \
        [expr {max([lindex $block_box 2], [lindex $edges 2])}] \
        [expr {max([lindex $block_box 3], [lindex $edges 3])}]]
    }
  }
}
if {$block_box eq {}} {
  set block_box {0 0 0 0}
  progress "no macros, so no SRAM block"
} else {
  progress "SRAM block of [llength [concat {*}[lmap m $block_masters {dict get $macro_masters $m}]]] $block_masters:\
    [lmap v $block_box {format %.2f [expr {$v / $dbu}]}] um"
}
set crowd_box [lmap v $crowd_box {expr {round($v * $dbu)}}]

# Wire cap in fF and resistance in ohm of each net of a SPEF file
proc spef_totals {file_name} {
  set names [dict create]
  set totals [dict create]
  set net ""
  set section ""
  set c_unit 1.0
  set r_unit 1.0
  set channel [open $file_name]
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] ne "*"} {
      if {$section eq "res" && [llength $line] == 4} {
        dict set totals $net [list [lindex [dict get $totals $net] 0] \
          [expr {[lindex [dict get $totals $net] 1] + [lindex $line 3] * $r_unit}]]
      }
      continue
    }
    set word [lindex [split $line] 0]
    if {$section eq "map" && [regexp {^\*\d+$} $word]} {
      dict set names $word [string map {\\ {}} [lindex [split $line] 1]]
      continue
    }
    switch -- $word {
      *C_UNIT {
        set c_unit [expr {[lindex $line 1] * ([lindex $line 2] eq "PF" ? 1000.0 : 1.0)}]
      }
      *R_UNIT {
        set r_unit [expr {[lindex $line 1] * ([lindex $line 2] eq "KOHM" ? 1000.0 : 1.0)}]
      }
      *NAME_MAP {
        set section map
      }
      *D_NET {
        set key [lindex [split $line] 1]
        set net [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
        dict set totals $net [list [expr {[lindex [split $line] 2] * $c_unit}] 0.0]
        set section net
      }
      *RES {
        set section res
      }
      *END {
        set section ""
      }
      *CONN - *CAP - *PORTS {
        set section [string tolower [string range $word 1 end]]
      }
    }
  }
  close $channel
  return $totals
}

# Stage figures of every net
# Each net gets its latest wire delay from driver to load, the delay from the driver's input to
# the latest load, the worst load slew (all in ps) and the driver's setup slack. The input is the
# one on the driver's latest path, at its latest edge no later than the driver, since a flop's
# clock pin also carries the clock's other edge, which launches nothing.
proc latest_arrival {pin {bound 1e6}} {
  set latest ""
  if {$pin eq "NULL"} {
    return ""
  }
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {[is_number $value] && abs($value) < 1e6 && $value <= $bound &&
        ($latest eq "" || $value > $latest)} {
      set latest $value
    }
  }
  return $latest
}
proc stage_figures {} {
  set figures [dict create]
  foreach net [get_nets *] {
    set drivers {}
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[$pin vertices] eq {}} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        lappend drivers $pin
      } else {
        lappend loads $pin
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {$port eq "NULL"} {
        continue
      }
      set pin [sta::find_pin [get_full_name $port]]
      if {$pin eq "NULL"} {
        continue
      }
      if {[get_property $port direction] eq "input"} {
        lappend drivers $pin
      } else {
        lappend loads $pin
      }
    }
    if {[llength $drivers] != 1 || $loads eq {}} {
      continue
    }
    set driver [lindex $drivers 0]
    set driver_arrival [latest_arrival $driver]
    if {$driver_arrival eq ""} {
      continue
    }
    set input_arrival $driver_arrival
    if {[get_property $driver direction] eq "output"} {
      set input_arrival ""
      set latest [sta::vertex_worst_arrival_path [lindex [$driver vertices] 0] max]
      if {$latest ne "NULL" && $latest ne ""} {
        set input_arrival [latest_arrival [lindex [$latest pins] 1] $driver_arrival]
      }
    }
    set wire 0.0
    set stage ""
    set slew 0.0
    foreach load $loads {
      set arrival [latest_arrival $load]
      if {$arrival eq ""} {
        continue
      }
      set wire [expr {max($wire, $arrival - $driver_arrival)}]
      if {$input_arrival ne ""} {
        set stage [expr {$stage eq "" ? $arrival - $input_arrival : max($stage, $arrival - $input_arrival)}]
      }
      set value [get_property $load slew_max]
      if {[is_number $value]} {
        set slew [expr {max($slew, $value)}]
      }
    }
    set slack [get_property $driver slack_max]
    if {![is_number $slack] || abs($slack) > 1e6} {
      set slack ""
    }
    dict set figures [get_full_name $net] [list [expr {$wire * 1000}] \
      [expr {$stage eq "" ? "" : $stage * 1000}] [expr {$slew * 1000}] $slack]
  }
  return $figures
}

# Nets on the worst setup paths at the slow corner, with each net's worst slack of those paths
proc path_nets {count} {
  set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack -corner slow]
  set ends [lsort -real -index 0 [lmap end $ends {list [$end slack] $end}]]
  set nets [dict create]
  foreach item [lrange $ends 0 [expr {$count - 1}]] {
    lassign $item slack end
    foreach pin [[$end path] pins] {
      set net [$pin net]
      if {$net eq "NULL" || $net eq ""} {
        continue
      }
      set name [get_full_name $net]
      if {![dict exists $nets $name]} {
        dict set nets $name [expr {$slack * 1e9}]
      }
    }
  }
  return $nets
}

# Headline figures of a timing picture
proc timing_summary {label} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  progress "$label: worst setup slack [format %.3f $worst] ns, TNS [format %.3f $tns] ns,\
    slew misses $slews, capacitance misses $caps"
  return [list $worst $tns $slews $caps]
}

# Nets by name
# The database escapes brackets in net names and the timer does not. Every table here is keyed by
# the plain name.
set db_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set db_nets [string map {\\ {}} [$net getName]] $net
  }
}

# Nets at SRAM pins
set sram_pins [dict create]
foreach master [dict keys $macro_masters] {
  foreach inst [dict get $macro_masters $master] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict incr sram_pins [string map {\\ {}} [$net getName]]
    }
  }
}

# Slew and capacitance misses by place
proc violators {label} {
  set report $::out_dir/${label}_violators.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set counts [dict create]
  set nets [dict create]
  set check ""
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} {
      set check $kind
      continue
    }
    if {[lindex $line end] ne "(VIOLATED)"} {
      continue
    }
    set pin [sta::find_pin [lindex $line 0]]
    set place other
    if {$pin ne "NULL"} {
      set net [$pin net]
      if {$net ne "NULL"} {
        dict set nets [get_full_name $net] $check
      }
      set inst [$pin instance]
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst ne "NULL" && [[$db_inst getMaster] isBlock]} {
        set place "SRAM pin"
      } elseif {$net ne "NULL" && [dict exists $::sram_pins [get_full_name $net]]} {
        set place "SRAM net"
      } elseif {$db_inst ne "NULL"} {
        set box [$db_inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lassign $::block_box bx0 by0 bx1 by1
        lassign $::crowd_box cx0 cy0 cx1 cy1
        if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
          set place "SRAM block"
        } elseif {$x >= $cx0 && $x <= $cx1 && $y >= $cy0 && $y <= $cy1} {
          set place "writer"
        }
      }
    }
    dict incr counts "$check,$place"
  }
  close $channel
  foreach check {slew capacitance} {
    set parts [lmap place {"SRAM pin" "SRAM net" "SRAM block" writer other} {
      format "%s %d" $place [value_of $counts "$check,$place" 0]
    }]
    progress "$label $check misses: [join $parts {, }]"
  }
  return $nets
}

# Estimated parasitics
progress "estimating parasitics from the $estimate_mode"
estimate_parasitics -$estimate_mode -spef_file $out_dir/estimate.spef
if {$estimate_mode eq "global_routing" && ![grt::have_routes]} {
  error "GAP: $odb_file holds no global route to estimate from"
}

# Constraints
# Read them once the wires have parasitics, since their port budgets count from the mean clock
# arrival of the tree. Both pictures then share the same budgets.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
progress "reading $sdc_file"
read_sdc $sdc_file
estimate_parasitics -$estimate_mode -spef_file $out_dir/estimate.spef

# Estimated timing
set estimate_summary [timing_summary "estimate"]
violators estimate
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
set estimate_paths [path_nets $path_count]
progress "[dict size $estimate_paths] nets on the $path_count worst paths of the estimate"
set estimate_stages [stage_figures]
progress "stage figures of [dict size $estimate_stages] nets"
set estimate_rc [spef_totals $out_dir/estimate_slow.spef]

# Extracted parasitics
if {[file exists $spef_file]} {
  progress "reading the extraction $spef_file"
} else {
  progress "extracting with $rules_file"
  extract_parasitics -ext_model_file $rules_file
  write_spef $spef_file
  progress "wrote $spef_file"
}
foreach corner {slow fast} {
  set scaled $out_dir/extracted_$corner.spef
  exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $cap_scale($corner) PF/" $spef_file > $scaled
  if {[catch {exec grep -c "^\\*C_UNIT $cap_scale($corner) PF\$" $scaled}]} {
    error "GAP: no capacitance unit line to scale in $spef_file"
  }
  read_spef -corner $corner $scaled
}

# Extracted timing
set extract_summary [timing_summary "extracted"]
set extract_violators [violators extracted]
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
set extract_paths [path_nets $path_count]
progress "[dict size $extract_paths] nets on the $path_count worst paths of the extraction"
set extract_stages [stage_figures]
set extract_rc [spef_totals $out_dir/extracted_slow.spef]

# Nets to measure
set chosen [dict create]
foreach name [concat [dict keys $estimate_paths] [dict keys $extract_paths]] {
  dict set chosen $name {}
}
foreach name [concat [dict keys $sram_pins] [dict keys $extract_violators]] {
  dict set chosen $name {}
}
progress "[dict size $chosen] nets to measure, [dict size $sram_pins] of them at SRAM pins"

# Global route's length per net
set grt_length [dict create]
set grt_layers [dict create]
set names [lsort [dict keys $chosen]]
suppress_message GRT 237
suppress_message GRT 241
report_wire_length -net $names -global_route -verbose -file $out_dir/grt_length.csv
set channel [open $out_dir/grt_length.csv]
gets $channel header
set header [regexp -all -inline {\S+} $header]
while {[gets $channel line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] ne "grt:"} {
    continue
  }
  set name [string map {\\ {}} [lindex $fields 1]]
  dict set grt_length $name [lindex $fields 2]
  set layers {}
  foreach column $header value $fields {
    if {[regexp {^(\S+)_wl$} $column -> layer] && $layer ne "total" && [is_number $value] && $value > 0} {
      lappend layers $layer $value
    }
  }
  dict set grt_layers $name $layers
}
close $channel

# Routed wires, pins and places
# Length of a wire's centre line inside a box, in database units
proc inside_length {x0 y0 x1 y1 box} {
  lassign $box bx0 by0 bx1 by1
  if {$x1 - $x0 >= $y1 - $y0} {
    set y [expr {($y0 + $y1) / 2}]
    if {$y < $by0 || $y > $by1} {
      return 0
    }
    return [expr {max(0, min($x1, $bx1) - max($x0, $bx0))}]
  }
  set x [expr {($x0 + $x1) / 2}]
  if {$x < $bx0 || $x > $bx1} {
    return 0
  }
  return [expr {max(0, min($y1, $by1) - max($y0, $by0))}]
}

progress "measuring routed wires"
set rows {}
set wire_path [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach name $names {
  if {![dict exists $db_nets $name]} {
    continue
  }
  set net [dict get $db_nets $name]

  # Pins' half-perimeter
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  set hpwl [expr {$xs eq {} ? 0 : ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]

  # Walk the routed wire
  set routed [dict create]
  set vias [dict create]
  set in_block 0
  set in_crowd 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire_path begin $wire
    while {[$wire_path getNextPath $path]} {
      while {[$wire_path getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set cut [[[$via getBottomLayer] getUpperLayer] getName]
          dict incr vias $cut
          continue
        }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        set length [expr {max($x1 - $x0, $y1 - $y0) - min($x1 - $x0, $y1 - $y0)}]
        dict incr routed [[$shape getTechLayer] getName] $length
        incr in_block [inside_length $x0 $y0 $x1 $y1 $block_box]
        incr in_crowd [inside_length $x0 $y0 $x1 $y1 $crowd_box]
      }
    }
  }
  set routed_total [expr {[tcl::mathop::+ 0 {*}[dict values $routed]] / $dbu}]

  # Platform's RC on the routed wires
  set model_cap 0.0
  set model_res 0.0
  dict for {layer length} $routed {
    if {[dict exists $layer_cap $layer]} {
      set model_cap [expr {$model_cap + [dict get $layer_cap $layer] * $length / $dbu}]
      set model_res [expr {$model_res + [dict get $layer_res $layer] * $length / $dbu}]
    }
  }
  dict for {cut count} $vias {
    if {[dict exists $via_res $cut]} {
      set model_res [expr {$model_res + [dict get $via_res $cut] * $count}]
    }
  }

  # Where the wire runs
  set block_um [expr {$in_block / $dbu}]
  set crowd_um [expr {$in_crowd / $dbu}]
  if {$crowd_um > 0} {
    set place crowd
  } elseif {$routed_total > 0 && $block_um >= 0.5 * $routed_total} {
    set place block
  } elseif {$block_um > 0} {
    set place crosses
  } else {
    set place outside
  }

  set grt [value_of $grt_length $name]
  set est [value_of $estimate_rc $name {"" ""}]
  set ext [value_of $extract_rc $name {"" ""}]
  set est_stage [value_of $estimate_stages $name {"" "" "" ""}]
  set ext_stage [value_of $extract_stages $name {"" "" "" ""}]
  lappend rows [dict create net $name type [string tolower [$net getSigType]] \
    pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] \
    estimate_path [value_of $estimate_paths $name] \
    extract_path [value_of $extract_paths $name] \
    sram_pins [value_of $sram_pins $name 0] \
    extracted_miss [value_of $extract_violators $name] \
    est_slack [lindex $est_stage 3] ext_slack [lindex $ext_stage 3] \
    est_cap [lindex $est 0] model_cap $model_cap ext_cap [lindex $ext 0] \
    est_res [lindex $est 1] model_res $model_res ext_res [lindex $ext 1] \
    est_wire [lindex $est_stage 0] ext_wire [lindex $ext_stage 0] \
    est_stage [lindex $est_stage 1] ext_stage [lindex $ext_stage 1] \
    est_slew [lindex $est_stage 2] ext_slew [lindex $ext_stage 2] \
    hpwl $hpwl grt $grt routed $routed_total vias [tcl::mathop::+ 0 {*}[dict values $vias]] \
    routed_layers [join [lmap {layer length} [lsort -stride 2 -index 0 $routed] {format %s=%.1f $layer [expr {$length / $dbu}]}] ,] \
    grt_layers [join [lmap {layer length} [value_of $grt_layers $name {}] {format %s=%.1f $layer $length}] ,] \
    block_um $block_um crowd_um $crowd_um place $place]
}

# Table
set columns {net type pins estimate_path extract_path sram_pins extracted_miss est_slack ext_slack est_cap model_cap
  ext_cap est_res model_res ext_res est_wire ext_wire est_stage ext_stage est_slew ext_slew hpwl grt
  routed vias routed_layers grt_layers block_um crowd_um place}
set table_file $out_dir/estimate_gap.tsv
set channel [open $table_file w]
puts $channel [join $columns \t]
foreach row $rows {
  puts $channel [join [lmap column $columns {
    set value [dict get $row $column]
    expr {[is_number $value] && ![string is integer -strict $value] ? [format %.4g $value] : $value}
  }] \t]
}
close $channel
progress "wrote $table_file ([llength $rows] nets)"

# Summary
proc quantiles {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count == 0} {
    return "none"
  }
  set picks {}
  foreach {label q} {p10 0.1 median 0.5 p90 0.9 p99 0.99} {
    lappend picks "$label [format %.2f [lindex $values [expr {min($count - 1, int($q * $count))}]]]"
  }
  return "[join $picks ", "], max [format %.2f [lindex $values end]] ($count nets)"
}
proc ratio_values {rows top bottom {filter {}}} {
  set values {}
  foreach row $rows {
    if {$filter ne {} && ![apply $filter $row]} {
      continue
    }
    set a [dict get $row $top]
    set b [dict get $row $bottom]
    if {[is_number $a] && [is_number $b] && $b > 0} {
      lappend values [expr {$a / $b}]
    }
  }
  return $values
}
proc column_sum {rows column {filter {}}} {
  set sum 0.0
  foreach row $rows {
    if {$filter ne {} && ![apply $filter $row]} {
      continue
    }
    set value [dict get $row $column]
    if {[is_number $value]} {
      set sum [expr {$sum + $value}]
    }
  }
  return $sum
}
proc both_caps {row} {
  return [expr {[is_number [dict get $row est_cap]] && [is_number [dict get $row ext_cap]]}]
}
set measured {{row} {both_caps $row}}
set on_paths {{row} {expr {[dict get $row estimate_path] ne "" && [both_caps $row]}}}
set at_sram {{row} {expr {[dict get $row sram_pins] > 0 && [both_caps $row]}}}

puts ""
puts "Estimate gap of [file tail $odb_file], slow corner ($estimate_mode estimate against extraction with [file tail $rules_file], capacitance x $cap_scale(slow))"
puts [format "  %-34s %10s %10s" "" estimated extracted]
foreach label {"worst setup slack (ns)" "TNS (ns)" "slew misses" "capacitance misses"} index {0 1 2 3} {
  puts [format "  %-34s %10.4g %10.4g" $label [lindex $estimate_summary $index] [lindex $extract_summary $index]]
}
foreach {label filter} [list "nets on the estimate's worst paths" $on_paths "nets at SRAM pins" $at_sram "all measured nets" $measured] {
  set est_cap [column_sum $rows est_cap $filter]
  set model_cap [column_sum $rows model_cap $filter]
  set ext_cap [column_sum $rows ext_cap $filter]
  set est_res [column_sum $rows est_res $filter]
  set model_res [column_sum $rows model_res $filter]
  set ext_res [column_sum $rows ext_res $filter]
  set grt [column_sum $rows grt $filter]
  set routed [column_sum $rows routed $filter]
  set hpwl [column_sum $rows hpwl $filter]
  puts "$label ([llength [ratio_values $rows ext_cap est_cap $filter]] nets):"
  puts [format "  wire cap fF: estimated %.0f, platform RC on routed wires %.0f, extracted %.0f (extracted/estimated %.2f)" \
    $est_cap $model_cap $ext_cap [expr {$est_cap > 0 ? $ext_cap / $est_cap : 0}]]
  puts [format "  wire res ohm: estimated %.0f, platform RC on routed wires %.0f, extracted %.0f (extracted/estimated %.2f)" \
    $est_res $model_res $ext_res [expr {$est_res > 0 ? $ext_res / $est_res : 0}]]
  puts [format "  length um: half-perimeter %.0f, global route %.0f, routed %.0f" $hpwl $grt $routed]
  puts [format "  cap per um fF: estimated per global-route um %.3f, extracted per routed um %.3f" \
    [expr {$grt > 0 ? $est_cap / $grt : 0}] [expr {$routed > 0 ? $ext_cap / $routed : 0}]]
  puts "  cap extracted/estimated: [quantiles [ratio_values $rows ext_cap est_cap $filter]]"
  puts "  cap extracted/platform RC on routed: [quantiles [ratio_values $rows ext_cap model_cap $filter]]"
  puts "  res extracted/estimated: [quantiles [ratio_values $rows ext_res est_res $filter]]"
  puts "  routed/half-perimeter: [quantiles [ratio_values $rows routed hpwl $filter]]"
  puts "  routed/global route: [quantiles [ratio_values $rows routed grt $filter]]"
  puts "  global route/half-perimeter: [quantiles [ratio_values $rows grt hpwl $filter]]"
  puts "  stage delay extracted/estimated: [quantiles [ratio_values $rows ext_stage est_stage $filter]]"
}

# Layer use of the measured nets
set routed_by_layer [dict create]
set grt_by_layer [dict create]
foreach row $rows {
  foreach item [split [dict get $row routed_layers] ,] {
    if {[regexp {^(\S+)=(\S+)$} $item -> layer length]} {
      dict set routed_by_layer $layer [expr {[value_of $routed_by_layer $layer 0] + $length}]
    }
  }
  foreach item [split [dict get $row grt_layers] ,] {
    if {[regexp {^(\S+)=(\S+)$} $item -> layer length]} {
      dict set grt_by_layer $layer [expr {[value_of $grt_by_layer $layer 0] + $length}]
    }
  }
}
set routed_sum [tcl::mathop::+ 0 {*}[dict values $routed_by_layer]]
set grt_sum [tcl::mathop::+ 0 {*}[dict values $grt_by_layer]]
puts "Layer use of the measured nets (um and share, global route then routed):"
foreach layer [lsort [lsort -unique [concat [dict keys $routed_by_layer] [dict keys $grt_by_layer]]]] {
  set g [value_of $grt_by_layer $layer 0]
  set r [value_of $routed_by_layer $layer 0]
  puts [format "  %-8s %10.0f %5.1f%% %10.0f %5.1f%%" $layer $g [expr {$grt_sum > 0 ? 100.0 * $g / $grt_sum : 0}] \
    $r [expr {$routed_sum > 0 ? 100.0 * $r / $routed_sum : 0}]]
}

# Extracted RC per um by layer
# Take the nets of 50 um or more with four fifths of their routed length on one layer, so that
# pin stubs and vias weigh little.
set per_layer [dict create]
foreach row $rows {
  set routed [dict get $row routed]
  if {$routed < 50 || ![is_number [dict get $row ext_cap]]} {
    continue
  }
  foreach item [split [dict get $row routed_layers] ,] {
    if {[regexp {^(\S+)=(\S+)$} $item -> layer length] && $length >= 0.8 * $routed} {
      dict lappend per_layer $layer [list [expr {[dict get $row ext_cap] / $routed}] [expr {[dict get $row ext_res] / $routed}]]
    }
  }
}
puts "Extracted RC per routed um, nets on one layer (median; platform value, cap x $cap_scale(slow)):"
foreach layer [lsort [dict keys $per_layer]] {
  set items [dict get $per_layer $layer]
  set caps [lsort -real [lmap item $items {lindex $item 0}]]
  set ress [lsort -real [lmap item $items {lindex $item 1}]]
  set middle [expr {[llength $items] / 2}]
  puts [format "  %-8s %5d nets: %.3f fF/um (platform %.3f), %.2f ohm/um (platform %.2f)" $layer [llength $items] \
    [lindex $caps $middle] [value_of $layer_cap $layer 0] \
    [lindex $ress $middle] [value_of $layer_res $layer 0]]
}

# Fit of extracted RC to routed length per layer
# Least squares over the measured nets: capacitance against length per layer and pin count,
# resistance against length per layer and via count. It separates the vias and pin stubs of
# short nets from the layers' own RC, which the medians above cannot.
proc least_squares {samples} {
  set size [llength [lindex $samples 0 0]]
  for {set i 0} {$i < $size} {incr i} {
    set row [lrepeat [expr {$size + 1}] 0.0]
    set matrix($i) $row
  }
  foreach sample $samples {
    lassign $sample x y
    for {set i 0} {$i < $size} {incr i} {
      for {set j 0} {$j < $size} {incr j} {
        lset matrix($i) $j [expr {[lindex $matrix($i) $j] + [lindex $x $i] * [lindex $x $j]}]
      }
      lset matrix($i) $size [expr {[lindex $matrix($i) $size] + [lindex $x $i] * $y}]
    }
  }
  for {set i 0} {$i < $size} {incr i} {
    set pivot [lindex $matrix($i) $i]
    if {abs($pivot) < 1e-12} {
      return {}
    }
    for {set k 0} {$k < $size} {incr k} {
      if {$k == $i} {
        continue
      }
      set factor [expr {[lindex $matrix($k) $i] / $pivot}]
      for {set j $i} {$j <= $size} {incr j} {
        lset matrix($k) $j [expr {[lindex $matrix($k) $j] - $factor * [lindex $matrix($i) $j]}]
      }
    }
  }
  set solution {}
  for {set i 0} {$i < $size} {incr i} {
    lappend solution [expr {[lindex $matrix($i) $size] / [lindex $matrix($i) $i]}]
  }
  return $solution
}
set fit_rows {}
set fit_layers {}
foreach row $rows {
  if {![is_number [dict get $row ext_cap]] || ![is_number [dict get $row ext_res]] ||
      [dict get $row type] ne "signal"} {
    continue
  }
  set lengths [dict create]
  foreach item [split [dict get $row routed_layers] ,] {
    if {[regexp {^(\S+)=(\S+)$} $item -> layer length]} {
      dict set lengths $layer $length
      lappend fit_layers $layer
    }
  }
  lappend fit_rows [list $lengths [dict get $row pins] [dict get $row vias] [dict get $row ext_cap] [dict get $row ext_res]]
}
set fit_layers [lsort -unique $fit_layers]
set cap_samples {}
set res_samples {}
foreach item $fit_rows {
  lassign $item lengths pins vias cap res
  set x [lmap layer $fit_layers {expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}}]
  lappend cap_samples [list [concat $x $pins] $cap]
  lappend res_samples [list [concat $x $vias] $res]
}
set cap_fit [least_squares $cap_samples]
set res_fit [least_squares $res_samples]
if {$cap_fit eq {} || $res_fit eq {}} {
  puts "Fit of the extraction: no solution over [llength $cap_samples] signal nets"
} else {
  puts "Fit of the extraction over [llength $cap_samples] signal nets (cap x $cap_scale(slow); platform value in brackets):"
  foreach layer $fit_layers cap [lrange $cap_fit 0 end-1] res [lrange $res_fit 0 end-1] {
    puts [format "  %-8s %.3f fF/um (%.3f), %.2f ohm/um (%.2f)" $layer $cap \
      [value_of $layer_cap $layer 0] $res \
      [value_of $layer_res $layer 0]]
  }
  puts [format "  per pin %.2f fF, per via %.2f ohm (platform %.2f)" [lindex $cap_fit end] [lindex $res_fit end] \
    [expr {[dict exists $via_res Via2] ? [dict get $via_res Via2] : 0}]]
}

# Delay added by place
puts "Stage delay added by extraction, by where the net runs (nets with both figures):"
foreach place {outside crosses block crowd} {
  set count 0
  set added 0.0
  set sram 0
  set detoured 0
  set ratios {}
  foreach row $rows {
    if {[dict get $row place] ne $place || ![is_number [dict get $row est_stage]] ||
        ![is_number [dict get $row ext_stage]]} {
      continue
    }
    incr count
    set added [expr {$added + [dict get $row ext_stage] - [dict get $row est_stage]}]
    if {[dict get $row sram_pins] > 0} {
      incr sram
    }
    if {[dict get $row hpwl] > 0} {
      lappend ratios [expr {[dict get $row routed] / [dict get $row hpwl]}]
      if {[dict get $row routed] > 1.5 * [dict get $row hpwl]} {
        incr detoured
      }
    }
  }
  set ratios [lsort -real $ratios]
  puts [format "  %-8s %5d nets, %4d at SRAM pins, routed/half-perimeter median %4.2f, %4d over 1.5, added %8.0f ps in all" \
    $place $count $sram [expr {$ratios eq {} ? 0 : [lindex $ratios [expr {[llength $ratios] / 2}]]}] $detoured $added]
}

# Nets with extracted misses
puts "Nets with slew or capacitance misses after extraction, by where they run:"
foreach place {outside crosses block crowd} {
  set count 0
  set sram 0
  set lengths {}
  set detours {}
  set caps {}
  foreach row $rows {
    if {[dict get $row extracted_miss] eq "" || [dict get $row place] ne $place} {
      continue
    }
    incr count
    if {[dict get $row sram_pins] > 0} {
      incr sram
    }
    lappend lengths [dict get $row routed]
    if {[dict get $row hpwl] > 0} {
      lappend detours [expr {[dict get $row routed] / [dict get $row hpwl]}]
    }
    if {[is_number [dict get $row est_cap]] && [is_number [dict get $row ext_cap]] &&
        [dict get $row est_cap] > 0} {
      lappend caps [expr {[dict get $row ext_cap] / [dict get $row est_cap]}]
    }
  }
  set lengths [lsort -real $lengths]
  set detours [lsort -real $detours]
  set caps [lsort -real $caps]
  puts [format "  %-8s %5d nets, %4d at SRAM pins, routed median %6.0f um, routed/half-perimeter median %4.2f, cap extracted/estimated median %4.2f" \
    $place $count $sram [expr {$lengths eq {} ? 0 : [lindex $lengths [expr {[llength $lengths] / 2}]]}] \
    [expr {$detours eq {} ? 0 : [lindex $detours [expr {[llength $detours] / 2}]]}] \
    [expr {$caps eq {} ? 0 : [lindex $caps [expr {[llength $caps] / 2}]]}]]
}

# Worst nets
set ranked {}
foreach row $rows {
  if {[is_number [dict get $row est_stage]] && [is_number [dict get $row ext_stage]]} {
    lappend ranked [list [expr {[dict get $row ext_stage] - [dict get $row est_stage]}] $row]
  }
}
set ranked [lsort -real -decreasing -index 0 $ranked]
puts "The 20 nets with the most stage delay added by extraction (ps; cap fF; length um):"
puts [format "  %-44s %6s %6s %6s %6s %6s %7s %7s %7s %5s %-8s %s" net added wire est_c ext_c hpwl grt routed block sram place layers]
foreach item [lrange $ranked 0 19] {
  lassign $item added row
  puts [format "  %-44s %6.0f %6.0f %6.0f %6.0f %6.0f %7s %7.0f %7.0f %5d %-8s %s" \
    [dict get $row net] $added \
    [expr {[is_number [dict get $row ext_wire]] && [is_number [dict get $row est_wire]] ? [dict get $row ext_wire] - [dict get $row est_wire] : 0}] \
    [dict get $row est_cap] [dict get $row ext_cap] [dict get $row hpwl] \
    [expr {[is_number [dict get $row grt]] ? round([dict get $row grt]) : "-"}] \
    [dict get $row routed] [dict get $row block_um] [dict get $row sram_pins] [dict get $row place] \
    [dict get $row routed_layers]]
}
progress "done"
