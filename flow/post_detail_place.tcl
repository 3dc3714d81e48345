# Grid check

# Every cell and SRAM supply pin must reach the block pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_grid_$net.rpt
}
