# Scan chain trace and shift simulation of both routed levels, after flow/flow.mk

include tools/scan_tools.mk

SCAN_BUILD   ?= $(BUILD)/scan
# Build folder whose levels' final netlists are traced and shifted
SCAN_LAYOUT  ?= $(BUILD)
# cut or swap: simulate a copy of the netlist with a broken chain, which must fail
SCAN_BREAK   ?=
SCAN_TIMEOUT ?= 600
SCAN_LEVELS  := cab_slice cab
SCAN_CELLS   := $(SCAN_BUILD)/cells.v
SCAN_TRACE   := $(PYTHON) tests/scan/chains.py

SCAN_GATE    := tb/models/ICGx1_ASAP7_75t_L.sv

scan_tb_cab_slice  := scan_slice_tb
scan_tb_cab        := scan_top_tb
scan_models_cab_slice := $(SCAN_GATE) tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
scan_models_cab       := $(SCAN_GATE) tb/models/fakeram7_256x256.sv tb/models/fakeram_256x64.sv

.PHONY: scan-sim $(SCAN_LEVELS:%=scan-sim-%)
scan-sim: $(SCAN_LEVELS:%=scan-sim-%)

# Netlist of a routed level
# The final stage writes it from the routed database, with the chains as the
# clock tree stage ordered them and the later stages buffered them. It is read,
# never made, so that this target cannot start the layout stages.
$(SCAN_LEVELS:%=$(SCAN_BUILD)/%/netlist.v): $(SCAN_BUILD)/%/netlist.v: FORCE
	@mkdir -p $(@D)
	@netlist=$(SCAN_LAYOUT)/$*/final.v; design=$(SCAN_LAYOUT)/$*/final.def; \
	for file in $$netlist $$design; do \
	  test -s $$file || { echo "scan: $$file is missing"; exit 1; }; \
	done; \
	if [ $$design -nt $$netlist ]; then echo "scan: $$netlist is older than $$design"; exit 1; fi; \
	if ! cmp -s $$netlist $@; then echo "scan: netlist of $* from $$netlist"; cp $$netlist $@; fi

# Cell models
# Every size of the kit's clock gate, which repair may change, is a wrapper
# around the project's model.
$(SCAN_CELLS): tests/scan/chains.py $(SCAN_GATE)
	@mkdir -p $(@D)
	$(SCAN_TRACE) models $(PLATFORM_DIR)/verilog/stdcell --gate $(SCAN_GATE) --out $@

# Chains of each level
# The top's slices are stand-ins built from the slice's own chains.
$(SCAN_BUILD)/cab_slice/chains.json: $(SCAN_BUILD)/cab_slice/netlist.v $(SCAN_CELLS) tests/scan/chains.py
	$(SCAN_TRACE) trace $< --top cab_slice --models $(SCAN_CELLS) $(scan_models_cab_slice) --out $(@D)

$(SCAN_BUILD)/cab/chains.json: $(SCAN_BUILD)/cab/netlist.v $(SCAN_BUILD)/cab_slice/chains.json $(SCAN_CELLS) tests/scan/chains.py
	$(SCAN_TRACE) trace $< --top cab --models $(SCAN_CELLS) $(scan_models_cab) \
	  --block $(SCAN_BUILD)/cab_slice/chains.json --block-netlist $(SCAN_BUILD)/cab_slice/netlist.v --out $(@D)

# Shift simulation
scan_standin_cab := $(SCAN_BUILD)/cab/standin.sv

$(SCAN_LEVELS:%=scan-sim-%): scan-sim-%: $(SCAN_BUILD)/%/chains.json
	@folder=$(SCAN_BUILD)/$*; netlist=$$folder/netlist.v; \
	if [ -n "$(SCAN_BREAK)" ]; then \
	  netlist=$$folder/netlist_broken.v; \
	  $(SCAN_TRACE) break $$folder/netlist.v --chains $$folder/chains.json --mode $(SCAN_BREAK) --out $$netlist; \
	fi; \
	printf '%s\n' $(SCAN_CELLS) $(scan_models_$*) $(scan_standin_$*) $$netlist $$folder/scan_chains.sv \
	  tests/scan/scan_shift_check.sv tests/scan/$(scan_tb_$*).sv > $$folder/files.f; \
	echo "scan: shift simulation of $*, log in $$folder/sim.log"; \
	status=0; \
	timeout $(SCAN_TIMEOUT) $(call SIM_RUN_LIST,$$folder/files.f,$(scan_tb_$*)) > $$folder/sim.log 2>&1 || status=$$?; \
	grep -E 'SCAN (PASS|FAIL|MISMATCH)' $$folder/sim.log | tail -n 12 || true; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS' $$folder/sim.log; then \
	  echo "scan: $* failed (exit $$status)"; exit 1; \
	fi
