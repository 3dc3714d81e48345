# Rebuffer chains and antenna margin at global routing

# Remove rebuffer chains that the repair at global routing strung, and route their nets again
source $::env(FLOW_DIR)/rebuffer_chains.tcl
global_route -start_incremental
set removed [remove_rebuffer_chains]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_chains.rpt

# Repair setup again without new buffers where the chains held it
estimate_parasitics -global_routing
if {$removed && [sta::worst_slack_cmd max] < 0} {
  global_route -start_incremental
  repair_timing_helper -setup -sequence "unbuffer,sizeup,swap,clone"
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_chain_repair.rpt
  estimate_parasitics -global_routing
}

# Repair antennas on the global route with diodes only (the stock step, which prefers jumpers
# that the detailed router does not keep, is off in the configuration), against a ratio
# tightened by GRT_ANTENNA_MARGIN percent: each antenna round after the detailed route routes
# again.
repair_antennas -diode_only -iterations 5 -ratio_margin $::env(GRT_ANTENNA_MARGIN)
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
