# Simulator command line of the scan shift and reset checks

# A four-state run of a file list: $(call SIM_RUN_LIST,LIST,TOP)
SIM_RUN_LIST = $(SIM) -f $(1) --top $(2) --timescale 1ns/1ps --threads $(TOOL_THREADS)

# A two-state build of a file list: $(call SIM_VERILATE_LIST,LIST,TOP,FOLDER)
# builds FOLDER/TOP with the bench's assertions on
SIM_VERILATE_LIST = $(SIM_VERILATE) --binary --timing --assert -j $(TOOL_THREADS) -Wno-fatal -Wno-lint -Wno-style \
  --top-module $(2) --Mdir $(3) -o $(2) -f $(1)

# A two-state build in which every register, memory and assigned X that the RTL
# leaves unset takes the run's start values: $(call SIM_VERILATE_START_LIST,LIST,TOP,FOLDER).
# The program then takes +verilator+rand+reset+0 (zeros), +1 (ones) or +2 with
# +verilator+seed+N (drawn).
SIM_VERILATE_START_LIST = $(call SIM_VERILATE_LIST,$(1),$(2),$(3)) --x-initial unique --x-assign unique
