# Clock trunk

# The trunk runs on Metal4 and Metal5, so estimate clock wires there
set_wire_rc -clock -layers {Metal4 Metal5}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set ::clock_repeater_step [expr {900 * $dbu}]
set ::clock_trunk_count 0

# Find the core clock and its root net
set clock_port [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]
set root_net [[$block findBTerm $clock_port] getNet]

# Centre of the cell that holds a pin
proc clock_pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the loads of the root net
set gates {}
foreach cell [get_cells -hierarchical -filter "is_clock_gate == 1" *] {
  dict set gates [[sta::sta_to_db_inst $cell] getName] 1
}
set registers {}
set ::clock_gate_pins {}
set ::clock_sram_pins {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    lappend ::clock_sram_pins $iterm
  } elseif {[dict exists $gates [$inst getName]]} {
    lappend ::clock_gate_pins $iterm
  } else {
    lappend registers $iterm
  }
}
puts "Clock $clock_port: [llength $registers] register pins, [llength $::clock_gate_pins] clock gates, [llength $::clock_sram_pins] SRAM clock pins"

# Centre each clock gate on its registers. The placer leaves a gate near its enable logic,
# which can be at one end of a branch that spans the die. Gates with many registers have deep
# trees of their own, so they get trunk branches; the others share gate hubs.
set branch_gate_sinks 40
set branch_gates {}
set small_gates {}
foreach iterm $::clock_gate_pins {
  set inst [$iterm getInst]
  set xs {}
  set ys {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lassign [clock_pin_xy $load] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs]} {
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $inst setLocation $x $y
  }
  if {[llength $xs] >= $branch_gate_sinks} {
    lappend branch_gates $iterm
  } else {
    lappend small_gates $iterm
  }
}

# Take the SRAM clock pins and clock gates off the root. The gates become ends of the trunk, and
# the SRAM pins join the tree once it is built.
foreach iterm [concat $::clock_sram_pins $::clock_gate_pins] {
  $iterm disconnect
}

# Macro keep-outs, which no trunk buffer may land in. The rows stop 20 um short of each macro,
# as the floorplan's halo left them; the stage does not see that setting.
set halo [expr {20 * $dbu}]
set ::clock_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::clock_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Move a point out of any keep-out, to its nearest edge
proc clock_free_point {x y} {
  foreach box $::clock_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# Place a trunk buffer and give it an output net
proc clock_trunk_buffer {block x y} {
  lassign [clock_free_point $x $y] x y
  set index [incr ::clock_trunk_count]
  set inst [odb::dbInst_create $block $::clock_buffer clock_trunk_$index]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_trunk_net_$index]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return [list $inst $net]
}

# Drive a pin at (x1 y1) from a net at (x0 y0), with a repeater at every step along the way
proc clock_trunk_wire {block net x0 y0 x1 y1 iterm} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {int(ceil($length / double($::clock_repeater_step)))}]
  for {set step 1} {$step < $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    lassign [clock_trunk_buffer $block [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]] inst next
    [$inst findITerm A] connect $net
    set net $next
  }
  $iterm connect $net
}

