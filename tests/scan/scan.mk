# Scan shift simulation of both placed levels, after flow/flow.mk

include tools/scan_tools.mk

SCAN_BUILD   ?= $(BUILD)/scan
# cut or swap: simulate a copy of the netlist with a broken chain, which must fail
SCAN_BREAK   ?=
SCAN_TIMEOUT ?= 600
SCAN_LEVELS  := cab_slice cab
SCAN_CELLS   := $(SCAN_BUILD)/cells.v
SCAN_TRACE   := $(PYTHON) tests/scan/chains.py

scan_env_cab_slice = $(SLICE_ENV)
scan_env_cab       = $(TOP_ENV)
scan_tb_cab_slice  := scan_slice_tb
scan_tb_cab        := scan_top_tb
scan_models_cab_slice := tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
scan_models_cab       := tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram7_256x256.sv tb/models/fakeram_256x64.sv

.PHONY: scan-sim $(SCAN_LEVELS:%=scan-sim-%)
scan-sim: $(SCAN_LEVELS:%=scan-sim-%)

# Netlist of a placed level
# The placed database is read, never made: it is no prerequisite, so that this
# target cannot start the layout stages. The netlist is written again whenever
# the database is newer.
$(SCAN_LEVELS:%=$(SCAN_BUILD)/%/netlist.v): $(SCAN_BUILD)/%/netlist.v: tests/scan/write_netlist.tcl FORCE
	@mkdir -p $(@D)
	@database=$(BUILD)/$*/2_place.odb; \
	if [ ! -f $$database ]; then echo "scan: $$database is missing"; exit 1; fi; \
	if [ -f $@ ] && [ $@ -nt $$database ] && [ $@ -nt $< ]; then exit 0; fi; \
	echo "scan: netlist of $*, log in $(@D)/netlist.log"; \
	rm -f $@; \
	$(scan_env_$*) FLOW_DB=$$database SCAN_NETLIST=$@ $(PNR_RUN) $< > $(@D)/netlist.log 2>&1 \
	  || { tail -n 20 $(@D)/netlist.log; rm -f $@; exit 1; }; \
	test -s $@

# Cell models
$(SCAN_CELLS): tests/scan/chains.py
	@mkdir -p $(@D)
	$(SCAN_TRACE) models $(PLATFORM_DIR)/verilog/stdcell --out $@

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
