# Coconut-BTR hand-off views

# The main Makefile includes this file and gives FLOW_HOME, OPENROAD, FLOW_BUILD and FLOW_RESULTS.
# Its pipefail setting keeps a tool's failure visible through tee.

# Revision, final database and sign-off parasitics (handoff-b sets them for revision B)
HANDOFF_REVISION ?= base
HANDOFF_DB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_PARASITICS ?= build/signoff/coconut_btr/parasitics
HANDOFF_FUNC_SDC ?= constraints/coconut_btr_func.sdc
HANDOFF_SHIFT_SDC ?= constraints/coconut_btr_shift.sdc
HANDOFF_BASE_DB ?=
HANDOFF_OUT ?= build/handoff
HANDOFF_DIR = $(HANDOFF_OUT)/$(HANDOFF_REVISION)
HANDOFF_LOGS = $(HANDOFF_DIR)/logs

# Two threads at most, since the views are often written beside a running flow
HANDOFF_OPENROAD = $(OPENROAD) -threads 2 -no_splash -exit
STA ?= sta

# Kit files as the flow resolves them: Liberty lists of each corner and LEF files
handoff_flow = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW_BUILD) print-$(1) | sed 's/^[^:]*: *//')
handoff_libs = $(call handoff_flow,$(1)_LIB_FILES)

# Sign-off corners: short name, Liberty list, parasitics file
HANDOFF_CORNERS = slow typ fast
HANDOFF_CORNER_slow = SLOW slow_1p08V_125C
HANDOFF_CORNER_typ = TYP typ_1p20V_25C
HANDOFF_CORNER_fast = FAST fast_1p32V_m40C

HANDOFF_VIEWS = $(HANDOFF_DIR)/coconut_btr.odb $(HANDOFF_DIR)/coconut_btr.gds $(HANDOFF_DIR)/coconut_btr.lef \
	$(HANDOFF_DIR)/coconut_btr.v $(HANDOFF_DIR)/coconut_btr.pg.v $(HANDOFF_DIR)/coconut_btr_pins.csv \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/coconut_btr_$(corner).spef \
		$(foreach mode,func shift,$(HANDOFF_DIR)/coconut_btr_$(mode)_$(corner).sdc $(HANDOFF_DIR)/coconut_btr_$(mode)_$(corner).lib)) \
	$(if $(HANDOFF_BASE_DB),$(HANDOFF_DIR)/changed_instances.csv)

.PHONY: handoff handoff-check handoff-clean handoff-b handoff-check-b
handoff: $(HANDOFF_DIR)/manifest.txt

# Revision B, with its changed instances against the base
HANDOFF_B_DB ?= build/revision_b/results/ihp-sg13g2/coconut_btr/revision_b/6_final.odb
HANDOFF_B_ARGS = HANDOFF_REVISION=B HANDOFF_DB=$(HANDOFF_B_DB) HANDOFF_GDS=$(HANDOFF_B_DB:.odb=.gds) \
	HANDOFF_PARASITICS=build/signoff/coconut_btr_b/parasitics HANDOFF_FUNC_SDC=constraints/coconut_btr_func_b.sdc \
	HANDOFF_BASE_DB=$(FLOW_RESULTS)/6_final.odb
handoff-b handoff-check-b:
	$(MAKE) --no-print-directory $(@:-b=) $(HANDOFF_B_ARGS)

# Database and GDS
$(HANDOFF_DIR)/coconut_btr.odb: $(HANDOFF_DB)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/coconut_btr.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Abstract and netlists
# The abstract is written without antenna data, which flow/lef_antenna.py then adds to each signal pin.
$(HANDOFF_LOGS)/coconut_btr.raw.lef $(HANDOFF_DIR)/coconut_btr.v $(HANDOFF_DIR)/coconut_btr.pg.v &: $(HANDOFF_DB) flow/handoff_views.tcl
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_OUTPUT=$(HANDOFF_DIR) HANDOFF_ABSTRACT=$(HANDOFF_LOGS)/coconut_btr.raw.lef \
		$(HANDOFF_OPENROAD) flow/handoff_views.tcl 2>&1 | tee $(HANDOFF_LOGS)/views.log

