# Clock tree balance and timing after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]
set root_net [[$block findBTerm $clock_port] getNet]
set_propagated_clock [all_clocks]

set ::clock_pad_master [[ord::get_db] findMaster sg13g2_buf_4]
set ::clock_delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set ::clock_fanout_limit 8
set ::clock_edit_count 0
set ::clock_dbu $dbu
set ::clock_driver_reach [expr {50 * $dbu}]

# Cells that pass the clock on: buffers, inverters and clock gates
set ::clock_passing [dict create]
foreach lib_cell [get_lib_cells */*] {
  if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    dict set ::clock_passing [get_name $lib_cell] 1
  }
}
set ::clock_gate_masters [dict create]
foreach cell [get_cells -hierarchical -filter "is_clock_gate == 1" *] {
  dict set ::clock_passing [get_property $cell ref_name] 1
  dict set ::clock_gate_masters [get_property $cell ref_name] 1
}

# Centre of a cell
proc clock_cell_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Late arrival of the clock at a pin, in ns
proc clock_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Loads and driver of a net
proc clock_loads {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Walk the tree under a net. Each net is kept with the entry above it, which is the hub buffer
# or clock gate that the trunk drives, and each sink pin is listed with its net and entry.
proc clock_walk {net entry} {
  dict set ::clock_nets [$net getName] [list $net $entry]
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {![dict exists $::clock_passing [[$inst getMaster] getName]]} {
      lappend ::clock_sinks [list $iterm $net $entry]
      continue
    }
    set next $entry
    if {[dict exists $::clock_entries [$inst getName]]} {
      set next [$inst getName]
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        clock_walk [$output getNet] $next
      }
    }
  }
}

proc clock_walk_all {roots} {
  set ::clock_nets [dict create]
  set ::clock_sinks {}
  foreach root $roots {
    clock_walk $root ""
  }
}

# Time the tree: the sink arrivals under each entry, and the ungated nets that can take a load,
# with their place, arrival and fanout. Padding is too weak to drive more.
proc clock_measure {root} {
  estimate_parasitics -placement
  clock_walk_all [list $root]
  set ::clock_entry_times [dict create]
  foreach sink $::clock_sinks {
    lassign $sink iterm net entry
    dict lappend ::clock_entry_times $entry [clock_arrival $iterm]
  }
  set ::clock_taps {}
  dict for {name record} $::clock_nets {
    lassign $record net entry
    set driver [clock_driver $net]
    if {$driver eq "" || [string match clock_pad_* [[$driver getInst] getName]]} {
      continue
    }
    if {$entry ne "" && ![string match clock_hub_* $entry]} {
      continue
    }
    lassign [clock_cell_xy [$driver getInst]] x y
    lappend ::clock_taps [list $net $x $y [clock_arrival $driver] [llength [clock_loads $net]] $entry]
  }
}

# Create a buffer at a point, driven from a net, with a new output net
proc clock_new_buffer {block master x y input_net {prefix clock_tree}} {
  set index [incr ::clock_edit_count]
  set inst [odb::dbInst_create $block $master ${prefix}_$index]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_tree_net_$index]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  return $net
}

# Drive a pin from a net through padding placed at the pin: delay cells for the whole steps
# that they give, then buffers. A buffer always drives the pin, so its clock slew stays sharp.
proc clock_hang {block iterm net delay} {
  lassign [clock_cell_xy [$iterm getInst]] x y
  set cells [expr {max(0, int(floor(($delay - 0.5 * $::clock_pad_delay) / $::clock_delay_cell_delay)))}]
  set pads [expr {int(round(($delay - $cells * $::clock_delay_cell_delay) / $::clock_pad_delay))}]
  if {$cells && !$pads} {
    set pads 1
  }
  for {set cell 0} {$cell < $cells} {incr cell} {
    set net [clock_new_buffer $block $::clock_delay_master $x $y $net clock_pad]
  }
  for {set pad 0} {$pad < $pads} {incr pad} {
    set net [clock_new_buffer $block $::clock_pad_master $x $y $net clock_pad]
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Whether a net at one point can drive a pin at another without a wire north or south over the
# SRAMs, where the clock has no vertical layer (the keep-outs of the trunk hook). A pin on a
# macro's edge counts from the edge of its keep-out. A hub moved onto a net across the top SRAM
# row read 88 fF on the estimate and 228 fF on the global route.
proc clock_reachable {x0 y0 x1 y1} {
  lassign [clock_free_point $x0 $y0] x0 y0
  lassign [clock_free_point $x1 $y1] x1 y1
  return [expr {[clock_open_column $x0 $y0 $y1] || [clock_open_column $x1 $y0 $y1]}]
}

# The net that best gives an entry at (x y) its required arrival: the latest within reach that
# is not late and not under the entry itself, with its slack, which padding makes up
proc clock_tap {x y required entry} {
  set best {}
  foreach tap $::clock_taps {
    lassign $tap net tap_x tap_y time fanout owner
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($::clock_dbu)}]
    set slack [expr {$required - $time - 0.0001 * $distance}]
    set cost [expr {$slack + 0.0002 * $distance}]
    if {$owner eq $entry || $fanout >= $::clock_fanout_limit || $distance >= 600 || $slack < 0 ||
        ![clock_reachable $tap_x $tap_y $x $y]} {
      continue
    }
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $slack]
    }
  }
  return [lrange $best 1 2]
}

# Take a padding cell out from in front of a pin, if it has one of its own. Delay cells only go
# with the whole padding, so that a buffer always drives the pin.
proc clock_unpad {iterm {whole 0}} {
  set net [$iterm getNet]
  set driver [clock_driver $net]
  if {$driver eq "" || [llength [clock_loads $net]] != 1} {
    return 0
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {![string match clock_pad_* [$inst getName]]} {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  set before [clock_driver $input]
  if {!$whole && ($master eq $::clock_delay_master || ($before ne "" && [[$before getInst] getMaster] eq $::clock_delay_master))} {
    return 0
  }
  $iterm disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  $iterm connect $input
  return 1
}

# Width plus height of the box around a set of points {x y ...}, in um
proc clock_span {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::clock_dbu)}]
}

# Split a net into groups of at most a given size and span, halved as the trunk hook halves its
# ends. The driver keeps the group nearest to it, and a copy of it drives each other group from
# among its loads. The copies share the driver's input, so the loads keep their level. A clock
# gate is never copied.
proc clock_split {block net limit {span 1e9}} {
  set loads [clock_loads $net]
  set driver [clock_driver $net]
  if {$driver eq "" || [llength $loads] < 2} {
    return 0
  }
  set groups [list [lmap iterm $loads { concat [clock_cell_xy [$iterm getInst]] [list $iterm] }]]
  if {[llength $loads] <= $limit && [clock_span [lindex $groups 0]] <= $span} {
    return 0
  }
  set inst [$driver getInst]
  if {[dict exists $::clock_gate_masters [[$inst getMaster] getName]]} {
    puts "Clock tree: [$net getName] keeps [llength $loads] loads behind clock gate [$inst getName]"
    return 0
  }
  set input [[$inst findITerm A] getNet]
  set done {}
  while {[llength $groups]} {
    set group [lindex $groups 0]
    set groups [lrange $groups 1 end]
    if {[llength $group] > $limit || ([llength $group] > 1 && [clock_span $group] > $span)} {
      lappend groups {*}[clock_trunk_halves $group]
    } else {
      lappend done $group
    }
  }
  lassign [clock_cell_xy $inst] driver_x driver_y
  set nearest [lindex [lsort -real -index 0 [lmap group $done {
    list [expr {abs([clock_mean [lmap point $group { lindex $point 0 }]] - $driver_x) +
      abs([clock_mean [lmap point $group { lindex $point 1 }]] - $driver_y)}] $group
  }]] 0 1]
  # Move the driver to the group that it keeps, if that group lies away from it. The tree
  # builder can leave a leaf driver hundreds of um from most of its sinks.
  set x [clock_mean [lmap point $nearest { lindex $point 0 }]]
  set y [clock_mean [lmap point $nearest { lindex $point 1 }]]
  if {![string match clock_trunk_* [$inst getName]] && abs($x - $driver_x) + abs($y - $driver_y) > $::clock_driver_reach} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
  }

  foreach group $done {
    if {$group eq $nearest} {
      continue
    }
    set x [clock_mean [lmap point $group { lindex $point 0 }]]
    set y [clock_mean [lmap point $group { lindex $point 1 }]]
    set copy [clock_new_buffer $block [$inst getMaster] $x $y $input]
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $copy
    }
  }
  return [expr {[llength $done] - 1}]
}

# Entries of the trunk: the hubs and the clock gates, each by its input pin
set ::clock_entries [dict create]
foreach inst [$block getInsts] {
  if {[string match clock_hub_* [$inst getName]]} {
    dict set ::clock_entries [$inst getName] [$inst findITerm A]
  }
}
foreach iterm $::clock_gate_pins {
  dict set ::clock_entries [[$iterm getInst] getName] $iterm
}

# Roots of the clock trees, one for each clock port
set roots {}
foreach clock [all_clocks] {
  lappend roots [[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet]
}

# Whether an entry is a clock gate, not a hub of the free-running tree
proc clock_gated {entry} {
  return [expr {$entry ne "" && ![string match clock_hub_* $entry]}]
}

# Whether a leaf keeps spare fanout for the flops that revision B re-places under the north
# edge's eastern half. Those flops are ungated and join only ungated leaves, so a gated leaf
# there is filled as anywhere else.
proc clock_keeps_spare {net entry} {
  lassign [clock_cell_xy [[clock_driver $net] getInst]] x y
  lassign $::clock_spare_area x0 y0
  return [expr {![clock_gated $entry] && $x >= $x0 && $y >= $y0}]
}

# Keep spare fanout at the ungated leaves within 300 um of the north edge's eastern half, where
# revision B's re-placed flops look for the nearest leaf with a free load
source $::env(FLOORPLAN_DIR)/guides.tcl
set spare_depth 300
set spare_limit 4
lassign $revision_b_area strip_x0 strip_y0 strip_x1 strip_y1
set ::clock_spare_area [list [expr {round($strip_x0 * $dbu)}] [expr {round(($strip_y1 - $spare_depth) * $dbu)}]]
set copies 0
clock_walk_all $roots
foreach sink $::clock_sinks {
  lassign $sink iterm net entry
  if {[clock_driver $net] ne "" && [clock_keeps_spare $net $entry]} {
    incr copies [clock_split $block $net $spare_limit]
  }
}
puts "Clock tree: $copies leaf copies for spare fanout in revision B's band"

# Split every leaf net whose sinks spread over more than 250 um, which slows the clock edge at
# the far ones, and every clock net over the fanout limit. A copy adds a load to the net above,
# so repeat until none is over. The leaf drivers are sized for their load below, so a leaf of
# eight flops over 250 um still gets a sharp edge. At 150 um the splits made 655 leaves, 416 of
# them with one or two sinks.
set leaf_span 250
set copies 0
clock_walk_all $roots
# In the order of the nets' names, not of their addresses, so that runs repeat
foreach name [lsort -unique [lmap sink $::clock_sinks { [lindex $sink 1] getName }]] {
  incr copies [clock_split $block [$block findNet $name] $::clock_fanout_limit $leaf_span]
}
puts "Clock tree: $copies leaf copies for the span of the leaves"
set copies 0
set more 1
while {$more} {
  set more 0
  clock_walk_all $roots
  dict for {name record} $::clock_nets {
    incr more [clock_split $block [lindex $record 0] $::clock_fanout_limit]
  }
  incr copies $more
}
puts "Clock tree: $copies buffer copies for the fanout limit"

# Fill the leaves: where two leaves of one parent fit in one, within the fanout limit and the
# leaf span, the sinks of the smaller join the sibling that gives the smallest span, and its
# driver goes. The builder's trees of the small gated groups end in leaves of two to five sinks,
# 4.4 on average over the block. Leaves that keep spare fanout stay within the spare limit.
set parents [dict create]
clock_walk_all $roots
foreach name [lsort -unique [lmap sink $::clock_sinks { [lindex $sink 1] getName }]] {
  set net [$block findNet $name]
  set inst [[clock_driver $net] getInst]
  if {[string match clock_trunk_* [$inst getName]] || [string match clock_hub_* [$inst getName]] ||
      [dict exists $::clock_gate_masters [[$inst getMaster] getName]]} {
    continue
  }
  set sinks_only 1
  foreach iterm [clock_loads $net] {
    if {[dict exists $::clock_passing [[[$iterm getInst] getMaster] getName]]} {
      set sinks_only 0
    }
  }
  if {$sinks_only} {
    dict lappend parents [[[$inst findITerm A] getNet] getName] $name
  }
}
set merged 0
dict for {parent names} $parents {
  set groups [dict create]
  foreach name $names {
    set net [$block findNet $name]
    set limit [expr {[clock_keeps_spare $net [lindex [dict get $::clock_nets $name] 1]] ? $spare_limit : $::clock_fanout_limit}]
    dict set groups $name [list $limit [lmap iterm [clock_loads $net] { concat [clock_cell_xy [$iterm getInst]] [list $iterm] }]]
  }
  set joined 1
  while {$joined} {
    set joined 0
    foreach pair [lsort -integer -index 0 [lmap name [dict keys $groups] { list [llength [lindex [dict get $groups $name] 1]] $name }]] {
      set name [lindex $pair 1]
      lassign [dict get $groups $name] limit points
      set best ""
      dict for {other record} $groups {
        lassign $record other_limit other_points
        set union [concat $points $other_points]
        if {$other eq $name || [llength $union] > min($limit, $other_limit) || [clock_span $union] > $leaf_span} {
          continue
        }
        if {$best eq "" || [clock_span $union] < [lindex $best 0]} {
          set best [list [clock_span $union] $other]
        }
      }
      if {$best eq ""} {
        continue
      }

      # Move the sinks, take the emptied driver out and centre the kept one on its sinks
      set other [lindex $best 1]
      set kept [$block findNet $other]
      foreach point $points {
        [lindex $point 2] disconnect
        [lindex $point 2] connect $kept
      }
      set net [$block findNet $name]
      odb::dbInst_destroy [[clock_driver $net] getInst]
      odb::dbNet_destroy $net
      lassign [dict get $groups $other] other_limit other_points
      set union [concat $other_points $points]
      dict set groups $other [list $other_limit $union]
      dict unset groups $name
      set x [clock_mean [lmap point $union { lindex $point 0 }]]
      set y [clock_mean [lmap point $union { lindex $point 1 }]]
      [[clock_driver $kept] getInst] setLocation [expr {round($x)}] [expr {round($y)}]
      incr merged
      set joined 1
      break
    }
  }
}
puts "Clock tree: $merged leaves joined into others"

# Bring every sink under an entry to the same depth. The builder hangs a few sinks of a tree on
# a branch one level above the leaves, and with buffers sized for their load a level takes
# about 0.25 ns: the 267 sinks of clock_hub_1_1 spread over 0.36 ns on the global route, the six
# on its upper branch the earliest in the block. Each shallow leaf gets a buffer for every level
# that it lacks, placed at its sinks and sized with the rest below.
set depth_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set deepened 0
foreach entry [lsort [dict keys $::clock_entries]] {
  set inst [[dict get $::clock_entries $entry] getInst]
  set level [lmap output [$inst getITerms] { expr {[$output isOutputSignal] && [$output getNet] ne "NULL" ? [$output getNet] : [continue]} }]
  set depth 0
  set leaves {}
  while {[llength $level]} {
    set next {}
    foreach net $level {
      set sinks {}
      foreach iterm [clock_loads $net] {
        set load [$iterm getInst]
        if {![dict exists $::clock_passing [[$load getMaster] getName]]} {
          lappend sinks $iterm
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
      if {[llength $sinks]} {
        lappend leaves [list $net $depth $sinks]
      }
    }
    set level $next
    incr depth
  }
  set deepest [expr {$depth - 1}]
  foreach leaf $leaves {
    lassign $leaf net depth sinks
    if {$depth == $deepest} {
      continue
    }
    set x [clock_mean [lmap iterm $sinks { lindex [clock_cell_xy [$iterm getInst]] 0 }]]
    set y [clock_mean [lmap iterm $sinks { lindex [clock_cell_xy [$iterm getInst]] 1 }]]
    for {} {$depth < $deepest} {incr depth} {
      set net [clock_new_buffer $block $depth_buffer $x $y $net]
    }
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    incr deepened
  }
}
puts "Clock tree: $deepened shallow leaves brought down to the depth of their entry's tree"

# Drive the output of each clock gate whose net is long, or has several loads, through a strong
# buffer beside the gate. The gate is a size 1 cell, and on a wire of a few hundred um it took
# 0.3 to 1.0 ns, with a slew of up to 1.2 ns.
set gate_reach 40
set ::clock_gate_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set gate_buffers 0
foreach iterm $::clock_gate_pins {
  set inst [$iterm getInst]
  lassign [clock_cell_xy $inst] x y
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set loads [clock_loads $net]
    set points [concat [list [list $x $y]] [lmap load $loads { clock_cell_xy [$load getInst] }]]
    if {[llength $loads] == 0 || ([llength $loads] == 1 && [clock_span $points] <= $gate_reach)} {
      continue
    }
    set groups [list [lmap load $loads { concat [clock_cell_xy [$load getInst]] [list $load] }]]
    while {[llength [lindex $groups 0]] > $::clock_fanout_limit} {
      set groups [concat [lrange $groups 1 end] [clock_trunk_halves [lindex $groups 0]]]
      set groups [lsort -command {apply {{a b} { expr {[llength $b] - [llength $a]}}}} $groups]
    }
    foreach group $groups {
      set buffered [clock_new_buffer $block $::clock_gate_buffer $x $y $net]
      foreach point $group {
        set load [lindex $point 2]
        $load disconnect
        $load connect $buffered
      }
      incr gate_buffers
    }
  }
}
puts "Clock tree: $gate_buffers buffers drive the trees of the clock gates"

# Size each clock buffer below the trunk for its load. The builder and the copies above use
# sg13g2_buf_16 throughout, even on a leaf of three flops. A leaf driver is the smallest of these
# that drives its load (pF) with an edge of about 0.17 ns at the slow corner, from the Liberty
# tables at a 0.1 ns input edge; that is about 0.11 ns at the typical corner, where sign-off
# holds the registers' clock pins to 0.15 ns. The nets above the leaves keep an edge of about
# 0.11 ns at the slow corner, since their delays add up into the insertion delay: there a buf_8
# is about as fast as the buf_16 that it replaces, whose loads were buf_16 inputs. The nets are
# sized from the leaves up, since a smaller buffer lightens the net above it. A resized cell
# drops the wire estimate of its nets, so the wires are read first.
set leaf_sizes {sg13g2_buf_4 0.09 sg13g2_buf_8 0.18 sg13g2_buf_16 0.36}
set upper_sizes {sg13g2_buf_8 0.12 sg13g2_buf_16 0.24}
set order {}
set level $roots
while {[llength $level]} {
  set next {}
  foreach net $level {
    lappend order $net
    foreach iterm [clock_loads $net] {
      set inst [$iterm getInst]
      if {![dict exists $::clock_passing [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set level $next
}
estimate_parasitics -placement
set slow_scene [sta::find_scene slow]
set sizing {}
foreach net [lreverse $order] {
  set driver [clock_driver $net]
  if {$driver eq "" || [string match clock_trunk_* [[$driver getInst] getName]] ||
      ![dict exists $leaf_sizes [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set leaf 0
  foreach iterm [clock_loads $net] {
    if {![dict exists $::clock_passing [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
    }
  }
  set output [get_nets -of_objects [sta::find_pin [[$driver getInst] getName]/X]]
  lappend sizing [list $net [$driver getInst] $output [sta::Net_wire_capacitance $output $slow_scene max] $leaf]
}

# Leaves that keep spare fanout are sized for the flops that join them in revision B: four more
# clock pins and 300 um more wire
set join_load 0.08
set sized [dict create]
clock_walk_all $roots
foreach item $sizing {
  lassign $item net inst output wire leaf
  set load [expr {([sta::Net_pin_capacitance $output $slow_scene max] + $wire) * 1e12}]
  if {$leaf && [clock_keeps_spare $net [lindex [dict get $::clock_nets [$net getName]] 1]]} {
    set load [expr {$load + $join_load}]
  }
  foreach {master reach} [expr {$leaf ? $leaf_sizes : $upper_sizes}] {
    if {$load <= $reach} {
      break
    }
  }
  if {$master ne [[$inst getMaster] getName]} {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  dict incr sized "[expr {$leaf ? {leaf} : {upper}}] $master"
}
puts "Clock tree: buffers below the trunk sized for their load: $sized"

# The latest entries set the target that every other entry is padded up to, so the trees of the
# entries within 0.1 ns of the latest get strong buffers back: sg13g2_buf_16 above the leaves
# and sg13g2_buf_8 at the leaves. With small buffers the four levels of a search bank's tree
# took 0.9 ns on a global route, and its sinks came 0.3 ns after the rest.
set strong_window 0.1
clock_measure $root_net
set means [dict create]
dict for {entry times} $::clock_entry_times {
  if {$entry ne ""} {
    dict set means $entry [clock_mean $times]
  }
}
set latest_mean [tcl::mathfunc::max {*}[dict values $means]]
set strong 0
dict for {name record} $::clock_nets {
  lassign $record net entry
  set driver [clock_driver $net]
  if {![dict exists $means $entry] || [dict get $means $entry] < $latest_mean - $strong_window || $driver eq "" ||
      [[[$driver getInst] getMaster] getName] ni {sg13g2_buf_4 sg13g2_buf_8}} {
    continue
  }
  set size sg13g2_buf_16
  foreach iterm [clock_loads $net] {
    if {![dict exists $::clock_passing [[[$iterm getInst] getMaster] getName]]} {
      set size sg13g2_buf_8
    }
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] getName] ne $size} {
    $inst swapMaster [[ord::get_db] findMaster $size]
    incr strong
  }
}
puts [format "Clock tree: %d buffers made strong under the entries within %.1f ns of the latest (%.3f ns)" $strong $strong_window $latest_mean]

# The target arrival is that of the latest entry, where each entry may move to the earliest
# net within reach. The late ones move in the first round below.
clock_measure $root_net
set target 0.0
dict for {entry times} $::clock_entry_times {
  if {$entry eq ""} {
    continue
  }
  set iterm [dict get $::clock_entries $entry]
  set mean [clock_mean $times]
  set below [expr {$mean - [clock_arrival $iterm]}]
  lassign [clock_cell_xy [$iterm getInst]] x y
  foreach tap $::clock_taps {
    lassign $tap net tap_x tap_y time fanout owner
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    if {$owner ne $entry && $fanout < $::clock_fanout_limit && $distance < 600 && [clock_reachable $tap_x $tap_y $x $y]} {
      set mean [expr {min($mean, $time + 0.0001 * $distance + $below)}]
    }
  }
  if {$mean > $target} {
    set target $mean
    set latest $entry
  }
}
puts [format "Clock tree: target arrival %.3f ns, from %s" $target $latest]

# Pad each entry up to the target. The first round learns what a padding buffer and a delay
# cell give, and the later ones trim what is still off by more than half a buffer: padding is
# added to the early entries and taken off the late ones, and a late entry with none to take
# off moves to an earlier net. Each round is legalized before it is timed, since the padding
# is stacked at its pin until then.
set ::clock_pad_delay 0.14
set ::clock_delay_cell_delay 0.6
foreach round {1 2 3} {
  set added 0
  set removed 0
  set moved 0
  dict for {entry times} $::clock_entry_times {
    if {$entry eq ""} {
      continue
    }
    set iterm [dict get $::clock_entries $entry]
    set delay [expr {$target - [clock_mean $times]}]
    if {$delay > 0.5 * $::clock_pad_delay} {
      clock_hang $block $iterm [$iterm getNet] $delay
      incr added
    }
    set below [expr {[clock_mean $times] - [clock_arrival $iterm]}]
    while {$delay < -0.5 * $::clock_pad_delay && [clock_unpad $iterm]} {
      set delay [expr {$delay + $::clock_pad_delay}]
      incr removed
    }
    if {$delay < -0.5 * $::clock_pad_delay} {
      while {[clock_unpad $iterm 1]} {
        incr removed
      }
      lassign [clock_cell_xy [$iterm getInst]] x y
      lassign [clock_tap $x $y [expr {$target - $below}] $entry] net slack
      if {$net ne ""} {
        clock_hang $block $iterm $net $slack
        incr moved

        # Count the new load at once, or two entries can move to the same net and take it past
        # the fanout limit
        set index [lsearch -exact -index 0 $::clock_taps $net]
        lset ::clock_taps $index 4 [expr {[lindex $::clock_taps $index 4] + 1}]
      }
    }
  }
  global_connect
  detailed_placement
  clock_measure $root_net
  if {$round == 1} {
    foreach {master name} [list $::clock_pad_master ::clock_pad_delay $::clock_delay_master ::clock_delay_cell_delay] {
      set steps {}
      foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $master && [string match clock_pad_* [$inst getName]]} {
          set output [[$inst findITerm X] getNet]
          lappend steps [expr {[clock_arrival [lindex [clock_loads $output] 0]] - [clock_arrival [$inst findITerm A]]}]
        }
      }
      if {[llength $steps]} {
        set $name [clock_mean $steps]
      }
    }
  }
  puts [format "Clock tree: round %d padded %d entries, took %d buffers off and moved %d; buffer %.3f ns, delay cell %.3f ns" \
    $round $added $removed $moved $::clock_pad_delay $::clock_delay_cell_delay]
}

# Hang each SRAM clock pin on a near net that reaches it ahead of the registers that capture
# its read data, by up to the 0.3 ns that the physical plan allows: the read path is the
# tightest in the block (a 7 ns access at the slow corner), and the SRAM input hold gains too.
# The aim is the mean clock arrival of those registers less the lead. A clock pin whose port
# reads nothing (the buffers' write ports) aims at the target less the lead. A net 100 um away
# costs as much as 0.1 ns off the aim, since a long wire slows the clock edge at the pin, and a
# net that reaches the pin only over the SRAMs as much as 1 ns.
# The lead counts against the clock skew limit of 0.6 ns over every sink: on run 20's final
# database (sign-off extraction, slow corner) the registers spread from 2.110 to 2.681 ns and
# a lead of 0.25 ns put the first SRAM clock pins at 2.032 ns, 0.649 ns of skew, while the
# worst read path (u_buffer_1_0 to u_buffers/captured[70]) kept 0.479 ns of setup slack. A
# lead of 0.15 ns brings the SRAM pins to about the registers' earliest arrival.
set sram_lead 0.15
set sram_nets {}
proc sram_capture_arrival {iterm} {
  set inst [$iterm getInst]
  set port [string index [[$iterm getMTerm] getName] 0]
  set nets {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [string match ${port}_DOUT* [[$output getMTerm] getName]]} {
      lappend nets [$output getNet]
    }
  }

  # Follow the read data through the logic ahead of the registers, a few levels deep
  set times {}
  set seen [dict create]
  for {set level 0} {$level < 6 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || [dict exists $seen [$cell getName]] || [[$cell getMaster] isBlock]} {
          continue
        }
        dict set seen [$cell getName] 1
        set clock [$cell findITerm CLK]
        if {$clock ne "NULL"} {
          if {[$clock getNet] ne "NULL"} {
            lappend times [clock_arrival $clock]
          }
          continue
        }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  if {![llength $times]} {
    return ""
  }
  return [clock_mean $times]
}
foreach iterm $::clock_sram_pins {
  set aim [sram_capture_arrival $iterm]
  if {$aim eq "" || abs($aim - $target) > 1.0} {
    set aim $target
  }
  set aim [expr {$aim - $sram_lead}]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach tap $::clock_taps {
    lassign $tap net tap_x tap_y time fanout
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set cost [expr {abs($aim - $time) + 0.001 * $distance}]
    if {![clock_reachable $tap_x $tap_y $x $y]} {
      set cost [expr {$cost + 1.0}]
    }
    if {$fanout < $::clock_fanout_limit && ($best eq "" || $cost < [lindex $best 0])} {
      set best [list $cost $net]
    }
  }
  set net [lindex $best 1]
  $iterm connect $net
  set index [lsearch -exact -index 0 $::clock_taps $net]
  lset ::clock_taps $index 4 [expr {[lindex $::clock_taps $index 4] + 1}]
  puts [format "Clock tree: %s/%s aims at %.3f ns" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $aim]
  lappend sram_nets $net
}

# Size the drivers of those nets again for the SRAM pin and its wire, which can run 100 um or
# more from the other loads, as the leaves were sized above
estimate_parasitics -placement
set resized 0
foreach net [lsort -unique $sram_nets] {
  set inst [[clock_driver $net] getInst]
  set master [[$inst getMaster] getName]
  if {[string match clock_trunk_* [$inst getName]] || ![dict exists $leaf_sizes $master]} {
    continue
  }
  set output [get_nets -of_objects [sta::find_pin [$inst getName]/X]]
  set load [expr {([sta::Net_pin_capacitance $output $slow_scene max] + [sta::Net_wire_capacitance $output $slow_scene max]) * 1e12}]
  set size [lindex [dict keys $leaf_sizes] end]
  foreach {candidate reach} [lrange $leaf_sizes [expr {2 * [lsearch [dict keys $leaf_sizes] $master]}] end] {
    if {$load <= $reach} {
      set size $candidate
      break
    }
  }
  if {$size ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $size]
    incr resized
  }
}
puts "Clock tree: $resized drivers of SRAM clock pins sized up for them"

# The clock nets keep the default width and spacing. A double-width rule on every net that drives
# only clock cells (1,386 nets) kept run 14's global route in overflow over the SRAM block, and
# on the 40 trunk nets alone it made run 15's global route drop the rule net by net, thirty rounds
# for each, while a small overflow in channel B stayed.

# Report the spread of the sinks and the entries still off the target
clock_measure $root_net
set all {}
set off 0
dict for {entry times} $::clock_entry_times {
  lappend all {*}$times
  set mean [clock_mean $times]
  if {$entry ne "" && abs($mean - $target) > 0.5 * $::clock_pad_delay} {
    puts [format "Clock tree: %s, %d sinks, %.3f to %.3f ns, mean %.3f" $entry [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
    incr off
  }
}
set sram [lmap iterm $::clock_sram_pins { clock_arrival $iterm }]
puts [format "Clock tree: %d sinks from %.3f to %.3f ns, %d entries off the target, SRAM clock pins %.3f to %.3f ns" \
  [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $off \
  [tcl::mathfunc::min {*}$sram] [tcl::mathfunc::max {*}$sram]]
if {$::env(CTS_SNAPSHOTS)} {
  save_progress 4_1_clock_tree
}

# Port budgets follow the built tree, so read the constraints again with propagated clocks
# before the repair that the stock step was told to skip.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Report the tree before repair
report_clock_latency -clocks clk
puts "Mean clk arrival at the registers: [mean_clock_arrival clk slow] ns (slow), [mean_clock_arrival clk fast] ns (fast)"

# Repair and legalize
repair_timing_helper
detailed_placement

# Remove rebuffer chains and repair again without new buffers
source $::env(FLOW_DIR)/rebuffer_chains.tcl
if {[remove_rebuffer_chains]} {
  estimate_parasitics -placement
  repair_timing_helper -sequence "unbuffer,sizeup,swap,clone"
  detailed_placement
}
check_placement -verbose

# Check the fanout of every clock net against the Liberty limit
clock_walk_all $roots
set over {}
dict for {name record} $::clock_nets {
  set fanout [llength [clock_loads [lindex $record 0]]]
  if {$fanout > $::clock_fanout_limit} {
    lappend over "$name ($fanout)"
  }
}
if {[llength $over]} {
  error "Clock tree: [llength $over] clock nets drive more than $::clock_fanout_limit loads: [join [lrange $over 0 9] {, }]"
}
puts "Clock tree: [dict size $::clock_nets] clock nets, none over the fanout limit of $::clock_fanout_limit"

# Report the result
report_worst_slack -max
report_worst_slack -min
report_tns
