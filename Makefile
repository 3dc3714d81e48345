# Coconut-BTR

FLOW_HOME ?= /opt/orfs/flow

# A check piped into tee still fails the target
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
# Threads of each stage, pinned: the placer, the router and the repairs give the same result
# only on the same thread count (run 07 used these)
FLOW_CORES = 8
ROUTE_CORES = 12
ECO_CORES = $(ROUTE_CORES)
NUM_CORES = $(FLOW_CORES)
PYTHON ?= python3
OPENROAD ?= openroad

# Flow build
FLOW_BUILD ?= build/flow
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/coconut_btr/base
FLOW_STAMPS = $(FLOW_BUILD)/stamps
FLOW_LOGS = $(abspath $(FLOW_BUILD))/logs/ihp-sg13g2/coconut_btr/base
FLOW_REPORTS = $(abspath $(FLOW_BUILD))/reports/ihp-sg13g2/coconut_btr/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(FLOW_RTL)"
STAMP = $(PYTHON) flow/stamp.py
SIGNOFF_CONFIG ?= signoff/coconut_btr.toml

# Inputs of each stage
SYNTH_INPUTS = flow/config.mk@Design,SRAM\ views,Corners,Synthesis constraints/coconut_btr_func.sdc $(FLOW_RTL)
FLOORPLAN_INPUTS = flow/config.mk@Design,SRAM\ views,Corners,Floorplan,Macros,Power\ grid,Placement,Routing flow/floorplan.py flow/settings.py flow/make_tracks.tcl \
	flow/fastroute.tcl flow/post_floorplan.tcl flow/post_macro_place.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS = flow/config.mk@Design,Corners,Placement,Repair\ margins,Routing constraints/coconut_btr_func.sdc flow/layer_rc.tcl flow/post_global_place.tcl flow/post_detail_place.tcl flow/fanout_trees.tcl flow/rebuffer_chains.tcl
GRT_INPUTS = flow/config.mk@Design,Corners,Clock\ tree,Repair\ margins,Routing,Global\ routing flow/layer_rc.tcl flow/fastroute.tcl flow/pre_global_route.tcl flow/post_global_route.tcl flow/rebuffer_chains.tcl constraints/coconut_btr_func.sdc
ROUTE_INPUTS = flow/config.mk@Design,Corners,Routing,Finishing flow/pre_detail_route.tcl
ECO_INPUTS = flow/config.mk@Design,Corners,Routing,Global\ routing,Finishing,Post-route\ repair flow/eco.tcl flow/extract.tcl flow/antenna.tcl \
	flow/layer_rc.tcl flow/fastroute.tcl flow/pre_global_route.tcl flow/pre_detail_route.tcl
FINAL_INPUTS = flow/config.mk@Design,Corners,Finishing
CTS_INPUTS = flow/config.mk@Design,Corners,Clock\ tree,Repair\ margins,Routing flow/layer_rc.tcl flow/pre_cts.tcl flow/post_cts.tcl flow/rebuffer_chains.tcl $(FLOW_BUILD)/floorplan/guides.tcl constraints/coconut_btr_func.sdc

.PHONY: synth floorplan place cts cts-trial grt route eco final early feed-points check-layout test-check-layout FORCE

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
cts-trial: cts
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
eco: $(FLOW_RESULTS)/5_4_eco.odb
final: $(FLOW_RESULTS)/6_final.gds

# Stamps change only with the content of their inputs
$(FLOW_STAMPS)/synth.sha: FORCE
	@$(STAMP) $@ $(SYNTH_INPUTS)

$(FLOW_STAMPS)/floorplan.sha: $(FLOW_RESULTS)/1_synth.odb FORCE
	@$(STAMP) $@ $< $(FLOORPLAN_INPUTS)

