# Clock sink arrivals at one corner

# Read the corner and the database
foreach library $::env(CLOCK_REPORT_LIBERTY) {
  read_liberty $library
}
read_db $::env(CLOCK_REPORT_DATABASE)
source $::env(CLOCK_REPORT_RC)
if {$::env(CLOCK_REPORT_CLOCK_LAYERS) ne ""} {
  set_wire_rc -clock -layers $::env(CLOCK_REPORT_CLOCK_LAYERS)
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)

# Parasitics
if {$::env(CLOCK_REPORT_SPEF) ne ""} {
  read_spef $::env(CLOCK_REPORT_SPEF)
} else {
  estimate_parasitics -placement
}
puts "clock_report: $::env(CLOCK_REPORT_CORNER): design loaded"

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set out [open $::env(CLOCK_REPORT_OUT) w]

# Pins with a setup or hold check against the clock
set checked [dict create]
foreach pin [all_registers -clock_pins] {
  dict set checked [get_full_name $pin] 1
}

# Walk each clock from its port, a level at a time. An entry is {net depth driver inversions}.
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "clock $name has [llength $sources] sources, one port expected"
  }
  set port [lindex $sources 0]
  set port_name [get_full_name $port]
  # The timer gives no net for a top-level port, so look it up in the database
  set root [get_nets [[[$block findBTerm $port_name] getNet] getName]]
  set edge_late [get_property $port arrival_max_rise]
  set edge_early [get_property $port arrival_min_rise]
  puts $out "clock $name $port_name [get_property $clock is_propagated]"

  set level [list [list $root 0 $port_name 0]]
  set visited [dict create]
  while {[llength $level]} {
    set following {}
    foreach entry $level {
      lassign $entry net depth driver inversions
      set net_name [get_full_name $net]
      if {[dict exists $visited $net_name]} {
        continue
      }
      dict set visited $net_name 1
      # Top-level ports on the net are its source, not loads
      set loads {}
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_cells -quiet -of_objects $pin] ne ""} {
          lappend loads $pin
        }
      }
      puts $out "net $net_name $driver [llength $loads] $depth"

      foreach pin $loads {
        set inst [get_cells -of_objects $pin]
        set inst_name [get_full_name $inst]
        set buffer [get_property $inst is_buffer]
        set inverter [get_property $inst is_inverter]
        set gate [get_property $inst is_clock_gate]

        # List antenna diodes apart from the sinks. They load the net and count in its fanout, but take no clock.
        if {[[[sta::sta_to_db_inst $inst] getMaster] getType] eq "CORE_ANTENNACELL"} {
          puts $out "diode [get_full_name $pin] $net_name"
          continue
        }

        # Sinks end the walk
        if {!$buffer && !$inverter && !$gate} {
          set pin_name [get_full_name $pin]
          set kind [expr {[get_property $inst is_memory] ? "macro" : ([dict exists $checked $pin_name] ? "register" : "other")}]
          set late [get_property $pin arrival_max_rise]
          set early [get_property $pin arrival_min_rise]
          if {$late ne "" && $early ne ""} {
            set late [expr {$late - $edge_late}]
            set early [expr {$early - $edge_early}]
          } else {
            set late none
            set early none
          }
          puts $out "sink $pin_name $kind $depth $net_name $late $early [dict exists $checked $pin_name] $inversions"
          continue
        }

        # Buffers, inverters and clock gates pass the walk on
        set role [expr {$gate ? "gate" : "buffer"}]
        set arrival [get_property $pin arrival_max_rise]
        set arrival [expr {$arrival eq "" ? "none" : $arrival - $edge_late}]
        set location [[sta::sta_to_db_inst $inst] getLocation]
        set x [expr {[lindex $location 0] / double($microns)}]
        set y [expr {[lindex $location 1] / double($microns)}]
        puts $out "cell $inst_name $role [get_property $inst ref_name] [expr {$depth + 1}] $x $y $net_name $arrival"
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
          set output_net [get_nets -quiet -of_objects $output]
          if {$output_net ne "" && $output_net ne "NULL"} {
            lappend following [list $output_net [expr {$depth + 1}] $inst_name [expr {$inversions + $inverter}]]
          }
        }
      }
    }
    set level $following
  }
}
close $out
puts "clock_report: $::env(CLOCK_REPORT_CORNER): done"
