# Power grid

# Connect the cell supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Connect the SRAM supplies
# The kit's patterns miss the SRAM pins, whose names end in '!', so connect them by name.
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: Metal1 followpins, horizontal Metal5 and vertical TopMetal1 stripes,
# with the TopMetal1 stripes as block pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 100.0 -spacing 46.0 -offset 20.0
# Metal5 runs parallel to the followpins, so each stripe lies in the middle of a row, between a
# VDD and a VSS rail, and joins the grid only where the TopMetal1 stripes cross it. A stripe
# over a rail of its own net and joined to it along its length was a via array the length of the
# core, which closed Metal2 to Metal4 to vertical routing on its whole width. One wide enough to
# cover rails of both nets cuts off the other net's via stacks, and pdngen stops with PDN-0179.
# The pitch is 26 rows (98.28 um), and 13 rows (49.14 um) between the VDD and VSS stripes.
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 98.28 -spacing 47.14 -offset 28.35
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Build the SRAM grid
# The SRAM supply pins are upright Metal4 bars: VDD! in a band next to the pin edge
# (47.0 um on the 512x32, 38.8 um on the 256x32), VDDARRAY! above it and VSS! full height.
# A VDD stripe every 30 um, 3 um wide, lands whole in any band of 33 um or more, so every
# macro gets stripes over both VDD bands in either orientation.
set sram_masters [list $::env(BUFFER_MACRO) $::env(SLOT_MACRO)]
define_pdn_grid -name sram -macro -cells $sram_masters -halo {2.0 2.0} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 30.0 -spacing 12.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