$(HANDOFF_DIR)/coconut_btr.lef: $(HANDOFF_LOGS)/coconut_btr.raw.lef $(HANDOFF_DB) flow/lef_antenna.py
	$(OPENROAD) -python -no_splash -exit flow/lef_antenna.py $(HANDOFF_DB) $< $@ 2>&1 | tee $(HANDOFF_LOGS)/lef_antenna.log

# Pin order
$(HANDOFF_DIR)/coconut_btr_pins.csv: $(HANDOFF_DB) flow/pin_order.py
	@mkdir -p $(@D)
	$(OPENROAD) -python -no_splash -exit flow/pin_order.py $(HANDOFF_DB) $@

# Changed instances against the base
$(HANDOFF_DIR)/changed_instances.csv: $(HANDOFF_DB) $(HANDOFF_BASE_DB) flow/changed_instances.py
	@mkdir -p $(HANDOFF_LOGS)
	$(OPENROAD) -python -no_splash -exit flow/changed_instances.py $(HANDOFF_BASE_DB) $(HANDOFF_DB) $@ \
		2>&1 | tee $(HANDOFF_LOGS)/changed_instances.log

# Scan chains in shift order, with the settings that shift needs
HANDOFF_VIEWS += $(HANDOFF_DIR)/coconut_btr_scan_chains.txt
$(HANDOFF_DIR)/coconut_btr_scan_chains.txt: $(HANDOFF_DB) scripts/scan_chains.py $(HANDOFF_SHIFT_SDC) tests/scan_flush_tb.sv
	@mkdir -p $(HANDOFF_LOGS)
	$(OPENROAD) -python -no_splash -exit scripts/scan_chains.py $(HANDOFF_DB) $@ --sdc $(HANDOFF_SHIFT_SDC) \
		2>&1 | tee $(HANDOFF_LOGS)/scan_chains.log

# Liberty view of one mode ($(4)) and corner ($(1))
define handoff_view
$(HANDOFF_LOGS)/coconut_btr_$(4)_$(1).raw.lib: $(HANDOFF_DIR)/coconut_btr_$(4)_$(1).sdc flow/handoff_model.tcl
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_MODE=$(4) HANDOFF_CORNER=$(3) HANDOFF_LIBS="$$(call handoff_libs,$(2))" HANDOFF_DB=$(HANDOFF_DB) \
		HANDOFF_SPEF_FILE=$(HANDOFF_DIR)/coconut_btr_$(1).spef HANDOFF_SDC=$$< HANDOFF_OUTPUT=$$@ \
		HANDOFF_OCV=$(HANDOFF_LOGS)/ocv_$(4)_$(1).tsv \
		$(HANDOFF_OPENROAD) flow/handoff_model.tcl 2>&1 | tee $(HANDOFF_LOGS)/model_$(4)_$(1).log

$(HANDOFF_LOGS)/port_slacks_netlist_$(4)_$(1).tsv: $(HANDOFF_DIR)/coconut_btr.v $(HANDOFF_DIR)/coconut_btr_$(1).spef \
		$(HANDOFF_DIR)/coconut_btr_$(4)_$(1).sdc flow/handoff_check_sta.tcl
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=netlist HANDOFF_MODE=$(4) HANDOFF_CORNER=$(1) HANDOFF_SLACKS=$$@.tmp \
		HANDOFF_LIBS="$$(call handoff_libs,$(2))" \
		$(STA) -no_splash -exit flow/handoff_check_sta.tcl 2>&1 | tee $(HANDOFF_LOGS)/check_$(4)_$(1).log
	mv $$@.tmp $$@

$(HANDOFF_LOGS)/port_slacks_raw_$(4)_$(1).tsv: $(HANDOFF_LOGS)/coconut_btr_$(4)_$(1).raw.lib $(HANDOFF_LOGS)/coconut_btr_wrapper.v \
		$(HANDOFF_DIR)/coconut_btr_$(4)_$(1).sdc flow/handoff_check_sta.tcl
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=model HANDOFF_MODE=$(4) HANDOFF_CORNER=$(1) HANDOFF_SLACKS=$$@.tmp \
		HANDOFF_LIB=$$< HANDOFF_TOP=$(HANDOFF_LOGS)/coconut_btr_wrapper.v HANDOFF_LIBS="$$(call handoff_libs,$(2))" \
		$(STA) -no_splash -exit flow/handoff_check_sta.tcl 2>&1 | tee $(HANDOFF_LOGS)/check_raw_$(4)_$(1).log
	mv $$@.tmp $$@

