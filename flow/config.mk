# Coconut-BTR flow settings

# Design
export DESIGN_NAME = coconut_btr
export PLATFORM = ihp-sg13g2
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE = constraints/coconut_btr_func.sdc
export FLOW_SDC = $(SDC_FILE)
export FLOW_DIR = flow
export FLOORPLAN_DIR = $(WORK_HOME)/floorplan
# The flow times shift and capture in one run, so its SDC leaves scan_en free
export SCAN_ENABLE_FREE = 1

# SRAM views
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BUFFER_MACRO = RM_IHPSG13_2P_512x32_c2_bm_bist
SLOT_MACRO = RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(BUFFER_MACRO).lef $(SRAM_VIEWS)/lef/$(SLOT_MACRO).lef
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(BUFFER_MACRO).gds $(SRAM_VIEWS)/gds/$(SLOT_MACRO).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(BUFFER_MACRO)_slow_1p08V_125C.lib $(SRAM_VIEWS)/lib/$(SLOT_MACRO)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(BUFFER_MACRO)_fast_1p32V_m55C.lib $(SRAM_VIEWS)/lib/$(SLOT_MACRO)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(BUFFER_MACRO)_typ_1p20V_25C.lib $(SRAM_VIEWS)/lib/$(SLOT_MACRO)_typ_1p20V_25C.lib
export BUFFER_MACRO SLOT_MACRO

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)
# Estimated wire parasitics scaled to the corners' RC, as sign-off extracts them
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8680
# Booth recoding takes 6% of the cells out and shortens the multipliers
export SYNTH_ARGS = -booth

# Floorplan
# Sized for the 1.600 mm2 of cells of the routed run 12 and the 1.255 mm2 of macros at 52%:
# a core of 5.49 mm2, 1.5:1. The core holds 5,989 sites of 0.48 um and 504 rows of 3.78 um
# (5.477 mm2); the die is 5.587 mm2.
export DIE_AREA = 0 0 2895 1930
export CORE_AREA = 10.08 11.34 2884.80 1916.46
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export IO_CONSTRAINTS = $(FLOORPLAN_DIR)/pins.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 20 20
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/post_macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
# Global placement without timing rounds. In its second timing round the placer's trial
# buffering stops this OpenROAD build on main's netlist with [CRITICAL RSZ-2008] (wire step
# options empty) at the carrier select of the matched filter's coefficients, on 4 and 8
# threads alike (runs 34 and 35). Without the rounds the same netlist read -0.01 ns and TNS
# -0.03 ns after detailed placement's repair, against -0.02 ns and -0.02 ns with one round, and
# the placer took 2 minutes instead of 28 (run 35).
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl

# Clock tree
# The hooks build the trunk and balance it, and the stock builder makes the trees of the hubs and
# gates below it. CTS_ARGS replaces the cluster and distance variables, so every flag is given:
# leaves of 8 sinks at most for the fanout limit, and no CTS rule, since the trunk gets its own.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 300 -apply_ndr none
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# A hold margin of 0.05 ns left misses of up to 0.084 ns at sign-off at the SRAM data inputs
# (run 12), so the repairs keep 0.1 ns
export HOLD_SLACK_MARGIN = 0.1

# Repair margins
# Setup, slew and capacitance margins of every repair, for the gap between estimated and
# extracted wires
export SETUP_SLACK_MARGIN = 0.1
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Reports
export SKIP_REPORT_METRICS = 1

# Global routing
# The stock stage's later incremental routes stop on any overflow, so the first route gets its
# thirty rounds
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
# No timing or electrical repair at global routing. With the overflow that the first route leaves
# in channel B, the incremental global route after the repair's 131 buffers ran on one thread
# for over ten minutes without an end (run 15), as in run 10. The clock tree stage repairs on
# the fitted estimates (+0.10 ns setup and hold in run 15), and the post-route repair takes the
# rest on the extracted wires.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
# Antenna repair at global routing with diodes only, against a ratio tightened by this many
# percent, in the hook. With the stock rounds alone, 124 nets broke the rule after the detailed
# route (run 12). The stock rounds repair most nets with jumpers, which live only in the global
# route: run 15 repaired 266 nets with 335 jumpers and 17 nets with diodes, and its detailed
# route then left 225 nets over the ratio, which the routing stage's rounds took hours to repair
# (run 16). A diode is a cell, so the detailed router keeps it.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export GRT_ANTENNA_MARGIN = 25

# Finishing
# Plain filler cells only: decap cells break Metal1 spacing (M1.b) beside some cells. They go in
# after detailed routing, since the antenna repair that follows the router has to place diodes.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_detail_route.tcl
# No antenna rounds in the routing stage: the stage writes its database only after its last
# round, and in run 16 the three rounds (225, 56 and 24 nets) took over three hours after a
# first route of 37 minutes, their tails at the east mouths of channels A and B. The stage now
# writes the first route, and the antenna rounds run in the post-route repair after its reroute
# (ECO_ANTENNA_ROUNDS), so that the routed database can be read before any round.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Post-route repair
# flow/eco.tcl repairs what the extracted routed database still misses, with margins in percent
# of the limits for slew and capacitance and in ns for slack, and routes only the nets that it
# changed. The Makefile runs passes until one finds nothing to repair (at most ECO_PASSES),
# each followed by antenna rounds.
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
# A mending buffer for a driver whose loads spread farther than this (um) stands half way to
# the far loads (flow/eco.tcl)
export ECO_MEND_SPLIT = 300
# Setup margin: after run 18's repair read +0.039 ns on its estimates, sign-off read -0.054 ns
# on the rerouted database (run 19)
export ECO_SETUP_MARGIN = 0.1
export ECO_HOLD_MARGIN = 0.1
# Antenna rounds follow the repair passes, each in a session of its own (flow/antenna.tcl; the
# Makefile's ANTENNA_ROUNDS). Inside the repair's session on run 20's rebuilt database three
# rounds took the nets over the ratio from 208 to 13, but each round's global route took about
# 1,900 nets and detoured them (setup -1.043 ns and 160 slew misses, against -0.218 ns and 50
# before it).
