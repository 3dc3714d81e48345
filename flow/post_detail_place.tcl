# Reset and scan-enable trees, placement timing repair and grid check

# Rebuild the reset and scan_en nets as balanced trees of strong buffers
# The detailed placement stage sources the platform's wire parasitics again: take the corners' ones
source $::env(LAYER_PARASITICS_FILE)

source $::env(FLOW_DIR)/fanout_trees.tcl

# Repair setup on the placed design with placement parasitics, so that placed
# timing is judged after the usual placement optimization, then legalize again.
# Hold scan_en at its functional value for this repair: its shift paths have
# 40 ns at 25 MHz and need no setup repair at the core clock.
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
detailed_placement

# Remove rebuffer chains and repair again without new buffers
source $::env(FLOW_DIR)/rebuffer_chains.tcl
if {[remove_rebuffer_chains]} {
  estimate_parasitics -placement
  repair_timing_helper -setup -sequence "unbuffer,sizeup,swap,clone"
  detailed_placement
}
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Every cell and SRAM supply pin must reach the block pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_grid_$net.rpt
}