$(HANDOFF_LOGS)/port_slacks_netlist_heavy_$(4)_$(1).tsv: $(HANDOFF_DIR)/coconut_btr.v $(HANDOFF_DIR)/coconut_btr_$(1).spef \
		$(HANDOFF_DIR)/coconut_btr_$(4)_$(1).sdc flow/handoff_check_sta.tcl
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=netlist HANDOFF_MODE=$(4) HANDOFF_CORNER=$(1) HANDOFF_SLACKS=$$@.tmp \
		HANDOFF_OUTPUT_LOAD=$(HANDOFF_HEAVY_LOAD) HANDOFF_INPUT_DRIVER=$(HANDOFF_WEAK_DRIVER) HANDOFF_LIBS="$$(call handoff_libs,$(2))" \
		$(STA) -no_splash -exit flow/handoff_check_sta.tcl 2>&1 | tee $(HANDOFF_LOGS)/check_heavy_$(4)_$(1).log
	mv $$@.tmp $$@

$(HANDOFF_LOGS)/port_slacks_raw_heavy_$(4)_$(1).tsv: $(HANDOFF_LOGS)/coconut_btr_$(4)_$(1).raw.lib $(HANDOFF_LOGS)/coconut_btr_wrapper.v \
		$(HANDOFF_DIR)/coconut_btr_$(4)_$(1).sdc flow/handoff_check_sta.tcl
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=model HANDOFF_MODE=$(4) HANDOFF_CORNER=$(1) HANDOFF_SLACKS=$$@.tmp \
		HANDOFF_OUTPUT_LOAD=$(HANDOFF_HEAVY_LOAD) HANDOFF_INPUT_DRIVER=$(HANDOFF_WEAK_DRIVER) HANDOFF_LIB=$$< HANDOFF_TOP=$(HANDOFF_LOGS)/coconut_btr_wrapper.v \
		HANDOFF_LIBS="$$(call handoff_libs,$(2))" \
		$(STA) -no_splash -exit flow/handoff_check_sta.tcl 2>&1 | tee $(HANDOFF_LOGS)/check_raw_heavy_$(4)_$(1).log
	mv $$@.tmp $$@

$(HANDOFF_DIR)/coconut_btr_$(4)_$(1).lib: $(HANDOFF_LOGS)/coconut_btr_$(4)_$(1).raw.lib \
		$(HANDOFF_LOGS)/port_slacks_netlist_$(4)_$(1).tsv $(HANDOFF_LOGS)/port_slacks_raw_$(4)_$(1).tsv \
		$(HANDOFF_LOGS)/port_slacks_netlist_heavy_$(4)_$(1).tsv $(HANDOFF_LOGS)/port_slacks_raw_heavy_$(4)_$(1).tsv \
		flow/handoff_calibrate.py
	$(PYTHON) flow/handoff_calibrate.py $$(wordlist 1,3,$$^) $$@ --heavy $$(wordlist 4,5,$$^) \
		--loads $(HANDOFF_LOAD) $(HANDOFF_HEAVY_LOAD) 2>&1 | tee $(HANDOFF_LOGS)/calibrate_$(4)_$(1).log
endef

# Conditions at which the views are set: the constraints' (sg13g2_buf_4 at every input, 20 fF at
# every output), and a weaker driver with three times the load. Delay arcs follow the load
# between the two; an input's single setup and hold values take the worse of the two.
HANDOFF_LOAD = 0.020
HANDOFF_HEAVY_LOAD = 0.060
HANDOFF_WEAK_DRIVER = sg13g2_buf_1

# Top that holds one block, from the netlist's ports
$(HANDOFF_LOGS)/coconut_btr_wrapper.v: $(HANDOFF_DIR)/coconut_btr.v flow/handoff_top.py
	$(PYTHON) flow/handoff_top.py $< $@