$(FLOW_STAMPS)/place.sha: $(FLOW_RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(PLACE_INPUTS)

$(FLOW_STAMPS)/cts.sha: $(FLOW_RESULTS)/3_place.odb FORCE
	@$(STAMP) $@ $< $(CTS_INPUTS)

$(FLOW_STAMPS)/grt.sha: $(FLOW_RESULTS)/4_cts.odb FORCE
	@$(STAMP) $@ $< $(GRT_INPUTS)

$(FLOW_STAMPS)/route.sha: $(FLOW_RESULTS)/5_1_grt.odb FORCE
	@$(STAMP) $@ $< $(ROUTE_INPUTS)

$(FLOW_STAMPS)/eco.sha: $(FLOW_RESULTS)/5_route.odb FORCE
	@$(STAMP) $@ $< $(ECO_INPUTS)

$(FLOW_STAMPS)/final.sha: $(FLOW_RESULTS)/5_4_eco.odb FORCE
	@$(STAMP) $@ $< $(FINAL_INPUTS)

# Synthesis
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Floorplan, macros, scan flops and power grid
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha
	$(PYTHON) flow/floorplan.py --config flow/config.mk --out $(FLOW_BUILD)/floorplan $(FLOW_RTL)
	$(ORFS) do-floorplan

# Placement and scan stitching
$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.sha
	$(ORFS) do-place

# Clock tree and its timing repair
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.sha
	$(ORFS) do-cts

# Global routing with timing and antenna repair
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/grt.sha
	$(ORFS) do-5_1_grt

# Filler cells, detailed routing and antenna repair
$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/route.sha
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Post-route repair in passes, each followed by antenna rounds, until a pass finds nothing to
# repair on its input or ECO_PASSES have run. Each repair pass extracts its input in a session of
# its own, repairs on those wires read as files, and routes the nets that it changed; it also
# reroutes the nets that the input's detailed route left with a marker, and keeps an input that
# misses nothing as it is. Each antenna round (flow/antenna.tcl) runs in a session of its own
# that has run no global route, until no net is over the ratio or ANTENNA_ROUNDS have run.
# The next pass mends what the last pass's new nets (timed on their placement estimate) and the
# antenna rounds' reroutes break: on run 20's final
# database one antenna round took the nets over the ratio from 209 to 6, and sign-off then read
# 32 slew and 11 capacitance misses and setup -0.129 ns; in run 21 the passes' inputs read
# setup -0.271, -0.478, -0.745 and -0.039 ns.
# OpenROAD reads a script as it runs it, so each pass runs a copy: an edit during a run cut
# a command in two (ECO_SCRIPTS).
ECO_PASS = $(ORFS) NUM_CORES=$(ECO_CORES) run
ECO_PASSES = 5
ANTENNA_ROUNDS = 3
ECO_SCRIPTS = $(abspath $(FLOW_BUILD))/eco_scripts
$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_STAMPS)/eco.sha
	rm -f $@ $(FLOW_RESULTS)/5_4_eco_*.odb $(FLOW_RESULTS)/5_4_antenna_*.odb
	mkdir -p $(ECO_SCRIPTS) && cp flow/extract.tcl flow/eco.tcl flow/antenna.tcl $(ECO_SCRIPTS)/
	in=5_route; \
	for pass in $$(seq 1 $(ECO_PASSES)); do \
		$(ECO_PASS) RUN_SCRIPT=$(ECO_SCRIPTS)/extract.tcl RUN_LOG_NAME_STEM=5_4_extract_$$pass ECO_INPUT=$$in || exit 1; \
		$(ECO_PASS) RUN_SCRIPT=$(ECO_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$pass ECO_INPUT=$$in \
			ECO_OUTPUT=5_4_eco_$$pass \
			ECO_INPUT_DRC=$(FLOW_REPORTS)/$${in}_drc.rpt || exit 1; \
		in=5_4_eco_$$pass; \
		if grep -q "^ECO: nothing to repair" $(FLOW_LOGS)/5_4_eco_$$pass.log; then break; fi; \
		for round in $$(seq 1 $(ANTENNA_ROUNDS)); do \
			out=5_4_antenna_$${pass}_r$$round; \
			$(ECO_PASS) RUN_SCRIPT=$(ECO_SCRIPTS)/antenna.tcl RUN_LOG_NAME_STEM=$$out ECO_INPUT=$$in \
				ECO_OUTPUT=$$out ECO_INPUT_DRC=$(FLOW_REPORTS)/$${in}_drc.rpt || exit 1; \
			in=$$out; \
			if [ "$$(cat $(FLOW_REPORTS)/$${out}_antennas.count)" = 0 ]; then break; fi; \
		done; \
	done; \
	cp $(FLOW_RESULTS)/$$in.sdc $(FLOW_RESULTS)/5_4_eco.sdc && cp $(FLOW_REPORTS)/$${in}_drc.rpt $(FLOW_REPORTS)/5_4_eco_drc.rpt && \
		cp $(FLOW_RESULTS)/$$in.odb $(FLOW_RESULTS)/5_4_eco.odb.tmp && mv $(FLOW_RESULTS)/5_4_eco.odb.tmp $@
	test -f $@

# Final database, netlist, parasitics and GDS, from the repaired database
$(FLOW_RESULTS)/6_final.gds: $(FLOW_STAMPS)/final.sha
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	$(ORFS) do-6_final.sdc do-6_report elapsed do-gds

# The final stage writes the database with the GDS
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.gds

# Constraints on the placed design
early: $(FLOW_RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $<

# Supply feed points for static IR drop
feed-points: $(FLOW_RESULTS)/2_floorplan.odb
	$(OPENROAD) -python -no_splash -exit flow/feed_points.py $< signoff/coconut_btr.feeds.toml

# Floorplan and scan targets on the placed design
check-layout: $(FLOW_RESULTS)/3_place.odb
	$(OPENROAD) -python -no_splash -exit flow/check_layout.py --config flow/config.mk $<

test-check-layout: $(FLOW_RESULTS)/3_place.odb
	$(PYTHON) tests/test_check_layout.py $<

# Own checks: reset values in four-state simulation, scan chain flush
.PHONY: four-state four-state-place scan-flush test-checks
four-state:
	$(PYTHON) scripts/four_state.py

four-state-place: $(FLOW_RESULTS)/3_place.odb
	$(PYTHON) scripts/four_state.py $<

scan-flush: $(FLOW_RESULTS)/3_place.odb
	$(PYTHON) scripts/scan_flush.py $<

test-checks: $(FLOW_RESULTS)/3_place.odb test-eco-margin
	$(PYTHON) tests/test_four_state.py $<
	$(PYTHON) tests/test_scan_flush.py $<

# The post-route repair's reader of pins within the slew and capacitance margins, on made-up
# reports
.PHONY: test-eco-margin
test-eco-margin:
	tclsh tests/test_eco_margin.tcl

# Reference model vectors and the testbench
.PHONY: cases bench function ci
cases:
	$(PYTHON) model/gen_cases.py

bench:
	tb/run.sh

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/function

# Continuous integration: function checks, the post-route repair's margin reader, the flow
# through placement, the placed design's constraints and floorplan
ci: function test-eco-margin early check-layout

# Workload power of a stage's database at the typical corner, from a simulation of its netlist:
# make power-estimate STAGE=4_cts (or 5_1_grt; POWER_DB names another database, POWER_SPEF
# gives extracted typical parasitics)
.PHONY: power-estimate test-power-estimate
STAGE ?= 4_cts
POWER_CORES = 3
POWER_DB ?= $(FLOW_RESULTS)/$(STAGE).odb
POWER_SPEF ?=
POWER_OUT ?= build/power/$(STAGE)
power-estimate: $(POWER_DB)
	mkdir -p $(POWER_OUT)
	$(PYTHON) flow/power_estimate.py $(POWER_DB) --out $(POWER_OUT) --cores $(POWER_CORES) \
		$(if $(POWER_SPEF),--spef $(POWER_SPEF)) | tee $(POWER_OUT).log

test-power-estimate: $(POWER_DB)
	$(PYTHON) tests/test_power_estimate.py $(POWER_DB) --activity $(POWER_OUT)/activity.tsv

# Layout picture of the placed design
.PHONY: picture
picture: $(FLOW_RESULTS)/3_place.odb
	$(OPENROAD) -python -no_splash -exit flow/layout_picture.py $< doc/images/placed.png

# Placed timing, slow corner, functional constraints
.PHONY: placed-timing
placed-timing: $(FLOW_RESULTS)/3_place.odb
	PLACED_DB=$< $(OPENROAD) -threads $(NUM_CORES) -no_splash -exit flow/report_placed.tcl | tee $(FLOW_BUILD)/placed_timing.log

# Sign-off: the whole run of the sign-off command on the final database and GDS, then the
# project's own checks of the final netlist: clock tree, floorplan and scan targets, scan flush
# through every chain and the four-state reset simulation; then revision B the same way, its ECO
# included, and the verdict of every own check.
#
# Each own check runs through scripts/own_check.py. A judged miss (exit 1 and the line that only
# the check's judgement prints, MISS_*) that signoff/pending lists under the check's make target
# lets make go on; a miss without its row, a crash, a missing input or a time-out stops it. The
# last step, own-verdict, ends make signoff with a failure while any own check fails or is listed,
# or a row stands under a check that passes: the design is signed off only when the sign-off
# command gives SIGNOFF PASS and every own check passes.
.PHONY: signoff signoff-run final-checks own-verdict clock-report-final check-layout-final scan-flush-final four-state-final
FINAL_DB = $(FLOW_RESULTS)/6_final.odb
OWN_STATUS = build/checks/status
OWN_CHECK = $(PYTHON) scripts/own_check.py --pending signoff/pending --status $(OWN_STATUS)
OWN_CHECKS = clock-report-final check-layout-final scan-flush-final four-state-final \
	clock-report-b check-layout-b scan-flush-b four-state-b
MISS_CLOCK = '^clock_report: took [0-9]+ s\nclock_report: FAIL$$'
MISS_LAYOUT = '^check_layout: FAIL, [0-9]+ violations$$'
MISS_SCAN = '^scan_flush: ([0-9]+ chains do not flush|the description differs from the netlist .*)\nscan_flush: FAIL$$'
MISS_FOUR_STATE = '^four_state: unknown or nonzero control outputs in the [A-Z]+ run\nfour_state: FAIL$$'

signoff:
	rm -rf $(OWN_STATUS)
	$(MAKE) --no-print-directory signoff-run final-checks signoff-b own-verdict

own-verdict:
	$(PYTHON) scripts/own_verdict.py --pending signoff/pending --status $(OWN_STATUS) $(OWN_CHECKS)

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, for a run whose figures
# are to be committed
SIGNOFF_ARGS ?=
signoff-run: $(FLOW_RESULTS)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)

# The clock report times the final database on the sign-off run's extraction
SIGNOFF_PARASITICS = build/signoff/coconut_btr/parasitics
final-checks: clock-report-final check-layout-final scan-flush-final four-state-final

clock-report-final: $(FLOW_RESULTS)/6_final.gds
	$(OWN_CHECK) $@ --log $(FLOW_BUILD)/clock_report_final.log --miss $(MISS_CLOCK) -- \
		$(PYTHON) scripts/clock_report.py $(FINAL_DB) --spef slow=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef \
		--spef fast=$(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef

check-layout-final: $(FLOW_RESULTS)/6_final.gds
	$(OWN_CHECK) $@ --log $(FLOW_BUILD)/check_layout_final.log --miss $(MISS_LAYOUT) -- \
		$(OPENROAD) -python -no_splash -exit flow/check_layout.py --config flow/config.mk --tolerance 1 $(FINAL_DB)

scan-flush-final: $(FLOW_RESULTS)/6_final.gds
	$(OWN_CHECK) $@ --log $(FLOW_BUILD)/scan_flush_final.log --miss $(MISS_SCAN) -- \
		$(PYTHON) scripts/scan_flush.py $(FINAL_DB) --build build/checks/scan_flush_final

four-state-final: $(FLOW_RESULTS)/6_final.gds
	$(OWN_CHECK) $@ --log $(FLOW_BUILD)/four_state_final.log --miss $(MISS_FOUR_STATE) -- \
		$(PYTHON) scripts/four_state.py $(FINAL_DB) --build build/checks/four_state_final

# Revision B and the hand-off views
include eco/revision_b.mk
include flow/handoff.mk

# Output ports of every bench run, hashed on every cycle against release 1.0's RTL
.PHONY: port-hash
port-hash:
	$(PYTHON) tests/port_hash.py
