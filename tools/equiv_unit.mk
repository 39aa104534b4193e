# Equivalence of the slice unit by unit, through a synthesis that keeps its largest units
#
# Included by equiv_final.mk. The layout still starts from the flat netlist:
# this synthesis only carries the proof from the layout netlist to the RTL.

# Units that synthesis keeps apart. The rest of the slice (pin registers,
# arbiter, memory wrappers and result mux) is flattened into cab_slice.
SLICE_UNITS := cab_engine cab_entry_state cab_gather cab_scatter cab_slice_rehome cab_ingress cab_scheduler
SLICE_UNITS_SYNTH := $(BUILD)/cab_slice/synth_units
EQUIV_UNIT_ROOT ?= $(BUILD)/equiv_unit
EQUIV_UNIT_WALL ?= 1800

# Hierarchical synthesis
# Same libraries, constraints, cells and register policy as the flat run.
# synth_summary.py adds up every module's table, so the counts come from
# results.txt.
SLICE_UNITS_SYNTH_ENV = $(call synth_env,cab_slice,$(SLICE_UNITS_SYNTH),$(SLICE_RTL),$(SLICE_MACROS:%=$(LIB_DIR)/%.lib),$(SLICE_MACROS:%=$(LEF_DIR)/%.lef),,$(SLICE_PARAMETERS)) \
  SYNTH_KEEP_HIERARCHY='$(SLICE_UNITS)'

$(SLICE_UNITS_SYNTH)/inputs.sha: STAMP_TEXT = $(SLICE_UNITS_SYNTH_ENV) $(SYNTH_VERSION)
$(SLICE_UNITS_SYNTH)/inputs.sha: $(SLICE_RTL) constraints/cab_slice_func.sdc $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(stamp_recipe)

# A unit that comes out in variants (cab_engine$1) or is flattened would be
# left out of the unit proofs, so the netlist must hold each unit once.
$(SLICE_UNITS_SYNTH)/synth.v: $(SLICE_UNITS_SYNTH)/inputs.sha
	rm -rf $(SLICE_UNITS_SYNTH)/stages $(SLICE_UNITS_SYNTH)/hints
	@echo "synthesis of cab_slice with its units kept, log in $(SLICE_UNITS_SYNTH)/synth.log"
	@$(SLICE_UNITS_SYNTH_ENV) $(call SYNTH_RUN,$(SLICE_UNITS_SYNTH)/run.json) > $(SLICE_UNITS_SYNTH)/synth.log 2>&1 \
	  || { tail -n 20 $(SLICE_UNITS_SYNTH)/synth.log; exit 1; }
	@for unit in $(SLICE_UNITS); do \
	  test "$$(grep -cE "^module $$unit\b" $@)" = 1 || { echo "$@: unit $$unit is not kept once"; rm -f $@; exit 1; }; \
	done
	@grep -E '^(cells|registers|area|worst) ' $(SLICE_UNITS_SYNTH)/results.txt | tee $(SLICE_UNITS_SYNTH)/summary.txt

.PHONY: synth-slice-units
synth-slice-units: $(SLICE_UNITS_SYNTH)/synth.v

# Parameters of each unit as cab_slice sets them, and of cab_slice itself
equiv_unit_lanes := $(if $(filter LANES,$(firstword $(SLICE_PARAMETERS))),$(word 2,$(SLICE_PARAMETERS)),1)
equiv_unit_parameters_cab_engine  := CTX_W=177 FIN_DEPTH=2
equiv_unit_parameters_cab_gather  := LANES=$(equiv_unit_lanes) CTX_W=177
equiv_unit_parameters_cab_scatter := LANES=$(equiv_unit_lanes) CTX_W=177 FIN_DEPTH=2
equiv_unit_parameters_cab_slice   := $(if $(SLICE_PARAMETERS),LANES=$(equiv_unit_lanes))

# scan_en reaches the engine's clock gate only
equiv_unit_constants_cab_engine := scan_en=0
equiv_unit_constants_cab_slice  := scan_en=0

# Each unit against its own RTL, and cab_slice against its RTL with the units
# as black boxes compared at their pins. Every unit takes core_rst_n, which the
# pin registers drive one cycle behind rst_n, so a unit sees the same 16
# cycles of reset as the slice. The synthesis stages describe the whole slice
# and the prover reads none of them for a unit, so the jobs take no hints.
equiv_unit_boxes_cab_slice := $(SLICE_UNITS)

.PHONY: equiv-units $(SLICE_UNITS:%=equiv-unit-%) equiv-unit-cab_slice
equiv-units: $(SLICE_UNITS:%=equiv-unit-%) equiv-unit-cab_slice

