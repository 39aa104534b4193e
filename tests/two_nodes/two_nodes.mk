# Two nodes of cab joined through their router links, in the four-state simulator and in Verilator

TWO_NODES_BUILD   ?= $(BUILD)/two_nodes
TWO_NODES_SEED    ?= 1
TWO_NODES_TIMEOUT ?= 240
TWO_NODES_MODELS  := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x256.sv \
  tb/models/ICGx1_ASAP7_75t_L.sv
TWO_NODES_BENCH   := tests/two_nodes/slice_first_cycle.sv tests/two_nodes/two_nodes_tb.sv
TWO_NODES_SUMMARY := -e '^ERROR' -e '^moves:' -e '^router:' -e '^resets:' -e '^cuts:' -e '^ownership:' -e '^model:' \
  -e '^reset entry' -e '^first cycle' -e '^run:' -e '^BENCH'

# Both runs of one vector set: $(call two_nodes_run,CASES,FOLDER,PLUSARGS)
define two_nodes_run
	@mkdir -p $(2)
	@printf '%s\n' $(TWO_NODES_MODELS) $(TOP_RTL) $(TWO_NODES_BENCH) > $(2)/files.f
	@status=0; args="+seed=$(TWO_NODES_SEED) +cases=$(1) $(3)"; \
	echo "$@: four-state run of $(1), log in $(2)/four_state.log"; \
	timeout $(TWO_NODES_TIMEOUT) $(call SIM_RUN_LIST,$(2)/files.f,two_nodes_tb) $$args \
	  > $(2)/four_state.log 2>&1 || status=1; \
	grep $(TWO_NODES_SUMMARY) $(2)/four_state.log | head -n 40 || true; \
	grep -q '^BENCH PASS' $(2)/four_state.log || status=1; \
	echo "$@: Verilator run of $(1), log in $(2)/verilator.log"; \
	if timeout $(TWO_NODES_TIMEOUT) $(call SIM_VERILATE_LIST,$(2)/files.f,two_nodes_tb,$(2)/verilator) \
	    > $(2)/verilator_build.log 2>&1; then \
	  timeout $(TWO_NODES_TIMEOUT) $(2)/verilator/two_nodes_tb $$args > $(2)/verilator.log 2>&1 || status=1; \
	  grep $(TWO_NODES_SUMMARY) $(2)/verilator.log | head -n 40 || true; \
	  grep -q '^BENCH PASS' $(2)/verilator.log || status=1; \
	else \
	  echo "$@: the Verilator build failed, see $(2)/verilator_build.log"; status=1; \
	fi; \
	exit $$status
endef

# Both runs use two threads, beside a long sign-off run.
two-nodes two-nodes-reset-entry two-nodes-cut: override TOOL_THREADS := 2

# The main run, in CI, after the same vectors with link cuts
.PHONY: two-nodes
two-nodes: two-nodes-cut
	$(call two_nodes_run,tests/two_nodes/cases,$(TWO_NODES_BUILD)/main)

# The main vectors with every move between the nodes cut by a link drop, once at
# its source and once at its destination, where that can lose no other packet.
# The results are those of the main run, since no move may be lost.
.PHONY: two-nodes-cut
two-nodes-cut:
	$(call two_nodes_run,tests/two_nodes/cases,$(TWO_NODES_BUILD)/cut,+scenario_cut)

# A core reset that meets a beat on int_in_, results waiting on int_out_ and
# the router link returning its first credits, all at its first edge. The run
# fails unless one reset met all four at once, and the beat must wait through
# the reset and be taken after it. CI runs it after the main run.
.PHONY: two-nodes-reset-entry
two-nodes-reset-entry:
	$(call two_nodes_run,tests/two_nodes/reset_entry,$(TWO_NODES_BUILD)/reset_entry,+scenario_free +reset_entry)