# Split a set of points {x y iterm} in two across its longer side
proc clock_trunk_halves {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

# Build the trunk by quartering the hubs: a branch buffer at the centre of each group
# drives up to four smaller groups
proc clock_trunk_branch {block net x0 y0 points} {
  if {[llength $points] == 1} {
    lassign [lindex $points 0] x y iterm
    clock_trunk_wire $block $net $x0 $y0 $x $y $iterm
    return
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
  lassign [clock_free_point $x $y] x y
  lassign [clock_trunk_buffer $block $x $y] inst branch
  clock_trunk_wire $block $net $x0 $y0 $x $y [$inst findITerm A]
  set groups {}
  foreach half [clock_trunk_halves $points] {
    if {[llength $half] > 1} {
      lappend groups {*}[clock_trunk_halves $half]
    } elseif {[llength $half]} {
      lappend groups $half
    }
  }
  foreach group $groups {
    clock_trunk_branch $block $branch $x $y $group
  }
}

# Tile of the core that holds a point
set hub_pitch [expr {350 * $dbu}]
set core [$block getCoreArea]
set ::clock_core [list [$core xMin] [$core yMin] [$core dx] [$core dy]]
set ::clock_columns [expr {max(1, round(double([$core dx]) / $hub_pitch))}]
set ::clock_rows [expr {max(1, round(double([$core dy]) / $hub_pitch))}]
proc clock_tile {x y} {
  lassign $::clock_core x0 y0 width height
  set column [expr {min($::clock_columns - 1, int(($x - $x0) * $::clock_columns / $width))}]
  set row [expr {min($::clock_rows - 1, int(($y - $y0) * $::clock_rows / $height))}]
  return "${row}_$column"
}

# Place a hub buffer at the centre of its loads and move the loads onto its net
proc clock_hub {block name members} {
  set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members])}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / double([llength $members])}]
  lassign [clock_free_point $x $y] x y
  set inst [odb::dbInst_create $block $::clock_buffer $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  foreach member $members {
    set iterm [lindex $member 2]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  return [list $x $y [$inst findITerm A]]
}

# Gather the registers into hubs, one for each tile of the core that holds some
set tiles [dict create]
foreach iterm $registers {
  lassign [clock_pin_xy $iterm] x y
  dict lappend tiles [clock_tile $x $y] [list $x $y $iterm]
}
set hubs {}
set ::clock_hub_nets {}
dict for {tile members} $tiles {
  set hub [clock_hub $block clock_hub_$tile $members]
  lappend hubs $hub
  lappend ::clock_hub_nets [[[[lindex $hub 2] getInst] findITerm X] getNet]
}
puts "Clock $clock_port: [llength $hubs] hubs on a grid of $::clock_columns by $::clock_rows"

# The larger gates are ends of the trunk as well, placed where legalization will leave them
set ends $hubs
foreach iterm $branch_gates {
  lassign [clock_free_point {*}[clock_pin_xy $iterm]] x y
  [$iterm getInst] setLocation [expr {round($x)}] [expr {round($y)}]
  lappend ends [list $x $y $iterm]
}

# The smaller gates of a tile share a gate hub, eight at most to a hub, and the gate hubs are
# ends of the trunk
set gate_tiles [dict create]
foreach iterm $small_gates {
  lassign [clock_pin_xy $iterm] x y
  dict lappend gate_tiles [clock_tile $x $y] [list $x $y $iterm]
}
set gate_hubs 0
dict for {tile members} $gate_tiles {
  set groups [list $members]
  while {[llength [lindex $groups 0]] > 8} {
    set groups [concat [lrange $groups 1 end] [clock_trunk_halves [lindex $groups 0]]]
    set groups [lsort -command {apply {{a b} { expr {[llength $b] - [llength $a]}}}} $groups]
  }
  foreach group $groups {
    lappend ends [clock_hub $block clock_gate_hub_${tile}_[incr gate_hubs] $group]
  }
}

# Root buffer at the clock pin, then the trunk down to the hubs
set pin [lindex [[$block findBTerm $clock_port] getBPins] 0]
set box [$pin getBBox]
set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
set root_y [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
lassign [clock_trunk_buffer $block $root_x $root_y] root trunk
[$root findITerm A] connect $root_net
clock_trunk_branch $block $trunk $root_x $root_y $ends
puts "Clock $clock_port: trunk of $::clock_trunk_count buffers to [llength $hubs] hubs, [llength $branch_gates] gates and $gate_hubs gate hubs"

# Power the new cells and legalize
global_connect
detailed_placement

# Build the hub trees and the gated branches under the trunk. The stock step reads CTS_ARGS
# after this hook, so the nets are added to it here.
set clock_nets {}
foreach net $::clock_hub_nets {
  lappend clock_nets [$net getName]
}
foreach iterm $::clock_gate_pins {
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend clock_nets [[$output getNet] getName]
    }
  }
}
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  if {$port ne $clock_port} {
    lappend clock_nets [[[$block findBTerm $port] getNet] getName]
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $clock_nets " "]]]