# The proofs that end decided every time, for CI: every unit but the engine,
# whose lane products stay undecided in about one run of three, then the
# slice's own logic and the layout netlist against the kept units.
.PHONY: equiv-units-decided
equiv-units-decided: $(filter-out equiv-unit-cab_engine,$(SLICE_UNITS:%=equiv-unit-%)) equiv-unit-cab_slice
	$(MAKE) equiv-final-units
$(SLICE_UNITS:%=equiv-unit-%) equiv-unit-cab_slice: equiv-unit-%: $(SLICE_UNITS_SYNTH)/synth.v
	folder=$$(realpath -m $(EQUIV_UNIT_ROOT)/$*); \
	rm -rf $$folder; mkdir -p $$folder/inputs; \
	$(SYNTH) ref --top $* $(addprefix --lib ,$(SS_CELL_LIBS) $(equiv_macros_cab_slice)) \
	  $(addprefix --blackbox ,$(equiv_unit_boxes_$*)) $(addprefix -G ,$(equiv_unit_parameters_$*)) \
	  --findings $$folder/findings.txt -o $$folder/golden_ref.v $(SLICE_RTL) \
	  > $$folder/reference.log 2>&1 || { tail -n 20 $$folder/reference.log; exit 1; }; \
	mv $$folder/golden_ref.v $$folder/inputs/golden.v; \
	mv $$folder/golden_ref.v.boxes $$folder/inputs/golden.v.boxes; \
	$(PYTHON) tools/equiv_netlist.py $(SLICE_UNITS_SYNTH)/synth.v --top $* --out $$folder/inputs/netlist.v \
	  $(if $(equiv_unit_boxes_$*),--drop-module $(equiv_unit_boxes_$*)); \
	$(PYTHON) tools/equiv_job.py --folder $$folder --top $* --netlist inputs/netlist.v \
	  --reference inputs/golden.v --hints \
	  --libs $(SS_CELL_LIBS) $(equiv_macros_cab_slice) --clocks clk --threads $(TOOL_THREADS) \
	  --wall $(EQUIV_UNIT_WALL) --reset rst_n=0 --reset-cycles 16 \
	  --constants $(equiv_unit_constants_$*) $(if $(EQUIV_UNIT_OPTIONS),--option $(EQUIV_UNIT_OPTIONS)) > /dev/null
	cd $$(realpath $(EQUIV_UNIT_ROOT)/$*); status=0; start=$$(date +%s); \
	$(EQCHECK) equiv.yaml > equiv/run.txt 2>&1 || status=$$?; \
	tail -n 3 equiv/run.txt; \
	echo "equivalence of unit $* against its RTL took $$(( $$(date +%s) - start )) s, exit $$status" | tee equiv/time.txt; \
	exit $$status

# The layout netlist against the hierarchical one, register by register. Both
# syntheses name their registers after the RTL, so the flat layout pairs with
# the kept units. The flat run also drops u_pins.arrive_last, which the rehome
# unit never reads but keeps as a port. That register stays unpaired, so a
# real difference ends as no answer (exit 2) rather than exit 1.
EQUIV_FINAL_UNITS_ROOT ?= $(BUILD)/equiv_final_units

.PHONY: equiv-final-units
equiv-final-units: $(SLICE_UNITS_SYNTH)/synth.v
	@test -f $(EQUIV_FINAL_NETLIST_cab_slice) || { echo "equiv-final-units: no netlist $(EQUIV_FINAL_NETLIST_cab_slice)"; exit 1; }
	folder=$$(realpath -m $(EQUIV_FINAL_UNITS_ROOT)); \
	rm -rf $$folder; mkdir -p $$folder/inputs; \
	cp $(SLICE_UNITS_SYNTH)/reference.v.boxes $$folder/inputs/golden.v.boxes; \
	$(PYTHON) tools/equiv_netlist.py $(SLICE_UNITS_SYNTH)/synth.v --top cab_slice --out $$folder/inputs/golden.v \
	  --remove-port scan_out; \
	$(PYTHON) tools/equiv_netlist.py $(EQUIV_FINAL_NETLIST_cab_slice) --top cab_slice --out $$folder/inputs/netlist.v \
	  --remove-port scan_out; \
	$(PYTHON) tools/equiv_job.py --folder $$folder --top cab_slice --netlist inputs/netlist.v \
	  --reference inputs/golden.v --libs $(SS_CELL_LIBS) $(equiv_macros_cab_slice) \
	  --clocks clk --threads $(TOOL_THREADS) --wall $(EQUIV_FINAL_WALL) --golden-netlist \
	  $(if $(EQUIV_UNIT_OPTIONS),--option $(EQUIV_UNIT_OPTIONS)) > /dev/null
	cd $$(realpath $(EQUIV_FINAL_UNITS_ROOT)); status=0; start=$$(date +%s); \
	$(EQCHECK) equiv.yaml > equiv/run.txt 2>&1 || status=$$?; \
	tail -n 3 equiv/run.txt; \
	echo "equivalence of the cab_slice layout against the kept units took $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status
