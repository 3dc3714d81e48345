# Clock trunk

# Clock wires keep the fitted values that the flow sets for each corner. A set_wire_rc of Metal4
# and Metal5 without a corner replaced them with lower ones, and the stage then saw release 1.0's
# sinks at 1.885 to 2.239 ns, where the fitted values read 2.141 to 2.615 ns and sign-off's
# extraction 2.133 to 2.663 ns.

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

# Columns where a trunk wire may run north or south past the keep-outs: their edges and the
# middles between neighbouring edges, such as the spine's centre
set edges [lsort -integer -unique [concat {*}[lmap box $::clock_keepouts { list [lindex $box 0] [lindex $box 2] }]]]
set ::clock_ways $edges
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  lappend ::clock_ways [expr {($left + $right) / 2}]
}

# Move a point out of any keep-out, to its nearest edge, or only east or west
proc clock_free_point {x y {axis xy}} {
  foreach box $::clock_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y]]
    if {$axis eq "xy"} {
      lappend moves [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]
    }
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# Place a trunk buffer and give it an output net
proc clock_trunk_buffer {block x y {axis xy}} {
  lassign [clock_free_point $x $y $axis] x y
  set index [incr ::clock_trunk_count]
  set inst [odb::dbInst_create $block $::clock_buffer clock_trunk_$index]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_trunk_net_$index]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return [list $inst $net]
}

# Whether a run north or south at x between two heights crosses no keep-out
proc clock_open_column {x ya yb} {
  foreach box $::clock_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && max($ya, $yb) > $y0 && min($ya, $yb) < $y1} {
      return 0
    }
  }
  return 1
}

# Corners of a trunk wire, and whether each needs a buffer. Metal4, the clock's only vertical
# layer, is blocked over the SRAMs, so the wire runs north or south where that is clear: at one
# of its ends, as an L without a buffer at the corner, or else through the nearest clear column
# (the spine, or beside the macro block). A buffer half way up that column keeps the router
# there and lets the estimate see the detour. Repeaters placed on the straight line between the
# ends stood on the edges of the SRAMs, and a trunk net that ran straight north across the east
# column read 217 fF on the global route against 94 fF estimated.
proc clock_trunk_corners {x0 y0 x1 y1} {
  if {$y0 == $y1} {
    return {}
  }
  if {[clock_open_column $x0 $y0 $y1]} {
    return [expr {$x0 == $x1 ? {} : [list [list $x0 $y1 0]]}]
  }
  if {[clock_open_column $x1 $y0 $y1]} {
    return [list [list $x1 $y0 0]]
  }
  set best ""
  foreach x $::clock_ways {
    if {[clock_open_column $x $y0 $y1]} {
      set detour [expr {abs($x - $x0) + abs($x - $x1)}]
      if {$best eq "" || $detour < [lindex $best 0]} {
        set best [list $detour $x]
      }
    }
  }
  if {$best eq ""} {
    return [list [list $x0 $y1 0]]
  }
  set x [lindex $best 1]
  return [list [list $x $y0 0] [list $x [expr {($y0 + $y1) / 2}] 1] [list $x $y1 0]]
}

# Drive a pin at (x1 y1) from a net at (x0 y0) along the corners above, with a repeater at every
# step along the way and a buffer at each corner that needs one
proc clock_trunk_wire {block net x0 y0 x1 y1 iterm} {
  set points [concat [list [list $x0 $y0 1]] [clock_trunk_corners $x0 $y0 $x1 $y1] [list [list $x1 $y1 1]]]

  # Cut the way into stretches that end at a buffered corner
  set stretches {}
  set stretch [list [lindex $points 0]]
  foreach point [lrange $points 1 end] {
    lappend stretch $point
    if {[lindex $point 2]} {
      lappend stretches $stretch
      set stretch [list $point]
    }
  }

  # Place the repeaters of each stretch at equal lengths along it, and the buffer at its end
  # unless it ends at the pin
  set count [llength $stretches]
  foreach stretch $stretches {
    incr count -1
    set lengths {}
    set length 0.0
    foreach a [lrange $stretch 0 end-1] b [lrange $stretch 1 end] {
      set part [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
      lappend lengths $part
      set length [expr {$length + $part}]
    }
    set steps [expr {int(ceil($length / double($::clock_repeater_step)))}]
    set last [expr {$count ? $steps : $steps - 1}]
    for {set step 1} {$step <= $last} {incr step} {
      set along [expr {$length * $step / $steps}]
      foreach a [lrange $stretch 0 end-1] b [lrange $stretch 1 end] part $lengths {
        if {$along <= $part || $b eq [lindex $stretch end]} {
          break
        }
        set along [expr {$along - $part}]
      }
      set share [expr {$part > 0 ? $along / $part : 1.0}]
      set axis [expr {[lindex $a 1] == [lindex $b 1] ? "x" : "xy"}]
      lassign [clock_trunk_buffer $block [expr {[lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])}] \
        [expr {[lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])}] $axis] inst next
      [$inst findITerm A] connect $net
      set net $next
    }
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

# Build the trunk by quartering the hubs: a branch buffer drives up to four smaller groups. It
# stands at the point of its group's box nearest to its parent, so that no path to a hub turns
# back. At the group's mean, which the median cuts can pull to the far end of a long strip, the
# mean path from the root to a hub was 2,841 um against 1,799 um.
proc clock_trunk_branch {block net x0 y0 points} {
  if {[llength $points] == 1} {
    lassign [lindex $points 0] x y iterm
    clock_trunk_wire $block $net $x0 $y0 $x $y $iterm
    return
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set x [expr {min(max($x0, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
  set y [expr {min(max($y0, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
  lassign [clock_free_point $x $y] x y
  lassign [clock_trunk_buffer $block $x $y] inst branch
  clock_trunk_wire $block $net $x0 $y0 $x $y [$inst findITerm A]
  foreach group [clock_trunk_quarters $points] {
    clock_trunk_branch $block $branch $x $y $group
  }
}

# Split a set of points in up to four groups
proc clock_trunk_quarters {points} {
  set groups {}
  foreach half [clock_trunk_halves $points] {
    if {[llength $half] > 1} {
      lappend groups {*}[clock_trunk_halves $half]
    } elseif {[llength $half]} {
      lappend groups $half
    }
  }
  return $groups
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

# Root buffer at the clock pin, then the trunk down to the hubs. The root buffer drives the first
# four groups itself: a branch buffer for all the ends stood on the nearest end's row, 193 um
# up the spine, and added a stage to every path.
set pin [lindex [[$block findBTerm $clock_port] getBPins] 0]
set box [$pin getBBox]
set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
set root_y [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
lassign [clock_trunk_buffer $block $root_x $root_y] root trunk
[$root findITerm A] connect $root_net
foreach group [clock_trunk_quarters $ends] {
  clock_trunk_branch $block $trunk $root_x $root_y $group
}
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
