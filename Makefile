# IGNIMBRITE-PJE build

DESIGN ?= pje
TOP ?= pje_top
THREADS ?= 4

# Speed grade at which the layout is built and measured; each sign-off configuration sets its own grade
# (specification, Speed grades)
GRADE ?= 120
PJE_GRADE = $(GRADE)
# The sign-off configurations, one a grade, of the one layout
SIGNOFF_CONFIGS ?= $(DESIGN) $(DESIGN)_120

BUILD ?= build
TECH_DIR ?= $(BUILD)/tech
RUN_DIR ?= $(BUILD)/$(DESIGN)
SDC ?= constraints/func.sdc
# The library cells' simulation models in rtl/ stay out, so that synthesis takes the cells themselves
RTL_FILES ?= rtl/pje_pkg.sv $(filter-out rtl/pje_pkg.sv rtl/sg13g2_%.sv,$(sort $(wildcard rtl/*.sv)))
MACROS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

include tools/tools.mk

export DESIGN TOP THREADS TECH_DIR RUN_DIR SDC RTL_FILES MACROS PJE_GRADE

TECH_FILES = $(addprefix $(TECH_DIR)/,tech.lef cells.lef slow.lib typ.lib fast.lib dont_use.txt \
	layer_rc.tcl margins.tcl hold_cells.txt $(foreach macro,$(MACROS),$(macro).lef $(macro)_slow.lib $(macro)_typ.lib $(macro)_fast.lib))
FLOW_LIB = flow/lib/setup.tcl flow/lib/report.tcl flow/lib/scan.tcl flow/lib/plan.tcl flow/lib/spares.tcl \
	flow/lib/spare_rules.tcl $(LAYOUT_OPTIONS) $(FLOW_TRIAL)
BLOCK_SETUP = flow/$(DESIGN)/setup.tcl

.PHONY: measures slack_trace pass_power ci model_test unit_test bench bench_signoff flow_ci early all tech synth floorplan place detail_place cts route finish signoff equivalence equivalence_synth \
	equivalence_place check_floorplan pictures versions clean FORCE
.DELETE_ON_ERROR:

all: detail_place

# Continuous integration: model, unit benches, sign-off of the design and bench, and the flow through placement
PYTHON ?= $(if $(PJE_PYTHON),$(PJE_PYTHON),python3)
SIGNOFF ?= signoff
CI_CHECKS ?= lock,design,bench,coverage,mutants
# The other grades' configurations run the checks that the grade changes
CI_GRADE_CHECKS ?= lock,design,bench

ci: model_test unit_test bench_signoff flow_ci
	@echo "ci: passed"

# Model tests, the generated cases against a fresh run of their generator, and the independent decode
model_test:
	$(PYTHON) tests/test_model.py
	rm -rf $(BUILD)/ci/cases
	$(PYTHON) tests/cases/gen_cases.py --out $(BUILD)/ci/cases
	diff -r -q tests/cases $(BUILD)/ci/cases --exclude='*.py' --exclude='__pycache__'
	$(PYTHON) tests/cases/check_decode.py

unit_test:
	@for script in tb/unit/run_*.sh; do echo "unit: $$script"; bash $$script || exit 1; done

bench:
	bash tb/run_bench.sh

# The sign-off command runs with no grade in its environment, so that each configuration times its own
bench_signoff:
	env -u PJE_GRADE $(SIGNOFF) run signoff/$(DESIGN).toml --only $(CI_CHECKS)
	env -u PJE_GRADE $(SIGNOFF) run signoff/$(DESIGN)_120.toml --only $(CI_GRADE_CHECKS) --out $(BUILD)/signoff/ci_120

flow_ci: detail_place equivalence early check_floorplan

early: $(RUN_DIR)/4_detail_place.odb
	for config in $(SIGNOFF_CONFIGS); do \
		env -u PJE_GRADE PJE_SIGNOFF_CONFIG=signoff/$$config.toml bash scripts/check_constraints.sh \
			$(RUN_DIR)/4_detail_place.def || exit 1; \
	done

# Stage hashes
# A stage runs again when the content of its inputs changes. Each recipe below writes the sum of its inputs
# and replaces the stored sum only when it differs, so that dates alone never start a stage.
define input_hash
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo "$(2)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Technology set-up
# The block's own layer RC fit or stage margins in flow/$(DESIGN) take the place of the defaults in flow/tech/defaults.
TECH_SOURCES = flow/tech/make_tech.tcl \
	$(or $(wildcard flow/$(DESIGN)/layer_rc_fit.tcl),flow/tech/defaults/layer_rc_fit.tcl) \
	$(or $(wildcard flow/$(DESIGN)/stage_margins.tcl),flow/tech/defaults/stage_margins.tcl)

ifeq ($(TECH_DIR),$(BUILD)/tech)
tech: $(TECH_DIR)/tech.lef

$(BUILD)/tech.sha256: $(TECH_SOURCES) FORCE
	$(call input_hash,$(TECH_SOURCES),$(PDK_ROOT) $(MACROS))

# Touch the outputs, since the generator keeps the kit's dates on the files that it copies
$(TECH_FILES) &: $(BUILD)/tech.sha256
	tclsh flow/tech/make_tech.tcl $(TECH_DIR) flow/$(DESIGN)
	touch $(TECH_FILES)
else
tech:
	@echo "make: using the technology set-up in $(TECH_DIR)"
endif

# Refit the layer RC from the routed run in RUN_DIR into RC_FIT
# TECH_DIR must hold the set-up that built the run, since the placement wire RC is scaled from its estimate.
# The wire delay script fails on its own target, which this block misses, so only its estimate is checked here.
RC_FIT ?= flow/tech/defaults/layer_rc_fit.tcl
RUN_COMMIT ?= $(shell git rev-parse --short HEAD)
REFIT_DIR = $(RUN_DIR)/refit_rc

.PHONY: refit_rc
refit_rc:
	@echo "make: placement estimate of $(RUN_DIR) with $(TECH_DIR)/layer_rc.tcl"
	rm -rf $(REFIT_DIR)
	mkdir -p $(REFIT_DIR)
	MEASURE_DIR=$(REFIT_DIR) $(PNR_RUN) scripts/wire_correlation.tcl > $(REFIT_DIR)/estimate.log 2>&1 \
		|| echo "make: the wire delay script ended with a failure, its estimate is checked next"
	@grep -F -q "long nets read from $(REFIT_DIR)/estimate_placement.spef" $(REFIT_DIR)/estimate.log \
		|| { tail -20 $(REFIT_DIR)/estimate.log; echo "make: no complete placement estimate in $(REFIT_DIR)"; exit 1; }
	FIT_RUN="$(RUN_DIR), layout of commit $(RUN_COMMIT)" tclsh flow/tech/fit_rc.tcl \
		$(RUN_DIR)/final.def $(RUN_DIR)/views/$(TOP)_typ.spef $(TECH_DIR)/tech.lef $(TECH_DIR)/layer_rc.tcl \
		200 $(RC_FIT) $(REFIT_DIR)/estimate_placement.spef

# Synthesis
synth: $(RUN_DIR)/1_synth.v

$(RUN_DIR)/1_synth.sha256: $(TECH_FILES) FORCE
	$(call input_hash,$(RTL_FILES) $(SDC) tools/synth.tcl $(TECH_FILES),$(TOP) $(RTL_FILES) grade $(GRADE))

$(RUN_DIR)/1_synth.v: $(RUN_DIR)/1_synth.sha256
	@echo "make: synthesis of $(TOP), $(THREADS) threads"
	rm -rf $(RUN_DIR)/1_synth_stages
	SYNTH_OUT=$@ SYNTH_STAGES=$(RUN_DIR)/1_synth_stages $(SYNTH_RUN) > $(RUN_DIR)/1_synth.log 2>&1 \
		|| { tail -20 $(RUN_DIR)/1_synth.log; exit 1; }
	@if grep -E "$(SYNTH_LOG_FAILURES)" $(RUN_DIR)/1_synth.log; then rm -f $@; echo "make: synthesis skipped a constraint"; exit 1; fi
	@grep -E "^(cells|registers|area|worst slack|total negative slack|cpu) " $(RUN_DIR)/1_synth.log

# Floorplan, scan flops and power grid
floorplan: $(RUN_DIR)/2_floorplan.odb

$(RUN_DIR)/2_floorplan.sha256: $(RUN_DIR)/1_synth.v FORCE
	$(call input_hash,$< $(SDC) $(FLOW_LIB) flow/lib/floorplan.tcl $(BLOCK_SETUP) flow/$(DESIGN)/floorplan.tcl \
		$(wildcard flow/$(DESIGN)/pins.tcl) $(TECH_FILES),grade $(GRADE))

$(RUN_DIR)/2_floorplan.odb: $(RUN_DIR)/2_floorplan.sha256
	$(call run_stage,floorplan,2_floorplan)

# Global placement with scan chains
place: $(RUN_DIR)/3_place.odb

$(RUN_DIR)/3_place.sha256: $(RUN_DIR)/2_floorplan.odb FORCE
	$(call input_hash,$(RUN_DIR)/2_floorplan.def $(SDC) $(FLOW_LIB) flow/lib/place.tcl $(BLOCK_SETUP) $(TECH_FILES),grade $(GRADE))

$(RUN_DIR)/3_place.odb: $(RUN_DIR)/3_place.sha256
	$(call run_stage,place,3_place)

# Detailed placement
detail_place: $(RUN_DIR)/4_detail_place.odb

$(RUN_DIR)/4_detail_place.sha256: $(RUN_DIR)/3_place.odb FORCE
	$(call input_hash,$(RUN_DIR)/3_place.def $(SDC) $(FLOW_LIB) flow/lib/detail_place.tcl $(BLOCK_SETUP) $(TECH_FILES),grade $(GRADE))

$(RUN_DIR)/4_detail_place.odb: $(RUN_DIR)/4_detail_place.sha256
	$(call run_stage,detail_place,4_detail_place)

define run_stage
	@echo "make: $(1) stage, $(THREADS) threads"
	@start=$$(date +%s); \
	$(PNR_RUN) flow/lib/$(1).tcl > $(RUN_DIR)/$(2).log 2>&1; status=$$?; \
	grep -E "^(flow|floorplan|scan|spares): " $(RUN_DIR)/$(2).log; \
	echo "make: $(1) took $$(( $$(date +%s) - start )) s, log $(RUN_DIR)/$(2).log"; \
	exit $$status
endef

# Clock tree, routing, ECO, finishing and views
include flow/backend.mk
include flow/eco.mk

# Sign-off: the command's every check, then the project's own checks, on the finished layout
# Each check runs whatever the others gave, and the target fails if any failed. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv after a change that moves the figures.
signoff: finish views
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
		env -u PJE_GRADE $(SIGNOFF) run signoff/$$config.toml $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) measures || status=1; \
	$(MAKE) check_views || status=1; \
	echo "make: signoff status $$status"; \
	exit $$status

# Trace, stage by stage, the setup paths of the endpoints where the slack correlation measure found placement
# most optimistic; reads the tables that make measures left
TRACE_DIR ?= $(RUN_DIR)/slack_trace
TRACE_COUNT ?= 12
TRACE_MODE ?= func
slack_trace:
	@mkdir -p $(TRACE_DIR)
	$(PYTHON) scripts/slack_trace.py --pick $(TRACE_COUNT) $(RUN_DIR)/measures $(TRACE_MODE) > $(TRACE_DIR)/endpoints.txt
	PNR_RUN="$(PNR_RUN)" PYTHON=$(PYTHON) sh scripts/slack_trace.sh $(RUN_DIR) $(TECH_DIR) $(TRACE_DIR)/endpoints.txt \
		$(TRACE_DIR) $(TRACE_MODE)

# Setup endpoints by the speed grade plan's classes, on the stage GRADE_STAGE at the grade GRADE
.PHONY: grade_classes
grade_classes:
	$(PNR_RUN) scripts/grade_classes.tcl

# The project's own checks on the finished layout
measures: finish
	status=0; \
	bash tb/run_x_check.sh || status=1; \
	bash scripts/scan_shift.sh || status=1; \
	$(PNR_RUN) scripts/wire_correlation.tcl || status=1; \
	$(PNR_RUN) scripts/slack_correlation.tcl || status=1; \
	$(PNR_RUN) scripts/hold_correlation.tcl || status=1; \
	$(PNR_RUN) scripts/flow_timing.tcl || status=1; \
	$(PNR_RUN) scripts/channel_use.tcl || status=1; \
	$(PNR_RUN) scripts/check_floorplan.tcl || status=1; \
	echo "make: measures status $$status"; \
	exit $$status

# Power of each pass and pause of the workload, played on a finished layout at the typical corner
# The sign-off's power run gives the wires, constraints and macro views, so that both read the same layout.
POWER_DIR ?= $(BUILD)/pass_power
POWER_LAYOUT ?= $(RUN_DIR)/final.odb
POWER_RUN ?= $(BUILD)/signoff/power
POWER_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach index,0 1 2,$(POWER_RUN)/power/macro$(index).lib)
pass_power:
	bash scripts/port_vcd.sh $(POWER_DIR)
	$(PYTHON) scripts/cut_vcd.py $(POWER_DIR)/ports.vcd $(POWER_DIR)/workload.log $(POWER_DIR)/cuts
	LAYOUT=$(POWER_LAYOUT) SPEF=$(POWER_RUN)/parasitics/typ_1p20V_25C.spef \
		SDC="$(POWER_RUN)/power/mode.sdc $(POWER_RUN)/power/ports.sdc" LIBS="$(POWER_LIBS)" \
		VCD=$(POWER_DIR)/ports.vcd CUTS=$(POWER_DIR)/cuts $(PNR_RUN) tools/power_windows.tcl \
		| tee $(POWER_DIR)/power_windows.log | grep '^power_windows:'

# Equivalence of the synthesized and placed netlists with the RTL
equivalence: equivalence_synth equivalence_place

equivalence_synth: $(RUN_DIR)/1_synth.v
	$(EQUIV_RUN) synth $(RUN_DIR)/1_synth.v

# Prove the placed netlist of EQUIV_STAGE, the last stage by default
EQUIV_STAGE ?= 4_detail_place
equivalence_place: $(RUN_DIR)/$(EQUIV_STAGE).odb
	$(EQUIV_RUN) place $(RUN_DIR)/$(EQUIV_STAGE).v

# Floorplan and scan targets on the placed design
check_floorplan: $(RUN_DIR)/4_detail_place.odb
	$(PNR_RUN) scripts/check_floorplan.tcl

# Pictures of each stage
pictures: $(RUN_DIR)/4_detail_place.odb
	for stage in 2_floorplan 3_place 4_detail_place; do \
		DEF=$(RUN_DIR)/$$stage.def IMAGE=$(RUN_DIR)/$$stage.png $(PICTURE_RUN) flow/lib/picture.tcl || exit 1; \
	done

# Small picture of the latest layout for the README
LAYOUT_PICTURE_STAGE ?= final
doc/layout.png: FORCE
	DEF=$(RUN_DIR)/$(LAYOUT_PICTURE_STAGE).def IMAGE=$@ RESOLUTION=5.0 $(PICTURE_RUN) flow/lib/picture.tcl

# Picture of the spare groups and the control registers that they serve
doc/spares.png: FORCE
	DEF=$(RUN_DIR)/final.def IMAGE=$(abspath $@) $(HIGHLIGHT_RUN) flow/lib/spare_picture.tcl

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(RUN_DIR)

FORCE:
