# Routed parasitics for the post-route repair

# Extract in a session of its own: extract_parasitics drops the detailed router's minimum-area
# patches from the database in memory, so the repair reads the result as a file and never
# writes a database that was extracted (run 12 lost 19,093 patches that way).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc

# Extract with the kit's rules
set spef $::env(RESULTS_DIR)/$::env(ECO_INPUT)_extracted.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef

# Scale the capacitance per corner, as sign-off extracts the slow corner at maximum and the
# fast corner at minimum RC (the sign-off command's timing help, corners and parasitics)
foreach {corner scale} {slow 1.12 fast 0.88} {
  set scaled [file rootname $spef]_$corner.spef
  exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $scaled
  if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $scaled}]} {
    error "Extract: no capacitance unit line to scale in $spef"
  }
  puts "Extract: wrote $scaled"
}
