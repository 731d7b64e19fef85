# Clock tree, routing, ECO, finishing and hand-off views

ROUTE_TIME_LIMIT ?= 7200
PYTHON_EXE ?= python3
VIEW_CORNERS = slow typ fast
VIEW_DIR = $(RUN_DIR)/views
MODE_SDC = $(sort $(wildcard $(dir $(SDC))*.sdc))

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

# Fill, GDS, netlist, abstract, parasitics, constraints per mode and the layout picture
finish: $(RUN_DIR)/final.gds $(RUN_DIR)/final.png

$(RUN_DIR)/final.sha256: $(RUN_DIR)/8_eco.odb FORCE
	$(call input_hash,$(RUN_DIR)/8_eco.def $(MODE_SDC) $(FLOW_LIB) flow/lib/finish.tcl $(BLOCK_SETUP) $(TECH_FILES),grade $(GRADE))

$(RUN_DIR)/final.odb $(RUN_DIR)/final.gds &: $(RUN_DIR)/final.sha256
	$(call run_stage,finish,9_final)

$(RUN_DIR)/final.png: $(RUN_DIR)/final.odb
	@DEF=$(RUN_DIR)/final.def IMAGE=$@ $(PICTURE_RUN) flow/lib/picture.tcl > $(RUN_DIR)/final_picture.log 2>&1 \
		|| { tail -20 $(RUN_DIR)/final_picture.log; exit 1; }
	@echo "make: layout picture $@"

# Hand-off views: the finishing stage's netlists, abstract, parasitics and constraints, the GDS, and one
# timing model for each corner, each written in a session of its own
views: $(VIEW_DIR)/$(TOP).gds $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib)

$(VIEW_DIR)/$(TOP).gds: $(RUN_DIR)/final.gds
	cp $< $@

$(VIEW_DIR)/views.sha256: $(RUN_DIR)/final.odb FORCE
	$(call input_hash,$(RUN_DIR)/final.def $(SDC) $(FLOW_LIB) flow/lib/finish.tcl $(BLOCK_SETUP) $(TECH_FILES),grade $(GRADE))

$(VIEW_DIR)/$(TOP)_%.lib: $(VIEW_DIR)/views.sha256
	@echo "make: $* timing model, $(THREADS) threads"
	@VIEW_CORNER=$* $(PNR_RUN) flow/lib/finish.tcl > $(VIEW_DIR)/$*.log 2>&1 \
		|| { tail -20 $(VIEW_DIR)/$*.log; exit 1; }
	@grep -E "^flow: " $(VIEW_DIR)/$*.log

# The views against the block: abstract pins and obstructions against the layout, and each timing model
# against flat timing of the routed block at its corner
check_views: views
	status=0; \
	$(PYTHON_EXE) scripts/check_views.py $(RUN_DIR) || status=1; \
	$(PNR_RUN) scripts/check_views.tcl || status=1; \
	echo "make: check_views status $$status"; \
	exit $$status
