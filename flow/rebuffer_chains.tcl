# Rebuffer chains

# repair_timing can string dozens of sg13g2_buf_1 rebuffer cells in series on one net. The
# repair sees them stacked on one spot with no wire, and legalization then spreads them: in run
# 13 a chain of 58 cost the timing loop 1.08 ns after placement. Remove every series of three or
# more rebuffer cells in which each drives only the next, and repair again without new buffers.
# Rebuffer trees, in which a cell drives several loads, stay.
proc rebuffer_next {inst} {
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} {
    return ""
  }
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] != 1 || [llength [$output getBTerms]]} {
    return ""
  }
  set next [[lindex $sinks 0] getInst]
  if {[info exists ::rebuffer_cells([$next getName])]} {
    return [$next getName]
  }
  return ""
}

proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  array unset ::rebuffer_cells
  foreach inst [$block getInsts] {
    if {[string match *rebuffer* [$inst getName]] &&
        [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set ::rebuffer_cells([$inst getName]) $inst
    }
  }

  # Link each cell to the one it alone drives
  array set next {}
  array set previous {}
  foreach name [array names ::rebuffer_cells] {
    set following [rebuffer_next $::rebuffer_cells($name)]
    if {$following ne ""} {
      set next($name) $following
      set previous($following) $name
    }
  }

  # Walk each series from its head
  set members {}
  set chains 0
  foreach name [lsort [array names next]] {
    if {[info exists previous($name)]} {
      continue
    }
    set chain [list $name]
    while {[info exists next([lindex $chain end])]} {
      lappend chain $next([lindex $chain end])
    }
    if {[llength $chain] >= 3} {
      incr chains
      lappend members {*}$chain
    }
  }
  puts "Rebuffer chains: $chains series of three or more, [llength $members] cells"
  if {[llength $members]} {
    remove_buffers {*}$members
  }
  return [llength $members]
}
