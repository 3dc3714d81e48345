# Hand-off abstract and netlist check

set directory $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
set design coconut_btr
puts "Handoff check: $view of $directory"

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
  foreach corner {slow typ fast} {
    read_liberty $directory/${design}_$corner.lib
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
