# Simulator command line of the scan shift and reset checks

# A four-state run of a file list: $(call SIM_RUN_LIST,LIST,TOP)
SIM_RUN_LIST = $(SIM) -f $(1) --top $(2) --timescale 1ns/1ps --threads $(TOOL_THREADS)
