# Abstract and netlists of the block

set output $::env(HANDOFF_OUTPUT)
set design coconut_btr
puts "Handoff views: reading $::env(HANDOFF_DB)"
read_db $::env(HANDOFF_DB)

# Write the abstract without antenna data
# Every layer that holds a shape is blocked whole outside the pins, so that the chip routes
# over the block on TopMetal2 only.
set abstract $::env(HANDOFF_ABSTRACT)
write_abstract_lef -bloat_occupied_layers $abstract
puts "Handoff views: wrote $abstract"

# Write the netlists, without and with supply pins
# Filler cells are left out. Antenna diodes stay, since they load their nets.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $output/$design.v
write_verilog -include_pwr_gnd -remove_cells $fillers $output/$design.pg.v
puts "Handoff views: wrote $output/$design.v and $output/$design.pg.v"
