# Functional ECO on the routed database of the release
# The patched copy of the sources comes from the Makefile's eco_source, whose last output is the copy's
# design description.

ECO_COPY = $(BUILD)/eco/design.json
ECO_RUN_DIR = $(BUILD)/$(DESIGN)_eco
ECO_START ?= $(RUN_DIR)/final.odb
ECO_RTL_FILES = $(addprefix $(BUILD)/eco/src/,$(RTL_FILES))
ECO_VIEW_DIR = $(ECO_RUN_DIR)/views
ECO_LIB = $(FLOW_LIB) flow/lib/functional_eco.tcl flow/$(DESIGN)/functional_eco.tcl scripts/eco_compare.py

.PHONY: eco_synth eco_layout eco_finish eco_views

# Synthesis of the patched copy with the release's script and constraints
eco_synth: $(ECO_RUN_DIR)/1_synth.v

$(ECO_RUN_DIR)/1_synth.sha256: $(ECO_COPY) $(TECH_FILES) FORCE
	$(call input_hash,$(ECO_RTL_FILES) $(SDC) tools/synth.tcl $(TECH_FILES),$(TOP) $(RTL_FILES))

$(ECO_RUN_DIR)/1_synth.v: $(ECO_RUN_DIR)/1_synth.sha256
	@echo "make: synthesis of the patched $(TOP), $(THREADS) threads"
	rm -rf $(ECO_RUN_DIR)/1_synth_stages
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_OUT=$@ SYNTH_STAGES=$(ECO_RUN_DIR)/1_synth_stages \
		$(SYNTH_RUN) > $(ECO_RUN_DIR)/1_synth.log 2>&1 || { tail -20 $(ECO_RUN_DIR)/1_synth.log; exit 1; }
	@if grep -E "$(SYNTH_LOG_FAILURES)" $(ECO_RUN_DIR)/1_synth.log; then rm -f $@; echo "make: synthesis skipped a constraint"; exit 1; fi
	@grep -E "^(cells|registers|area|worst slack|total negative slack|cpu) " $(ECO_RUN_DIR)/1_synth.log

# Comparison, patch, placement, scan, clock, repair and incremental routing on the release's database
eco_layout: $(ECO_RUN_DIR)/8_eco.odb

$(ECO_RUN_DIR)/8_eco.sha256: $(ECO_START) $(ECO_RUN_DIR)/1_synth.v FORCE
	$(call input_hash,$(ECO_START) $(ECO_RUN_DIR)/1_synth.v $(MODE_SDC) $(ECO_LIB) $(BLOCK_SETUP) $(TECH_FILES),$(ECO_START))

$(ECO_RUN_DIR)/8_eco.odb: $(ECO_RUN_DIR)/8_eco.sha256
	@echo "make: functional ECO on $(ECO_START), $(THREADS) threads"
	@start=$$(date +%s); \
	ECO_START=$(ECO_START) ECO_PYTHON=$(PYTHON) RUN_DIR=$(ECO_RUN_DIR) \
		$(PNR_RUN) flow/lib/functional_eco.tcl > $(ECO_RUN_DIR)/8_eco.log 2>&1; status=$$?; \
	grep -E "^(flow|eco|scan): " $(ECO_RUN_DIR)/8_eco.log; \
	echo "make: functional ECO took $$(( $$(date +%s) - start )) s, log $(ECO_RUN_DIR)/8_eco.log"; \
	exit $$status

# Fill, GDS, netlists, abstract, parasitics and constraints of the ECO layout
eco_finish: $(ECO_RUN_DIR)/final.gds $(ECO_RUN_DIR)/final.png

$(ECO_RUN_DIR)/final.sha256: $(ECO_RUN_DIR)/8_eco.odb FORCE
	$(call input_hash,$(ECO_RUN_DIR)/8_eco.def $(MODE_SDC) $(FLOW_LIB) flow/lib/finish.tcl $(BLOCK_SETUP) $(TECH_FILES))

$(ECO_RUN_DIR)/final.odb $(ECO_RUN_DIR)/final.gds &: $(ECO_RUN_DIR)/final.sha256
	@echo "make: finishing the ECO layout, $(THREADS) threads"
	@RUN_DIR=$(ECO_RUN_DIR) $(PNR_RUN) flow/lib/finish.tcl > $(ECO_RUN_DIR)/9_final.log 2>&1; status=$$?; \
	grep -E "^flow: " $(ECO_RUN_DIR)/9_final.log; \
	exit $$status

$(ECO_RUN_DIR)/final.png: $(ECO_RUN_DIR)/final.odb
	@DEF=$(ECO_RUN_DIR)/final.def IMAGE=$@ $(PICTURE_RUN) flow/lib/picture.tcl > $(ECO_RUN_DIR)/final_picture.log 2>&1 \
		|| { tail -20 $(ECO_RUN_DIR)/final_picture.log; exit 1; }
	@echo "make: layout picture $@"

# Timing models of the ECO layout, one session a corner
eco_views: $(ECO_VIEW_DIR)/$(TOP).gds $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEW_DIR)/$(TOP)_$(corner).lib)

$(ECO_VIEW_DIR)/$(TOP).gds: $(ECO_RUN_DIR)/final.gds
	cp $< $@

$(ECO_VIEW_DIR)/views.sha256: $(ECO_RUN_DIR)/final.odb FORCE
	$(call input_hash,$(ECO_RUN_DIR)/final.def $(SDC) $(FLOW_LIB) flow/lib/finish.tcl $(BLOCK_SETUP) $(TECH_FILES))

$(ECO_VIEW_DIR)/$(TOP)_%.lib: $(ECO_VIEW_DIR)/views.sha256
	@echo "make: $* timing model of the ECO layout, $(THREADS) threads"
	@VIEW_CORNER=$* RUN_DIR=$(ECO_RUN_DIR) $(PNR_RUN) flow/lib/finish.tcl > $(ECO_VIEW_DIR)/$*.log 2>&1 \
		|| { tail -20 $(ECO_VIEW_DIR)/$*.log; exit 1; }
	@grep -E "^flow: " $(ECO_VIEW_DIR)/$*.log

# Picture of the new cells in the release's placement, for the README
doc/eco_layout.png: FORCE
	DEF=$(ECO_RUN_DIR)/final.def IMAGE=$@ $(HIGHLIGHT_RUN) flow/lib/eco_picture.tcl