# Parasitics, constraints and timing view of one corner
# The parasitics are those of the sign-off run on the same database: a file older than the
# database belongs to an earlier layout.
define handoff_corner
$(HANDOFF_DIR)/coconut_btr_$(1).spef: $(HANDOFF_PARASITICS)/$(3).spef $(HANDOFF_DB)
	@mkdir -p $$(@D)
	@test $$< -nt $(HANDOFF_DB) || { echo "handoff: $$< is older than $(HANDOFF_DB)"; exit 1; }
	cp $$< $$@

$(HANDOFF_DIR)/coconut_btr_func_$(1).sdc: $(HANDOFF_DIR)/coconut_btr_$(1).spef $(HANDOFF_FUNC_SDC) flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_MODE=func HANDOFF_CORNER=$(3) HANDOFF_LIBS="$$(call handoff_libs,$(2))" HANDOFF_DB=$(HANDOFF_DB) \
		HANDOFF_SPEF_FILE=$$< HANDOFF_SDC=$(HANDOFF_FUNC_SDC) HANDOFF_OUTPUT=$$@ \
		$(HANDOFF_OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_LOGS)/sdc_func_$(1).log

$(HANDOFF_DIR)/coconut_btr_shift_$(1).sdc: $(HANDOFF_DIR)/coconut_btr_$(1).spef $(HANDOFF_SHIFT_SDC) flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_MODE=shift HANDOFF_CORNER=$(3) HANDOFF_LIBS="$$(call handoff_libs,$(2))" HANDOFF_DB=$(HANDOFF_DB) \
		HANDOFF_SPEF_FILE=$$< HANDOFF_SDC=$(HANDOFF_SHIFT_SDC) HANDOFF_OUTPUT=$$@ \
		$(HANDOFF_OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_LOGS)/sdc_shift_$(1).log

endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner),$(word 1,$(HANDOFF_CORNER_$(corner))),$(word 2,$(HANDOFF_CORNER_$(corner))))))

# Liberty view of one mode and corner. write_timing_model leaves the derates out and writes scalar
# setup and hold arcs at an input slew of its own, so its inputs read up to 0.25 ns better than
# the netlist (run 12, run 22). Each view is therefore written raw, timed under a top beside the
# netlist with the same constraints, and its input arcs are moved by the difference.
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,func shift,$(eval $(call handoff_view,$(corner),$(word 1,$(HANDOFF_CORNER_$(corner))),$(word 2,$(HANDOFF_CORNER_$(corner))),$(mode)))))

# Checksums and sources of every view
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS)
	{ echo "revision $(HANDOFF_REVISION)"; echo "commit $$(git rev-parse --short HEAD)"; \
	  echo "database $(abspath $(HANDOFF_DB))"; echo "gds $(abspath $(HANDOFF_GDS))"; \
	  echo "parasitics $(abspath $(HANDOFF_PARASITICS))"; \
	  $(if $(HANDOFF_BASE_DB),echo "base database $(abspath $(HANDOFF_BASE_DB))";) \
	  cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)); } > $@
	@echo "handoff: $(HANDOFF_REVISION) views in $(HANDOFF_DIR)"

# Load the views as an integrator would: the abstract and the netlists in OpenROAD, and in OpenSTA
# each Liberty view under a top that holds the block, and the netlist with each corner's
# parasitics and standalone constraints
HANDOFF_LEFS = $(call handoff_flow,TECH_LEF) $(call handoff_flow,SC_LEF) $(call handoff_flow,ADDITIONAL_LEFS)
handoff-check: handoff-check-abstract handoff-check-netlist handoff-check-accuracy

# Each view's port slacks against the netlist's, every mode and corner
HANDOFF_TIMING_CHECKS = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,func shift,\
	handoff-check-model-$(mode)-$(corner) handoff-check-$(mode)-$(corner)))
