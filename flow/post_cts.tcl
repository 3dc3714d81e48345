# Timing after the clock tree

# Port budgets follow the built tree, so read the constraints again with propagated clocks
# before the repair that the stock step was told to skip.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Report the tree before repair
report_clock_latency -clock clk
puts "Mean clk arrival at the registers: [mean_clock_arrival clk slow] ns (slow), [mean_clock_arrival clk fast] ns (fast)"

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the result
report_worst_slack -max
report_worst_slack -min
report_tns
