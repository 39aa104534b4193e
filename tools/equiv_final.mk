# Equivalence of each level's layout netlist with its RTL
#
# Included by the top Makefile after its equivalence section, which gives
# BUILD, PYTHON, SS_CELL_LIBS, the RTL lists, the macro Liberty files and the
# clocks of each level.

# The last netlist of a level, after scan stitching, clock tree, repair and
# routing. Another one can be given, with its path from the checkout.
EQUIV_FINAL_NETLIST_cab_slice ?= $(BUILD)/cab_slice/final.v
EQUIV_FINAL_NETLIST_cab       ?= $(BUILD)/cab/final.v
EQUIV_FINAL_ROOT ?= $(BUILD)/equiv_final
EQUIV_FINAL_WALL ?= 1200

# Golden of each level: rtl, the reference of the RTL, or synth, the level's
# synthesized netlist with its registers compared one by one. Against the RTL
# the slice stays open after 39 minutes (exit 2), even for its synthesized
# netlist, so its layout is proved against synthesis, and equiv-cab_slice
# carries the proof on to the RTL.
EQUIV_FINAL_GOLDEN_cab_slice ?= synth
EQUIV_FINAL_GOLDEN_cab       ?= rtl

# The synthesized netlist that the layout started from, beside its boxes and hints
equiv_final_synth_cab_slice = $(or $(SLICE_NETLIST),$(BUILD)/cab_slice/synth/synth.v)
equiv_final_synth_cab       = $(or $(TOP_NETLIST),$(BUILD)/cab/synth/synth.v)

equiv_final_rtl_cab_slice = $(SLICE_RTL)
equiv_final_rtl_cab       = $(TOP_RTL)
equiv_final_options_cab_slice =
equiv_final_options_cab       = --blackbox cab_slice

# The top's flops before each slice chain stand where the RTL wires the slice's
# scan_in to the top's ports. scan_en holds that pin unread in both designs, so
# it is tied low in both and the slice pins are compared everywhere else.
equiv_final_ties_cab_slice :=
equiv_final_ties_cab       := cab_slice.scan_in

# Against the RTL, the slice is compared after rst_n has been held low for the
# 16 cycles that the interface specification requires. From an arbitrary
# power-up eqcheck finds no relation between its registers.
equiv_final_reset_cab_slice := rst_n=0
equiv_final_reset_cab       :=

# The slice's parameters, given to synthesis as name and value pairs
equiv_final_parameters_cab_slice = $(SLICE_PARAMETERS)
equiv_final_parameters_cab       =

equiv_final_tie = $(if $(equiv_final_ties_$(1)),--tie-pin $(equiv_final_ties_$(1)) --boxes $(2))

# The targets never start the layout, which another run may be writing: they
# read the netlists as they are and fail where one is missing.
.PHONY: equiv-final-cab_slice equiv-final-cab
equiv-final-cab_slice equiv-final-cab: equiv-final-%:
	@test -f $(EQUIV_FINAL_NETLIST_$*) || { echo "equiv-final-$*: no netlist $(EQUIV_FINAL_NETLIST_$*)"; exit 1; }
	folder=$$(realpath -m $(EQUIV_FINAL_ROOT)/$*); \
	rm -rf $$folder; mkdir -p $$folder/inputs
	folder=$$(realpath -m $(EQUIV_FINAL_ROOT)/$*); \
	if [ "$(EQUIV_FINAL_GOLDEN_$*)" = synth ]; then \
	  cp $(dir $(equiv_final_synth_$*))reference.v.boxes $$folder/inputs/golden.v.boxes; \
	  $(PYTHON) tools/equiv_netlist.py $(equiv_final_synth_$*) --top $* --out $$folder/inputs/golden.v \
	    --remove-port scan_out $(call equiv_final_tie,$*,$$folder/inputs/golden.v.boxes); \
	else \
	  set -- $(equiv_final_parameters_$*); parameters=; \
	  while [ $$# -ge 2 ]; do parameters="$$parameters -G $$1=$$2"; shift 2; done; \
	  $(SYNTH) ref --top $* $(addprefix --lib ,$(SS_CELL_LIBS) $(equiv_macros_$*)) $(equiv_final_options_$*) \
	    $$parameters --remove-port scan_out -o $$folder/golden_ref.v $(equiv_final_rtl_$*) \
	    > $$folder/reference.log 2>&1 || { tail -n 20 $$folder/reference.log; exit 1; }; \
	  mv $$folder/golden_ref.v.boxes $$folder/inputs/golden.v.boxes; \
	  $(PYTHON) tools/equiv_netlist.py $$folder/golden_ref.v --top $* --out $$folder/inputs/golden.v \
	    $(call equiv_final_tie,$*,$$folder/inputs/golden.v.boxes); \
	fi
	folder=$$(realpath -m $(EQUIV_FINAL_ROOT)/$*); \
	$(PYTHON) tools/equiv_netlist.py $(EQUIV_FINAL_NETLIST_$*) --top $* --out $$folder/inputs/netlist.v \
	  --remove-port scan_out $(call equiv_final_tie,$*,$$folder/inputs/golden.v.boxes)
	folder=$$(realpath -m $(EQUIV_FINAL_ROOT)/$*); \
	hints=$$(realpath -e $(dir $(equiv_final_synth_$*))hints 2>/dev/null || true); \
	$(PYTHON) tools/equiv_job.py --folder $$folder --top $* --netlist inputs/netlist.v \
	  --reference inputs/golden.v --hints $$hints --libs $(SS_CELL_LIBS) $(equiv_macros_$*) \
	  --clocks $(equiv_clocks_$*) --threads $(TOOL_THREADS) --wall $(EQUIV_FINAL_WALL) \
	  $(if $(filter synth,$(EQUIV_FINAL_GOLDEN_$*)),--golden-netlist) \
	  $(if $(equiv_final_reset_$*),--reset $(equiv_final_reset_$*) --reset-cycles 16) > /dev/null
	cd $$(realpath $(EQUIV_FINAL_ROOT)/$*); status=0; start=$$(date +%s); \
	$(EQCHECK) equiv.yaml > equiv/run.txt 2>&1 || status=$$?; \
	tail -n 3 equiv/run.txt; \
	echo "equivalence of $* against $(EQUIV_FINAL_GOLDEN_$*) took $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

# The slice unit by unit, for the step from its synthesis to the RTL
include tools/equiv_unit.mk
