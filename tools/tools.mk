# Tool commands

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# Synthesis reads its settings from the environment
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Each layout stage is one script in a fresh session
PNR = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# Versions that every stage digest records
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(PNR_TOOL) -version 2>&1 | head -1)

# Options that only the layout tool takes, read by the flow's setup
export TOOL_OPTIONS := $(wildcard tools/$(PNR_TOOL)_options.tcl)

# The new logic of an ECO is synthesized on its own
CONE_SCRIPT := tools/cone.tcl
CONE_SYNTH = $(SYNTH_TOOL) $(CONE_SCRIPT)

# Compile and run a simulation from a file list and a top module
rtl_sim = $(SIM_TOOL) sim --threads 4 --build-threads 4 -f $(1) --top $(2)
