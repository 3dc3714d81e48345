# Balanced buffer trees for the reset and scan-enable nets
#
# The placement-stage design repair buffers a net of 12,000 loads as a chain of
# small buffers, twelve levels deep, and the post-tree repair does not rebuild it:
# the trial tree's recovery checks missed by 0.52 ns on such a chain (run 05).
# This hook takes those buffers out and builds a tree of strong buffers instead:
# the loads are halved across the longer side of their box until each group has
# at most eight, and each group's buffer sits at the centre of its loads, so
# every sink is the same number of levels below the root.
#
# Nets rebuilt: each reset that drives the flip-flops' RESET_B pins (the outputs
# of btr_reset_sync) and the scan_en port.

set ::tree_block [ord::get_db_block]
set ::tree_masters [lmap name {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} { [ord::get_db] findMaster $name }]
set ::tree_min_sinks 64
set ::tree_fanout 8
set ::tree_count 0

# Buffers and inverters are the cells that pass a net on; a tree holds buffers only
set ::tree_buffers [dict create]
foreach lib_cell [get_lib_cells */*] {
  if {[get_property $lib_cell is_buffer]} {
    dict set ::tree_buffers [get_name $lib_cell] 1
  }
}

proc tree_is_buffer {inst} {
  return [expr {![[$inst getMaster] isBlock] && [dict exists $::tree_buffers [[$inst getMaster] getName]]}]
}

# The sink pins below a net, through its buffers, and the buffers passed
proc tree_walk {net} {
  set sinks {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[tree_is_buffer $inst] && ![llength [[[$inst findITerm X] getNet] getBTerms]]} {
      lappend buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [tree_walk [$output getNet]] more passed
          lappend sinks {*}$more
          lappend buffers {*}$passed
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return [list $sinks $buffers]
}

# Split points {x y iterm} in two across the longer side of their box
proc tree_halves {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

# Groups of at most size points each, by repeated halving
proc tree_groups {points size} {
  set groups [list $points]
  set done {}
  while {[llength $groups]} {
    set group [lindex $groups 0]
    set groups [lrange $groups 1 end]
    if {[llength $group] > $size} {
      lappend groups {*}[tree_halves $group]
    } elseif {[llength $group]} {
      lappend done $group
    }
  }
  return $done
}

# Drive points {x y iterm} from a net through a tree built from the bottom up: the points are
# halved into groups of at most eight, each group gets a buffer at its centre, and the buffers
# are grouped the same way until eight or fewer are left for the net. Every sink is then the
# same number of levels below the net. The buffers grow with the level, since the groups and
# their wires do.
proc tree_build {net points} {
  set depth 0
  while {[llength $points] > $::tree_fanout} {
    set master [lindex $::tree_masters [expr {min($depth, [llength $::tree_masters] - 1)}]]
    incr depth
    set level {}
    foreach group [tree_groups $points $::tree_fanout] {
      set x [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
      set index [incr ::tree_count]
      set inst [odb::dbInst_create $::tree_block $master fanout_tree_$index]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set output [odb::dbNet_create $::tree_block fanout_tree_net_$index]
      [$inst findITerm X] connect $output
      foreach point $group {
        [lindex $point 2] connect $output
      }
      lappend level [list $x $y [$inst findITerm A]]
    }
    set points $level
  }
  foreach point $points {
    [lindex $point 2] connect $net
  }
}

# Take the buffers off a net and build its tree
proc tree_rebuild {net} {
  lassign [tree_walk $net] sinks buffers
  if {[llength $sinks] < $::tree_min_sinks} {
    return
  }
  set points {}
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    $iterm disconnect
  }
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {[$iterm isOutputSignal] && $other ne "NULL"} {
        $iterm disconnect
        odb::dbNet_destroy $other
      }
    }
    odb::dbInst_destroy $inst
  }
  set before $::tree_count
  tree_build $net $points
  puts "Fanout tree: [$net getName], [llength $sinks] sinks, [llength $buffers] buffers taken off, [expr {$::tree_count - $before}] placed"
}

# The reset nets: the nets that the reset synchronizers drive
set tree_nets {}
foreach inst [$::tree_block getInsts] {
  set name [$inst getName]
  if {![string match u_core_reset/* $name] && ![string match u_ring_reset/* $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set other [[$load getInst] getName]
      if {[$load isInputSignal] && ![string match u_core_reset/* $other] && ![string match u_ring_reset/* $other]} {
        lappend tree_nets $net
        break
      }
    }
  }
}
# scan_en keeps its input buffer, so the tree starts at that buffer's output
set port_net [[$::tree_block findBTerm scan_en] getNet]
foreach load [$port_net getITerms] {
  if {[$load isInputSignal] && [tree_is_buffer [$load getInst]]} {
    set port_net [[[$load getInst] findITerm X] getNet]
    break
  }
}
lappend tree_nets $port_net
# In the order of their names: sorting the objects themselves sorts by address, which differs
# from run to run (runs 07 and 08 built the two reset trees in a different order)
foreach name [lsort -unique [lmap net $tree_nets { $net getName }]] {
  tree_rebuild [$::tree_block findNet $name]
}
global_connect
detailed_placement

# The top levels span the die: repair their slew and load, and size the driver of each root
estimate_parasitics -placement
repair_design_helper
detailed_placement
