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
# Sized for 1.5 mm2 of cells after the tree and repair, 52% with the 1.255 mm2 of macros, 1.5:1
export DIE_AREA = 0 0 2835 1890
export CORE_AREA = 10.08 11.34 2824.92 1878.66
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
export HOLD_SLACK_MARGIN = 0.05

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Reports
export SKIP_REPORT_METRICS = 1

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
# No timing or electrical repair at global routing: the post-route repair makes them on the
# extracted wires and routes the design again from nothing. In run 10 the incremental global route
# after this stage's design repair (759 buffers) ran over 70 minutes without finishing, and
# dropped the double-width rule of clock trunk nets to make room (GRT-0273).
export SKIP_INCREMENTAL_REPAIR = 1

# Finishing
# Plain filler cells only: decap cells break Metal1 spacing (M1.b) beside some cells. They go in
# after detailed routing, since the antenna repair that follows the router has to place diodes.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_detail_route.tcl
# The post-route repair routes every net again and repairs antennas after that route, so the
# routing stage leaves antennas to it: in run 07 its five rounds took 1 h 32 min, and in run 08 the
# repair's detailed route started over as from global routing.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Post-route repair
# flow/eco.tcl repairs the routed database on its extracted parasitics (margins in percent of the
# limits for slew and capacitance, in ns for slack) and then reroutes the nets that it changed.
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
export ECO_SETUP_MARGIN = 0.05
export ECO_SETUP_ROUNDS = 3
# Rounds of repair and legalization outside the SRAM block, and the legalizer's reach in um (x y):
# a cell over the middle of the block is about 550 um from the nearest rows outside it
export ECO_PLACE_ROUNDS = 2
export ECO_MAX_DISPLACEMENT = 3000 600
# The masters of the SRAM block that the repair's cells are kept out of: the eight buffer SRAMs
export ECO_BLOCK_MASTERS = RM_IHPSG13_2P_512x32_c2_bm_bist
export ECO_HOLD_MARGIN = 0.1
export ECO_ANTENNA_ROUNDS = 5
# Antenna repair at the repair's global route takes the rule's ratio less this many percent
export ECO_GRT_ANTENNA_MARGIN = 25
