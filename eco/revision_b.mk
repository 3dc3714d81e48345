# Revision B

# The main Makefile includes this file and gives FLOW_HOME, PYTHON, OPENROAD, FLOW_BUILD and
# FLOW_RESULTS (the base's results folder, which holds the routed base 6_final.odb).

REVISION_B_BUILD ?= build/revision_b
REVISION_B_RESULTS = $(REVISION_B_BUILD)/results/ihp-sg13g2/coconut_btr/revision_b
REVISION_B_LOGS = $(REVISION_B_BUILD)/logs/ihp-sg13g2/coconut_btr/revision_b
REVISION_B_REPORTS = $(REVISION_B_BUILD)/reports/ihp-sg13g2/coconut_btr/revision_b
REVISION_B_BASE ?= $(FLOW_RESULTS)/6_final.odb
REVISION_B_SDC = constraints/coconut_btr_func_b.sdc
REVISION_B_CONFIG = signoff/coconut_btr_b.toml
# Threads, pinned: the router repeats its result only on the same count. Its detailed route of
# about 500 nets took 25 minutes on three threads (run 20's base).
REVISION_B_CORES ?= 6
REVISION_B_DB = $(REVISION_B_RESULTS)/6_final.odb

# Sign-off output of the base and of revision B
BASE_SIGNOFF_OUT ?= build/signoff/coconut_btr
REVISION_B_SIGNOFF_OUT ?= build/signoff/coconut_btr_b
SIGNOFF_B_ARGS ?=

ORFS_B = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(REVISION_B_BUILD) FLOW_VARIANT=revision_b NUM_CORES=$(REVISION_B_CORES)

# The base's extracted parasitics, where its sign-off run has left them
REVISION_B_SPEF ?= $(if $(wildcard $(BASE_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef),slow=$(abspath $(BASE_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef) fast=$(abspath $(BASE_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef))

.PHONY: revision-b signoff-b signoff-run-b final-checks-b clock-report-b check-layout-b scan-flush-b four-state-b

revision-b: $(REVISION_B_RESULTS)/6_final.gds

# ECO on the routed base: pins, register, clock leaves, repairs and routing of the changed nets
# Antenna rounds follow, each in a session of its own (flow/antenna.tcl), as in the base
$(REVISION_B_RESULTS)/6_1_fill.odb: $(REVISION_B_BASE) eco/revision_b.tcl flow/antenna.tcl $(REVISION_B_SDC) constraints/coconut_btr_func.sdc
	rm -f $@ $(REVISION_B_RESULTS)/6_0_revision_b.odb $(REVISION_B_RESULTS)/6_1_antenna_*.odb
	mkdir -p $(REVISION_B_BUILD)/eco_scripts && cp eco/revision_b.tcl flow/antenna.tcl $(REVISION_B_BUILD)/eco_scripts/
	REVISION_B_BASE=$(abspath $(REVISION_B_BASE)) REVISION_B_SDC=$(abspath $(REVISION_B_SDC)) \
		REVISION_B_SPEF="$(REVISION_B_SPEF)" \
		$(ORFS_B) run RUN_SCRIPT=$(abspath $(REVISION_B_BUILD))/eco_scripts/revision_b.tcl RUN_LOG_NAME_STEM=6_0_revision_b
	cp $(REVISION_B_REPORTS)/revision_b_drc.rpt $(REVISION_B_REPORTS)/6_0_revision_b_drc.rpt
	in=6_0_revision_b; \
	for round in $$(seq 1 $(ANTENNA_ROUNDS)); do \
		out=6_1_antenna_$$round; \
		$(ORFS_B) run RUN_SCRIPT=$(abspath $(REVISION_B_BUILD))/eco_scripts/antenna.tcl RUN_LOG_NAME_STEM=$$out \
			ECO_INPUT=$$in ECO_OUTPUT=$$out ECO_INPUT_DRC=$(abspath $(REVISION_B_REPORTS))/$${in}_drc.rpt || exit 1; \
		in=$$out; \
		if [ "$$(cat $(REVISION_B_REPORTS)/$${out}_antennas.count)" = 0 ]; then break; fi; \
	done; \
	cp $(REVISION_B_RESULTS)/$$in.sdc $(REVISION_B_RESULTS)/6_1_fill.sdc && mv $(REVISION_B_RESULTS)/$$in.odb $@
	test -f $@

# Final database, netlist and GDS
$(REVISION_B_RESULTS)/6_final.gds: $(REVISION_B_RESULTS)/6_1_fill.odb
	cp $(REVISION_B_RESULTS)/6_1_fill.sdc $(REVISION_B_RESULTS)/6_final.sdc
	$(ORFS_B) do-6_report elapsed do-gds

# Sign-off with revision B's configuration, then the own checks (each through the main
# Makefile's OWN_CHECK: a miss that signoff/pending lists under its target lets make go on)
signoff-b: signoff-run-b final-checks-b

# The frozen check excepts the mon_out pin buffers by name: a base whose names differ from the
# configuration's list stops here (make frozen-except writes the list again)
.PHONY: frozen-except frozen-except-check
frozen-except: $(REVISION_B_BASE)
	$(OPENROAD) -python -no_splash -exit eco/frozen_except.py $(REVISION_B_BASE) $(REVISION_B_CONFIG)

frozen-except-check: $(REVISION_B_BASE)
	$(OPENROAD) -python -no_splash -exit eco/frozen_except.py --check $(REVISION_B_BASE) $(REVISION_B_CONFIG)

signoff-run-b: $(REVISION_B_RESULTS)/6_final.gds frozen-except-check
	signoff run $(REVISION_B_CONFIG) -D revision_b=$(REVISION_B_RESULTS) -D base=$(FLOW_RESULTS) \
		--out $(REVISION_B_SIGNOFF_OUT) $(SIGNOFF_B_ARGS)

final-checks-b: clock-report-b check-layout-b scan-flush-b four-state-b

# The clock report reads the parasitics that revision B's sign-off run extracted
clock-report-b: $(REVISION_B_RESULTS)/6_final.gds
	$(OWN_CHECK) $@ --log $(REVISION_B_BUILD)/clock_report.log --miss $(MISS_CLOCK) -- \
		$(PYTHON) scripts/clock_report.py $(REVISION_B_DB) --sdc $(REVISION_B_SDC) \
		--spef slow=$(REVISION_B_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
		--spef fast=$(REVISION_B_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef \
		--threads $(REVISION_B_CORES) --build $(REVISION_B_BUILD)/checks/clock_report

check-layout-b: $(REVISION_B_RESULTS)/6_final.gds
	$(OWN_CHECK) $@ --log $(REVISION_B_BUILD)/check_layout.log --miss $(MISS_LAYOUT) -- \
		$(OPENROAD) -python -no_splash -exit flow/check_layout.py --config flow/config.mk --tolerance 1 \
		--pin-rule 'mon_out\b:north:east_half' $(REVISION_B_DB)

scan-flush-b: $(REVISION_B_RESULTS)/6_final.gds
	$(OWN_CHECK) $@ --log $(REVISION_B_BUILD)/scan_flush.log --miss $(MISS_SCAN) -- \
		$(PYTHON) scripts/scan_flush.py $(REVISION_B_DB) --build $(REVISION_B_BUILD)/checks/scan_flush

four-state-b: $(REVISION_B_RESULTS)/6_final.gds
	$(OWN_CHECK) $@ --log $(REVISION_B_BUILD)/four_state.log --miss $(MISS_FOUR_STATE) -- \
		$(PYTHON) scripts/four_state.py $(REVISION_B_DB) --build $(REVISION_B_BUILD)/checks/four_state
