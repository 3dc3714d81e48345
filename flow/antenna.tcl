# One antenna round on a routed database, in a session of its own: reads ECO_INPUT (.odb, .sdc)
# and writes ECO_OUTPUT, and the count of nets still over the ratio to
# REPORTS_DIR/ECO_OUTPUT_antennas.count. The Makefile runs up to three rounds, each in a session
# of its own.
#
# Why the routed nets break the ratio that the global route met (check_antennas on run 20's
# databases, pin by pin): of the 259 pin and layer pairs over the ratio on the routed database,
# 200 were protected on the global route, where a gate's Metal3 or Metal4 guide joins its
# driver's output (or a diode) at that layer and the limit rises with that diffusion area
# (12,648 to 22,496 here). The detailed route joins such a gate to its driver only on a higher
# layer, so the long wire at the lower layer counts against the unprotected limit of 200
# (median ratio 341, up to 2,054). 22 pairs were unprotected on both and the routed wire is
# longer on the lower layer (1.0 to 12 times the global route's ratio); 37 have no pair on the
# global route. A larger margin on the global route does not reach the first kind.

# The round puts new diodes on the nets over the ratio (repair_antennas, which removes those
# nets' wires), global-routes the nets without wires alone and routes them in detail. Every
# other cell stays LOCKED while repair_antennas legalizes its diodes. Each round needs a session
# that has run no global route: after one (the post-route repair's, or an earlier round's),
# repair_antennas left many more nets without wires than it repaired, and the global route then
# detoured them (run 20, inside the repair's session: 1,882 nets routed for 208 over the
# ratio; on run 20's final database, a second round in the first round's session: 90 nets
# without wires for 6 over the ratio).

source $::env(SCRIPTS_DIR)/load.tcl
set eco_in $::env(ECO_INPUT)
set eco_out $::env(ECO_OUTPUT)
load_design $eco_in.odb $eco_in.sdc
set block [ord::get_db_block]
file delete -force $::env(REPORTS_DIR)/${eco_out}_drc.rpt

# Detailed routing arguments of the routing stage
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

proc antenna_unwired {} {
  set names {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

remove_fillers
set unwired [antenna_unwired]
if {[llength $unwired]} {
  error "Antenna: [llength $unwired] nets of the input have no wires, such as [lrange $unwired 0 4]"
}

set violations [check_antennas -report_file $::env(REPORTS_DIR)/${eco_out}_antennas_in.log]
puts "Antenna: $violations nets over the ratio"
if {$violations} {
  set before [llength [$block getInsts]]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd repair_antennas -diode_only -iterations 1 -ratio_margin $::env(GRT_ANTENNA_MARGIN)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set diodes [expr {[llength [$block getInsts]] - $before}]
  check_placement -verbose
  set unwired [antenna_unwired]
  puts "Antenna: $diodes diodes, [llength $unwired] nets without wires"
  if {[llength $unwired] > 2 * $violations} {
    error "Antenna: [llength $unwired] nets lost their wires for $violations over the ratio"
  }
  if {[llength $unwired]} {
    source $::env(FASTROUTE_TCL)
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_${eco_out}.rpt
    log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/${eco_out}_drc.rpt -verbose 1 {*}$route_args
  }
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/${eco_out}_antennas.log]
  puts "Antenna: $violations nets over the ratio after $diodes diodes"
}
set count [open $::env(REPORTS_DIR)/${eco_out}_antennas.count w]
puts $count $violations
close $count

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "Antenna: the design has unrouted nets"
}
if {![file exists $::env(REPORTS_DIR)/${eco_out}_drc.rpt]} {
  file copy $::env(ECO_INPUT_DRC) $::env(REPORTS_DIR)/${eco_out}_drc.rpt
}

# Write before any extraction
write_db $::env(RESULTS_DIR)/$eco_out.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$eco_out.sdc
