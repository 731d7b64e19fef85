# Metal-only change on a release's routed database
# A change brings its settings (flow/$(DESIGN)/metal_eco.tcl: the spares it takes and the connections pin by
# pin) and its RTL in the sources, and names the release's database as ECO_START, built from the release's
# commit in a build folder of its own. Release 1.5's change, the first through this stage, builds from its
# release commit (flow guide, section Metal-only changes).

ECO_SETTINGS = flow/$(DESIGN)/metal_eco.tcl
ECO_RUN_DIR = $(BUILD)/$(DESIGN)_eco
ECO_START ?= $(RUN_DIR)/8_eco.odb
ECO_RTL_FILES ?= $(RTL_FILES)
ECO_VIEW_DIR = $(ECO_RUN_DIR)/views
METAL_LIB = $(FLOW_LIB) flow/lib/metal_edit.tcl $(ECO_SETTINGS)
ECO_ENV = RUN_DIR=$(ECO_RUN_DIR) METAL_ECO=1

$(ECO_SETTINGS):
	@echo "make: the metal-only stage needs a change's settings in $@"; exit 1

.PHONY: eco_synth eco_layout eco_finish eco_views eco_timing eco_plan_timing

# Synthesis of the patched copy with the release's script and constraints, for the sign-off's comparison
eco_synth: $(ECO_RUN_DIR)/1_synth.v

$(ECO_RUN_DIR)/1_synth.sha256: $(ECO_SETTINGS) $(TECH_FILES) FORCE
	$(call input_hash,$(ECO_RTL_FILES) $(SDC) tools/synth.tcl $(TECH_FILES),$(TOP) $(RTL_FILES))

$(ECO_RUN_DIR)/1_synth.v: $(ECO_RUN_DIR)/1_synth.sha256
	@echo "make: synthesis of the patched $(TOP), $(THREADS) threads"
	rm -rf $(ECO_RUN_DIR)/1_synth_stages
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_OUT=$@ SYNTH_STAGES=$(ECO_RUN_DIR)/1_synth_stages \
		$(SYNTH_RUN) > $(ECO_RUN_DIR)/1_synth.log 2>&1 || { tail -20 $(ECO_RUN_DIR)/1_synth.log; exit 1; }
	@if grep -E "$(SYNTH_LOG_FAILURES)" $(ECO_RUN_DIR)/1_synth.log; then rm -f $@; echo "make: synthesis skipped a constraint"; exit 1; fi
	@grep -E "^(cells|registers|area|worst slack|total negative slack|cpu) " $(ECO_RUN_DIR)/1_synth.log

# Connections on the release's database, then the changed nets routed with every other wire held
eco_layout: $(ECO_RUN_DIR)/8_eco.odb

$(ECO_RUN_DIR)/8_metal_patch.sha256: $(ECO_START) FORCE
	$(call input_hash,$(ECO_START) $(METAL_LIB) flow/lib/metal_patch.tcl $(BLOCK_SETUP) $(TECH_FILES),$(ECO_START))

$(ECO_RUN_DIR)/8_metal_patched.def: $(ECO_RUN_DIR)/8_metal_patch.sha256
	@echo "make: metal-only change on $(ECO_START)"
	@ECO_START=$(ECO_START) $(ECO_ENV) $(PNR_RUN) flow/lib/metal_patch.tcl > $(ECO_RUN_DIR)/8_metal_patch.log 2>&1; \
	status=$$?; grep -E "^(flow|metal): " $(ECO_RUN_DIR)/8_metal_patch.log | grep -v " from "; exit $$status

$(ECO_RUN_DIR)/8_metal_route.sha256: $(ECO_RUN_DIR)/8_metal_patched.def FORCE
	$(call input_hash,$(ECO_RUN_DIR)/8_metal_patched.def $(ECO_RUN_DIR)/8_metal_nets.txt $(ECO_RUN_DIR)/8_metal_layers.txt $(METAL_LIB) \
		flow/lib/metal_route.tcl scripts/splice_def.py $(TECH_FILES))

$(ECO_RUN_DIR)/8_metal_spliced.def: $(ECO_RUN_DIR)/8_metal_route.sha256
	@echo "make: routing the changed nets, $(THREADS) threads"
	@start=$$(date +%s); \
	METAL_DEF=$(ECO_RUN_DIR)/8_metal_patched.def METAL_NETS=$(ECO_RUN_DIR)/8_metal_nets.txt \
		METAL_LAYERS="$$(cat $(ECO_RUN_DIR)/8_metal_layers.txt)" \
		METAL_OUT=$(ECO_RUN_DIR)/8_metal_routed.def METAL_DRC=$(ECO_RUN_DIR)/8_metal_route.drc.rpt $(ECO_ENV) \
		$(PNR_RUN) flow/lib/metal_route.tcl > $(ECO_RUN_DIR)/8_metal_route.log 2>&1; status=$$?; \
	grep -E "^(flow|metal|metal_route): " $(ECO_RUN_DIR)/8_metal_route.log; \
	echo "make: routing took $$(( $$(date +%s) - start )) s, log $(ECO_RUN_DIR)/8_metal_route.log"; \
	[ $$status -eq 0 ] || exit $$status; \
	$(PYTHON) scripts/splice_def.py $(ECO_RUN_DIR)/8_metal_patched.def $(ECO_RUN_DIR)/8_metal_routed.def \
		$(ECO_RUN_DIR)/8_metal_routed.nets $@

