# Tool commands

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
EQUIV_TOOL ?= eqcheck
SIM_TOOL ?= poppy
VIEW_TOOL ?= openroad

# Synthesis: the script reads TOP, TECH_DIR, MACROS, RTL_FILES, SDC, THREADS, SYNTH_OUT and SYNTH_STAGES
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# Layout: one script a stage, in OpenROAD's Tcl
PNR_RUN = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)

# The layout tool's own repair options for the scopes that the flow names
LAYOUT_OPTIONS = tools/layout_options.tcl
export LAYOUT_OPTIONS

# Pictures: the open tool reads the DEF, since it cannot read the layout tool's database
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -exit -no_splash

# Pictures with highlighted cells, which need the open tool's GUI commands; the script exits by itself
HIGHLIGHT_RUN = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -gui -no_splash

# Equivalence: reference, job and run for one netlist
EQUIV_RUN = tools/eqcheck.sh

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(EQUIV_TOOL) --version; \
	$(SIM_TOOL) --version; $(VIEW_TOOL) -version

# Synthesis messages that stop the build: a constraint that could not run
SYNTH_LOG_FAILURES = SDC-002
