# Clock tree, routing, ECO, finishing and hand-off views

ROUTE_TIME_LIMIT ?= 7200
PYTHON_EXE ?= python3
VIEW_CORNERS = slow typ fast
VIEW_DIR = $(RUN_DIR)/views
MODE_SDC = $(sort $(wildcard $(dir $(SDC))*.sdc))
MODES = $(basename $(notdir $(MODE_SDC)))

# Speed grades of the views
# Views of the base grade keep the names that they had before the block took a second grade, and those of
# every other grade end in it (pje_top_slow_120.lib, pje_top_func_120.sdc). Modes outside GRADED_MODES take no
# grade and have one constraints view.
VIEW_GRADES = 103 120
VIEW_BASE_GRADE = 103
GRADED_MODES = func
view_suffix = $(if $(filter $(VIEW_BASE_GRADE),$(1)),,_$(1))
view_grade = $(or $(word 2,$(subst _, ,$(1))),$(VIEW_BASE_GRADE))
VIEW_MODELS = $(foreach grade,$(VIEW_GRADES),$(foreach corner,$(VIEW_CORNERS),$(corner)$(call view_suffix,$(grade))))
VIEW_MODES = $(foreach mode,$(MODES),$(if $(filter $(mode),$(GRADED_MODES)),\
	$(foreach grade,$(VIEW_GRADES),$(mode)$(call view_suffix,$(grade))),$(mode)))
VIEW_KEY = grades $(VIEW_GRADES) base $(VIEW_BASE_GRADE) graded $(GRADED_MODES)

export ROUTE_TIME_LIMIT PYTHON_EXE

.PHONY: cts route eco finish views check_views

# Clock trees, timing repair and legalization
cts: $(RUN_DIR)/5_cts.odb

$(RUN_DIR)/5_cts.sha256: $(RUN_DIR)/4_detail_place.odb FORCE
	$(call input_hash,$(RUN_DIR)/4_detail_place.def $(SDC) $(FLOW_LIB) flow/lib/cts.tcl $(BLOCK_SETUP) \
		flow/$(DESIGN)/clock.tcl $(TECH_FILES) $(TECH_DIR)/hold_cells.txt,grade $(GRADE))

$(RUN_DIR)/5_cts.odb: $(RUN_DIR)/5_cts.sha256
	$(call run_stage,cts,5_cts)

# Global route with antenna repair, then detailed route
route: $(RUN_DIR)/7_route.odb

$(RUN_DIR)/7_route.sha256: $(RUN_DIR)/5_cts.odb FORCE
	$(call input_hash,$(RUN_DIR)/5_cts.def $(SDC) $(FLOW_LIB) flow/lib/route.tcl $(BLOCK_SETUP) $(TECH_FILES),grade $(GRADE))

$(RUN_DIR)/7_route.odb: $(RUN_DIR)/7_route.sha256
	$(call run_stage,route,7_route)

# Repair rounds on extracted wires
eco: $(RUN_DIR)/8_eco.odb

$(RUN_DIR)/8_eco.sha256: $(RUN_DIR)/7_route.odb FORCE
	$(call input_hash,$(RUN_DIR)/7_route.def $(SDC) $(FLOW_LIB) flow/lib/eco.tcl $(BLOCK_SETUP) \
		flow/$(DESIGN)/eco.tcl $(TECH_FILES) $(TECH_DIR)/hold_cells.txt,grade $(GRADE))

$(RUN_DIR)/8_eco.odb: $(RUN_DIR)/8_eco.sha256
	$(call run_stage,eco,8_eco)

# Fill, GDS, netlists, abstract, parasitics and the layout picture
finish: $(RUN_DIR)/final.gds $(RUN_DIR)/final.png

$(RUN_DIR)/final.sha256: $(RUN_DIR)/8_eco.odb FORCE
	$(call input_hash,$(RUN_DIR)/8_eco.def $(MODE_SDC) $(FLOW_LIB) flow/lib/finish.tcl $(BLOCK_SETUP) $(TECH_FILES),grade $(GRADE))

$(RUN_DIR)/final.odb $(RUN_DIR)/final.gds &: $(RUN_DIR)/final.sha256
	$(call run_stage,finish,9_final)

$(RUN_DIR)/final.png: $(RUN_DIR)/final.odb
	@DEF=$(RUN_DIR)/final.def IMAGE=$@ $(PICTURE_RUN) flow/lib/picture.tcl > $(RUN_DIR)/final_picture.log 2>&1 \
		|| { tail -20 $(RUN_DIR)/final_picture.log; exit 1; }
	@echo "make: layout picture $@"

# Hand-off views: the finishing stage's netlists, abstract and parasitics, the GDS, the constraints of each
# mode and grade, and one timing model for each corner and grade, each written in a session of its own
views: $(VIEW_DIR)/$(TOP).gds $(foreach name,$(VIEW_MODELS),$(VIEW_DIR)/$(TOP)_$(name).lib) \
	$(foreach name,$(VIEW_MODES),$(VIEW_DIR)/$(TOP)_$(name).sdc)

$(VIEW_DIR)/$(TOP).gds: $(RUN_DIR)/final.gds
	cp $< $@

# Every session sets its own grade, so the views hash names the view grades and not the build's GRADE
$(VIEW_DIR)/views.sha256: $(RUN_DIR)/final.odb FORCE
	$(call input_hash,$(RUN_DIR)/final.def $(MODE_SDC) $(FLOW_LIB) flow/lib/finish.tcl $(BLOCK_SETUP) $(TECH_FILES),$(VIEW_KEY))

$(VIEW_DIR)/$(TOP)_%.lib: $(VIEW_DIR)/views.sha256
	@echo "make: $(firstword $(subst _, ,$*)) timing model at grade $(call view_grade,$*), $(THREADS) threads"
	@VIEW_CORNER=$(firstword $(subst _, ,$*)) PJE_GRADE=$(call view_grade,$*) VIEW_FILE=$@ \
		$(PNR_RUN) flow/lib/finish.tcl > $(VIEW_DIR)/$*.log 2>&1 || { tail -20 $(VIEW_DIR)/$*.log; exit 1; }
	@grep -E "^flow: " $(VIEW_DIR)/$*.log

$(VIEW_DIR)/$(TOP)_%.sdc: $(VIEW_DIR)/views.sha256
	@echo "make: $(firstword $(subst _, ,$*)) constraints$(if $(filter $(firstword $(subst _, ,$*)),$(GRADED_MODES)), at grade $(call view_grade,$*))"
	@VIEW_MODE=$(firstword $(subst _, ,$*)) PJE_GRADE=$(call view_grade,$*) VIEW_FILE=$@ \
		$(PNR_RUN) flow/lib/finish.tcl > $(VIEW_DIR)/$*_sdc.log 2>&1 || { tail -20 $(VIEW_DIR)/$*_sdc.log; exit 1; }
	@grep -E "^flow: " $(VIEW_DIR)/$*_sdc.log

# The views against the block: abstract pins and obstructions against the layout, and each timing model
# against flat timing of the routed block at its corner and grade
check_views: views
	status=0; \
	$(PYTHON_EXE) scripts/check_views.py $(RUN_DIR) || status=1; \
	$(PNR_RUN) scripts/check_views.tcl || status=1; \
	echo "make: check_views status $$status"; \
	exit $$status