$(ECO_RUN_DIR)/8_eco.sha256: $(ECO_RUN_DIR)/8_metal_spliced.def FORCE
	$(call input_hash,$(ECO_RUN_DIR)/8_metal_spliced.def $(ECO_RUN_DIR)/8_metal_supplies.txt $(METAL_LIB) \
		flow/lib/metal_eco.tcl $(TECH_FILES))

$(ECO_RUN_DIR)/8_eco.odb: $(ECO_RUN_DIR)/8_eco.sha256
	@echo "make: checks and chain record of the changed layout"
	@$(ECO_ENV) $(PNR_RUN) flow/lib/metal_eco.tcl > $(ECO_RUN_DIR)/8_eco.log 2>&1; status=$$?; \
	grep -E "^(flow|metal|scan): " $(ECO_RUN_DIR)/8_eco.log; exit $$status

# Fill, GDS, netlists, abstract and parasitics of the changed layout
eco_finish: $(ECO_RUN_DIR)/final.gds $(ECO_RUN_DIR)/final.png

$(ECO_RUN_DIR)/final.sha256: $(ECO_RUN_DIR)/8_eco.odb FORCE
	$(call input_hash,$(ECO_RUN_DIR)/8_eco.def $(MODE_SDC) $(METAL_LIB) flow/lib/finish.tcl $(BLOCK_SETUP) $(TECH_FILES))

$(ECO_RUN_DIR)/final.odb $(ECO_RUN_DIR)/final.gds &: $(ECO_RUN_DIR)/final.sha256
	@echo "make: finishing the changed layout, $(THREADS) threads"
	@$(ECO_ENV) $(PNR_RUN) flow/lib/finish.tcl > $(ECO_RUN_DIR)/9_final.log 2>&1; status=$$?; \
	grep -E "^(flow|spares): " $(ECO_RUN_DIR)/9_final.log; exit $$status

$(ECO_RUN_DIR)/final.png: $(ECO_RUN_DIR)/final.odb
	@DEF=$(ECO_RUN_DIR)/final.def IMAGE=$@ $(PICTURE_RUN) flow/lib/picture.tcl > $(ECO_RUN_DIR)/final_picture.log 2>&1 \
		|| { tail -20 $(ECO_RUN_DIR)/final_picture.log; exit 1; }
	@echo "make: layout picture $@"

# Timing models and constraints of the changed layout, one session each, at the base grade
# The change was made on release 1.4's layout, which signed off at the base grade alone.
eco_views: $(ECO_VIEW_DIR)/$(TOP).gds $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEW_DIR)/$(TOP)_$(corner).lib) \
	$(foreach mode,$(MODES),$(ECO_VIEW_DIR)/$(TOP)_$(mode).sdc)

$(ECO_VIEW_DIR)/$(TOP).gds: $(ECO_RUN_DIR)/final.gds
	cp $< $@

$(ECO_VIEW_DIR)/views.sha256: $(ECO_RUN_DIR)/final.odb FORCE
	$(call input_hash,$(ECO_RUN_DIR)/final.def $(MODE_SDC) $(METAL_LIB) flow/lib/finish.tcl $(BLOCK_SETUP) $(TECH_FILES),grade $(VIEW_BASE_GRADE))

$(ECO_VIEW_DIR)/$(TOP)_%.lib: $(ECO_VIEW_DIR)/views.sha256
	@echo "make: $* timing model of the changed layout, $(THREADS) threads"
	@VIEW_CORNER=$* PJE_GRADE=$(VIEW_BASE_GRADE) VIEW_FILE=$@ $(ECO_ENV) $(PNR_RUN) flow/lib/finish.tcl \
		> $(ECO_VIEW_DIR)/$*.log 2>&1 || { tail -20 $(ECO_VIEW_DIR)/$*.log; exit 1; }
	@grep -E "^flow: " $(ECO_VIEW_DIR)/$*.log

$(ECO_VIEW_DIR)/$(TOP)_%.sdc: $(ECO_VIEW_DIR)/views.sha256
	@echo "make: $* constraints of the changed layout"
	@VIEW_MODE=$* PJE_GRADE=$(VIEW_BASE_GRADE) VIEW_FILE=$@ $(ECO_ENV) $(PNR_RUN) flow/lib/finish.tcl \
		> $(ECO_VIEW_DIR)/$*_sdc.log 2>&1 || { tail -20 $(ECO_VIEW_DIR)/$*_sdc.log; exit 1; }
	@grep -E "^flow: " $(ECO_VIEW_DIR)/$*_sdc.log

