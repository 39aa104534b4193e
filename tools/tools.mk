# Command lines of the team's synthesis, layout, simulation and equivalence tools

TOOL_THREADS ?= 4
# Synthesis and layout run on a fixed thread count, so that a stage repeats
# exactly whatever the caller's setting.
SYNTH_THREADS := 4
PNR_THREADS   := 8

# Synthesis: gatesyn runs a Tcl script, with the level's settings in the
# environment, and writes a record of the run ($(call SYNTH_RUN,record.json))
SYNTH        = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN    = $(SYNTH) --run-record $(1) $(SYNTH_SCRIPT)
SYNTH_VERSION = $(shell $(SYNTH) --version)

# Place and route: laypnr takes OpenROAD's command line and Tcl
PNR          = laypnr
PNR_RUN      = $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit

# Simulation: poppy in four states, and its Verilator front end
SIM          = poppy sim
SIM_VERILATE = poppy verilate

# Equivalence: eqcheck on a job file
EQCHECK      = eqcheck --config
