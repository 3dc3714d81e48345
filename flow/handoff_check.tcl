# Hand-off abstract and netlist check

set directory $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
set design coconut_btr
puts "Handoff check: $view of $directory"

# Antenna statements of each pin in a LEF file, keyed by keyword and layer
proc antenna_statements {path} {
  set statements {}
  set pin ""
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*PIN (\S+)$} $line -> name]} {
      set pin $name
      dict set statements $pin {}
    } elseif {$pin ne "" && [regexp {^\s*END (\S+)$} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*(ANTENNA\w+AREA) (\S+)(?: LAYER (\S+))? ;} $line -> keyword value layer]} {
      dict set statements $pin "$keyword $layer" $value
    }
  }
  close $channel
  return $statements
}

# Read the kit's layers and cells
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}

if {$view eq "abstract"} {

  # Read the abstract
  read_lef $directory/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "Handoff check: $design.lef defines no master $design"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "Handoff check: master %s, class %s, %.3f x %.3f um" $design [$master getType] \
          [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]

  # Read the pins' antenna data back as odb holds it
  # odb's Tcl interface returns no antenna lists, so odb writes the master out again.
  set held_lef $directory/logs/${design}_antenna.lef
  odb::write_macro_lef [$master getLib] $held_lef
  set held [antenna_statements $held_lef]
  set written [antenna_statements $directory/$design.lef]

  # Compare each signal pin's values with those written by the generator
  set missing {}
  set differing {}
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    lappend names $name
    set required [expr {[$mterm getIoType] eq "INPUT" ? "ANTENNAGATEAREA" : "ANTENNADIFFAREA"}]
    set held_pin [expr {[dict exists $held $name] ? [dict get $held $name] : {}}]
    set written_pin [expr {[dict exists $written $name] ? [dict get $written $name] : {}}]
    if {![llength [dict filter $held_pin key "$required *"]]} {
      lappend missing $name
      continue
    }
    if {[lsort [dict keys $held_pin]] ne [lsort [dict keys $written_pin]]} {
      lappend differing $name
      continue
    }
    # odb writes six significant digits
    dict for {key value} $written_pin {
      if {abs($value - [dict get $held_pin $key]) > 1e-5 * max(abs($value), 0.1)} {
        lappend differing $name
        break
      }
    }
  }

  # Show a few pins, as written and as odb holds them
  set names [lsort -dictionary $names]
  set step [expr {max(1, [llength $names] / 6)}]
  for {set index 0} {$index < [llength $names]} {incr index $step} {
    set name [lindex $names $index]
    if {![dict exists $held $name]} {
      continue
    }
    dict for {key value} [dict get $held $name] {
      set text [expr {[dict exists $written $name $key] ? [dict get $written $name $key] : "none"}]
      puts "Handoff check: $name [join $key { on }]: written $text, read $value"
    }
  }
  if {[llength $missing]} {
    set listed [join [lrange $missing 0 9] {, }]
    error "Handoff check: [llength $missing] signal pins without antenna values: $listed"
  }
  if {[llength $differing]} {
    set listed [join [lrange $differing 0 9] {, }]
    error "Handoff check: [llength $differing] pins whose antenna values odb reads otherwise: $listed"
  }
  puts "Handoff check: antenna values of [llength $names] signal pins read back as written"

  set signal_pins 0
  set supply_pins {}
  set widths {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supply_pins "$name ([llength [[lindex [$mterm getMPins] 0] getGeometry]] shapes)"
      continue
    }
    incr signal_pins
    set direction [string map {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      set width [expr {[dict exists $widths $bus] ? [lindex [dict get $widths $bus] 1] : 0}]
      dict set widths $bus [list $direction [expr {max($bit + 1, $width)}]]
    } else {
      dict set widths $name [list $direction 0]
    }
  }
  puts "Handoff check: $signal_pins signal pins, supply pins [join $supply_pins {, }]"
  set obstructions {}
  foreach box [$master getObstructions] {
    lappend obstructions [[$box getTechLayer] getName]
  }
  puts "Handoff check: obstructions on [join [lsort -unique $obstructions] {, }]"

  # Write a top that holds one block
  set top $directory/logs/${design}_top.v
  set channel [open $top w]
  puts $channel "module ${design}_top ("
  puts $channel "  [join [dict keys $widths] ",\n  "]"
  puts $channel ");"
  dict for {name port} $widths {
    lassign $port direction width
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $channel "  $direction $range$name;"
  }
  set connections [lmap name [dict keys $widths] { string cat ".$name" "($name)" }]
  puts $channel "  $design u_block ("
  puts $channel "    [join $connections ",\n    "]"
  puts $channel "  );"
  puts $channel "endmodule"
  close $channel

  # Link the top to the abstract and the Liberty views
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  foreach mode {func shift} {
    foreach corner {slow typ fast} {
      read_liberty $directory/${design}_${mode}_$corner.lib
    }
  }
  read_verilog $top
  link_design ${design}_top
  set block [ord::get_db_block]
  puts "Handoff check: top ${design}_top linked, [llength [$block getInsts]] instance, [llength [$block getBTerms]] ports"

} else {

  # Link the block's own netlist
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_verilog $directory/$::env(HANDOFF_NETLIST)
  link_design $design
  set block [ord::get_db_block]
  set count [dict create]
  foreach inst [$block getInsts] {
    dict incr count [[$inst getMaster] getType]
  }
  puts "Handoff check: $design linked, [llength [$block getInsts]] instances ($count), [llength [$block getBTerms]] ports"
}