# Extraction of a finished layout as the change's sign-off makes it, for the change's timing
EXTRACT_RUN = $(VIEW_TOOL) -exit -no_splash -threads $(THREADS)
define change_extraction
	@echo "make: extraction of $(1) for the change's timing"
	@mkdir -p $(2)
	@EXTRACT_DEF=$(1) EXTRACT_DIR=$(2) $(EXTRACT_RUN) scripts/change_extraction.tcl > $(2)/extraction.log 2>&1 \
		|| { tail -20 $(2)/extraction.log; exit 1; }
	@grep -E "^change_extraction: " $(2)/extraction.log
endef

# The change's paths at each corner and mode, on the finished layout's extraction, one session each
ECO_TIMING_DIR = $(ECO_RUN_DIR)/change_timing

$(ECO_TIMING_DIR)/$(TOP)_slow.spef: $(ECO_RUN_DIR)/final.odb scripts/change_extraction.tcl
	$(call change_extraction,$(ECO_RUN_DIR)/final.def,$(ECO_TIMING_DIR))

eco_timing: eco_finish $(ECO_TIMING_DIR)/$(TOP)_slow.spef
	@for corner in slow fast; do for mode in func shift; do \
		CORNER=$$corner MODE=$$mode TIMING_DB=$(ECO_RUN_DIR)/final.odb TIMING_SPEF=$(ECO_TIMING_DIR)/$(TOP)_$$corner.spef \
			METAL_NETS=$(ECO_RUN_DIR)/8_metal_nets.txt $(ECO_ENV) $(PNR_RUN) scripts/change_timing.tcl \
			> $(ECO_TIMING_DIR)/$${corner}_$$mode.log 2>&1 || { tail -20 $(ECO_TIMING_DIR)/$${corner}_$$mode.log; exit 1; }; \
		grep -E "^change_timing: " $(ECO_TIMING_DIR)/$${corner}_$$mode.log | grep -v untimed; \
	done; done

# Timing of the change's paths on the release's layout, before the change is made
PLAN_TIMING_DIR = $(ECO_RUN_DIR)/plan_timing

$(PLAN_TIMING_DIR)/$(TOP)_slow.spef: $(RUN_DIR)/final.odb scripts/change_extraction.tcl
	$(call change_extraction,$(RUN_DIR)/final.def,$(PLAN_TIMING_DIR))

eco_plan_timing: finish $(PLAN_TIMING_DIR)/$(TOP)_slow.spef
	@for corner in slow fast; do for mode in func shift; do \
		CORNER=$$corner MODE=$$mode PLAN=1 TIMING_DB=$(RUN_DIR)/final.odb TIMING_SPEF=$(PLAN_TIMING_DIR)/$(TOP)_$$corner.spef \
			RUN_DIR=$(ECO_RUN_DIR)/plan_timing $(PNR_RUN) scripts/change_timing.tcl \
			> $(ECO_RUN_DIR)/plan_timing/$${corner}_$$mode.log 2>&1 \
			|| { tail -20 $(ECO_RUN_DIR)/plan_timing/$${corner}_$$mode.log; exit 1; }; \
		grep -E "^change_timing: " $(ECO_RUN_DIR)/plan_timing/$${corner}_$$mode.log | grep -v untimed; \
	done; done

# The changed layout against the release: the same text outside the routed nets' wiring in the final DEF,
# and the same masks on the layers that the change must leave as released, by their names in the kit's layer
# properties (the drawing and pins of Metal1, and every layer from Via3 up)
ECO_HELD_MASKS = Metal1.drawing Metal1.pin Via3.drawing Metal4.drawing Metal4.pin Via4.drawing Metal5.drawing \
	Metal5.pin TopVia1.drawing TopMetal1.drawing TopMetal1.pin TopVia2.drawing TopMetal2.drawing TopMetal2.pin

.PHONY: eco_masks
eco_masks: eco_finish
	$(PYTHON) scripts/compare_wiring.py $(RUN_DIR)/final.def $(ECO_RUN_DIR)/final.def \
		--nets $(ECO_RUN_DIR)/8_metal_routed.nets
	$(PYTHON_EXE) scripts/mask_compare.py $(RUN_DIR)/final.gds $(ECO_RUN_DIR)/final.gds \
		$(addprefix --layer ,$(ECO_HELD_MASKS))

# Picture of the change's cells and wires in the release's layout, for the README
doc/eco_layout.png: FORCE
	DEF=$(ECO_RUN_DIR)/final.def IMAGE=$@ NETS=$(ECO_RUN_DIR)/8_metal_nets.txt SETTINGS=flow/$(DESIGN)/metal_eco.tcl \
		$(HIGHLIGHT_RUN) flow/lib/metal_picture.tcl
