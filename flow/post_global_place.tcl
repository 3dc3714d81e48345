# Scan chains and guide release

set block [ord::get_db_block]

# Release the unit guides once the global placer has used them. The detailed placer would keep
# every other cell out of them, such as the pass-through registers at the mon_in pins.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  puts "Released guide [$region getName]"
  odb::dbRegion_destroy $region
}

set dbu [$block getDbUnitsPerMicron]
set core_chains 8
set strip_height [expr {30 * $dbu}]

# Trace a clock pin back to its port, through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {_(buf|inv)_} $master -> kind]} {
      if {$kind eq "inv"} {
        set inverted [expr {!$inverted}]
      }
      set iterm [$inst findITerm A]
    } else {
      return {}
    }
  }
  return {}
}

# Get the net on a pin, or make one for an open pin
proc scan_pin_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Remove the tie cells and buffers that drove a scan output before stitching
proc scan_prune {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq "" || ![regexp {_(buf|tielo|tiehi)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    scan_prune $input
  }
}

# Group the scan flip-flops by clock, keeping each synchronizer's first stage with its second
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  }
}
set second_stage {}
foreach inst $scan_flops {
  if {![string match *stage1* [lindex [split [$inst getName] /] end]]} continue
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      dict set second_stage [$inst getName] [$iterm getInst]
    }
  }
}
set followers [dict values $second_stage]
set units {}
set unclocked {}
foreach inst $scan_flops {
  if {$inst in $followers} continue
  set root [scan_clock_root [$inst findITerm CLK]]
  if {![llength $root]} {
    lappend unclocked [$inst getName]
    continue
  }
  set members [list $inst]
  if {[dict exists $second_stage [$inst getName]]} {
    lappend members [dict get $second_stage [$inst getName]]
  }
  set box [$inst getBBox]
  dict lappend units [join $root /] [list [$box xMin] [$box yMin] $members]
}
if {[llength $unclocked]} {
  utl::error FLW 920 "Scan: [llength $unclocked] flip-flops reach neither clock port, such as [lrange $unclocked 0 4]."
}

# Order units in serpentine strips across the core
proc scan_serpentine {units strip_height} {
  set strips {}
  foreach unit $units {
    dict lappend strips [expr {[lindex $unit 1] / $strip_height}] $unit
  }
  set ordered {}
  foreach strip [lsort -integer [dict keys $strips]] {
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    lappend ordered {*}[lsort -integer $direction -index 0 [dict get $strips $strip]]
  }
  return $ordered
}

# Cut the clk units into chains of equal length, never inside a synchronizer
set core_units {}
set ring_units {}
foreach root {clk/0 clk/1} {
  if {[dict exists $units $root]} {
    lappend core_units {*}[scan_serpentine [dict get $units $root] $strip_height]
  }
}
foreach root {ring_clk/0 ring_clk/1} {
  if {[dict exists $units $root]} {
    lappend ring_units {*}[scan_serpentine [dict get $units $root] $strip_height]
  }
}
foreach root [dict keys $units] {
  if {$root ni {clk/0 clk/1 ring_clk/0 ring_clk/1}} {
    utl::error FLW 921 "Scan: flip-flops clocked from $root, which has no chain."
  }
}
if {[dict exists $units clk/1] || [dict exists $units ring_clk/1]} {
  utl::warn FLW 922 "Scan: falling-edge flip-flops close their chains."
}
set total 0
foreach unit $core_units {
  incr total [llength [lindex $unit 2]]
}
set chains {}
set chain {}
set count 0
set index 0
foreach unit $core_units {
  lappend chain {*}[lindex $unit 2]
  incr count [llength [lindex $unit 2]]
  if {$count >= round(($index + 1) * $total / double($core_chains)) && $index < $core_chains - 1} {
    lappend chains $chain
    set chain {}
    incr index
  }
}
lappend chains $chain
set ring_chain {}
foreach unit $ring_units {
  lappend ring_chain {*}[lindex $unit 2]
}
lappend chains $ring_chain

# Stitch each chain from scan_in to scan_out
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set lengths {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  if {![llength $chain]} {
    utl::error FLW 923 "Scan: chain $index is empty."
  }
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }

  # Take the port through a buffer at its pin, as the placer's port buffers do for every other
  # input: the synthesized netlist leaves scan_in open, so the placer gave it none, and run 20's
  # sign-off found scan_in[5] to scan_in[7] meeting a scan flop's SCD directly.
  if {[llength [$net getITerms]]} {
    utl::error FLW 924 "Scan: scan_in\[$index\] already drives [llength [$net getITerms]] pins."
  }
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  set pin [$scan_in getBBox]
  set core [$block getCoreArea]
  set width [$buffer_master getWidth]
  set height [$buffer_master getHeight]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
  $in_buffer setLocation $x $y
  $in_buffer setPlacementStatus PLACED
  [$in_buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_in_net_$index"]
  [$in_buffer findITerm X] connect $net
  set position 0
  foreach flop $chain {
    [$flop findITerm SCD] connect $net
    set net [scan_pin_net $block [$flop findITerm Q] "scan_chain_${index}_$position"]
    incr position
  }

  # Drive the port from a buffer, so that no functional net carries it
  set last [lindex $chain end]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  set box [$last getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  set out_net [odb::dbNet_create $block "scan_out_net_$index"]
  $scan_out disconnect
  $scan_out connect $out_net
  [$buffer findITerm X] connect $out_net
  if {$old ne "NULL"} {
    scan_prune $old
  }
  lappend lengths [llength $chain]
}

# Report the balance of the clk chains
set core_lengths [lrange $lengths 0 end-1]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
puts "Scan: chain lengths $lengths, clk chains within [format %.2f [expr {100.0 * ($longest - $shortest) / $longest}]]%"