handoff-check-accuracy: $(HANDOFF_TIMING_CHECKS) flow/handoff_accuracy.py
	$(PYTHON) flow/handoff_accuracy.py $(HANDOFF_LOGS) $(HANDOFF_DIR)/view_accuracy.csv \
		2>&1 | tee $(HANDOFF_LOGS)/check_accuracy.log
	$(PYTHON) flow/handoff_accuracy.py --heavy $(HANDOFF_LOGS) $(HANDOFF_DIR)/view_accuracy_heavy.csv \
		2>&1 | tee $(HANDOFF_LOGS)/check_accuracy_heavy.log

handoff-check-abstract: $(HANDOFF_DIR)/manifest.txt
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=abstract HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_LIBS="$(call handoff_libs,SLOW)" \
		$(HANDOFF_OPENROAD) flow/handoff_check.tcl 2>&1 | tee $(HANDOFF_LOGS)/check_abstract.log

# The abstract check again, on a copy whose abstract lacks one pin's antenna data
.PHONY: test-handoff-abstract
test-handoff-abstract: $(HANDOFF_DIR)/manifest.txt
	HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_LIBS="$(call handoff_libs,SLOW)" \
		$(PYTHON) tests/test_handoff_abstract.py $(HANDOFF_DIR) 2>&1 | tee $(HANDOFF_LOGS)/test_abstract.log

# The kit's Liberty has no supply pins, so the netlist with supply pins links with a warning on
# every supply connection.
handoff-check-netlist: $(HANDOFF_DIR)/manifest.txt
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=netlist HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_LIBS="$(call handoff_libs,SLOW)" \
		HANDOFF_NETLIST=coconut_btr.v $(HANDOFF_OPENROAD) flow/handoff_check.tcl 2>&1 | tee $(HANDOFF_LOGS)/check_netlist.log
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=netlist HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_LIBS="$(call handoff_libs,SLOW)" \
		HANDOFF_NETLIST=coconut_btr.pg.v $(HANDOFF_OPENROAD) flow/handoff_check.tcl 2>&1 | tee $(HANDOFF_LOGS)/check_pg_netlist.log

define handoff_check_mode
handoff-check-model-$(1)-%: handoff-check-abstract
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=model HANDOFF_MODE=$(1) HANDOFF_CORNER=$$* \
		HANDOFF_LIBS="$$(call handoff_libs,$$(firstword $$(HANDOFF_CORNER_$$*)))" \
		$(STA) -no_splash -exit flow/handoff_check_sta.tcl 2>&1 | tee $(HANDOFF_LOGS)/check_model_$(1)_$$*.log
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=model HANDOFF_MODE=$(1) HANDOFF_CORNER=$$* \
		HANDOFF_OUTPUT_LOAD=$(HANDOFF_HEAVY_LOAD) HANDOFF_INPUT_DRIVER=$(HANDOFF_WEAK_DRIVER) HANDOFF_SLACKS=$(HANDOFF_LOGS)/port_slacks_model_heavy_$(1)_$$*.tsv \
		HANDOFF_LIBS="$$(call handoff_libs,$$(firstword $$(HANDOFF_CORNER_$$*)))" \
		$(STA) -no_splash -exit flow/handoff_check_sta.tcl 2>&1 | tee $(HANDOFF_LOGS)/check_model_heavy_$(1)_$$*.log

# The netlist session runs as the views are written (check_MODE_CORNER.log)
handoff-check-$(1)-%: $(HANDOFF_DIR)/manifest.txt
	grep "^Handoff check:" $(HANDOFF_LOGS)/check_$(1)_$$*.log
endef
$(foreach mode,func shift,$(eval $(call handoff_check_mode,$(mode))))

# Check the scan chain description against the hand-off netlist: its chains traced again, and
# every flip-flop's state read in simulation after shifting
.PHONY: handoff-check-scan
handoff-check: handoff-check-scan
handoff-check-scan: $(HANDOFF_DIR)/manifest.txt
	$(PYTHON) scripts/scan_flush.py $(HANDOFF_DIR)/coconut_btr.v --chains $(HANDOFF_DIR)/coconut_btr_scan_chains.txt \
		--build $(HANDOFF_OUT)/checks/$(HANDOFF_REVISION)/scan_flush 2>&1 | tee $(HANDOFF_LOGS)/check_scan_chains.log

handoff-clean:
	rm -rf $(HANDOFF_DIR)
