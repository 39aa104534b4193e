# Targets that sign-off does not judge, and flat timing of the whole block
#
# Included by the top Makefile after flow/flow.mk, which gives the cell and
# macro views. By default the checks read the routed databases and the final
# netlists and parasitics of each level's sign-off run. On placed databases:
#   make targets-cab_slice FINAL_DB_cab_slice=build/cab_slice/2_place.odb PARASITICS=placement CLOCKS=ideal

TARGETS_BUILD ?= $(BUILD)/targets
FINAL_DB_cab_slice ?= $(BUILD)/cab_slice/final.def
FINAL_DB_cab ?= $(BUILD)/cab/final.def
SIGNOFF_OUT_cab_slice ?= $(BUILD)/signoff/cab_slice
SIGNOFF_OUT_cab ?= $(BUILD)/signoff/cab
PARASITICS ?= signoff
CLOCKS ?= propagated
TARGETS_ARGS ?=
# Slice utilization in percent: 61 % planned, within 3 points
SLICE_UTILIZATION ?= 58 64

# Corners and modes
LEVEL_CORNERS := ss tt ff
FLAT_CORNERS  := ss ff
TARGETS_MODES := func shift
CELL_LIBS_ss := $(SS_CELL_LIBS)
CELL_LIBS_tt := $(TT_CELL_LIBS)
CELL_LIBS_ff := $(FF_CELL_LIBS)
SPEF_NAME_ss := SS
SPEF_NAME_tt := TT
SPEF_NAME_ff := FF

# Views of each level, and of the flat block, which links the slice's netlist
# in place of its abstract
targets_lefs_cab_slice = $(CELL_LEFS) $(SLICE_MACRO_LEFS)
targets_lefs_cab       = $(CELL_LEFS) $(TOP_MACRO_LEFS)
targets_libs_cab_slice = $(CELL_LIBS_$(1)) $(SLICE_MACRO_LIBS)
targets_libs_cab       = $(CELL_LIBS_$(1)) $(call TOP_MACRO_LIBS,$(1))
FLAT_LEFS = $(CELL_LEFS) $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram7_256x256.lef
FLAT_MACRO_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x256.lib

# Netlist and parasitics of a level: sign-off's, or the placement estimate
targets_netlist = $(if $(filter placement,$(PARASITICS)),$(TARGETS_BUILD)/placed/$(1).v,$(SIGNOFF_OUT_$(1))/layout/final.v)
targets_spef = $(if $(filter placement,$(PARASITICS)),$(TARGETS_BUILD)/placed/$(1).spef,$(SIGNOFF_OUT_$(1))/parasitics/$(SPEF_NAME_$(2)).spef)
level_spef = $(if $(filter placement,$(PARASITICS)),placement,$(call targets_spef,$(1),$(2)))

.PHONY: targets-cab_slice targets-cab flat-timing

targets-cab_slice targets-cab: targets-%:
	test -f $(FINAL_DB_$*) || { echo "no database $(FINAL_DB_$*)"; exit 1; }
	rm -rf $(TARGETS_BUILD)/$*
	mkdir -p $(TARGETS_BUILD)/$*
	@$(foreach corner,$(LEVEL_CORNERS),$(foreach mode,$(TARGETS_MODES), \
	  echo "level $* at $(corner) in $(mode)"; TARGETS_DB=$(FINAL_DB_$*) TARGETS_LEFS='$(targets_lefs_$*)' TARGETS_LIBS='$(call targets_libs_$*,$(corner))' \
	  TARGETS_SDC=constraints/$*_$(mode).sdc TARGETS_SPEF=$(call level_spef,$*,$(corner)) \
	  TARGETS_RC=$(PLATFORM_DIR)/setRC.tcl TARGETS_CLOCKS=$(CLOCKS) TARGETS_OUT=$(TARGETS_BUILD)/$*/$(corner)_$(mode).txt \
	  $(PNR_RUN) tests/targets/level.tcl > $(TARGETS_BUILD)/$*/$(corner)_$(mode).log 2>&1 \
	  || { tail -n 5 $(TARGETS_BUILD)/$*/$(corner)_$(mode).log; exit 1; };))
	$(PYTHON) tests/targets/check_targets.py $* \
	  --figures $(foreach corner,$(LEVEL_CORNERS),$(foreach mode,$(TARGETS_MODES),$(TARGETS_BUILD)/$*/$(corner)_$(mode).txt)) \
	  --sdc $(TARGETS_MODES:%=constraints/$*_%.sdc) --utilization $(SLICE_UTILIZATION) $(targets_ir_$*) $(TARGETS_ARGS) \
	  | tee $(TARGETS_BUILD)/$*/check.txt

# The top's drop adds to a slice's, so the top is held to its share and to
# the sum of both.
targets_ir_cab_slice = --ir $(SIGNOFF_OUT_cab_slice)/report.json --ir-limits signoff/cab_slice.limits.toml
targets_ir_cab = --ir $(SIGNOFF_OUT_cab)/report.json $(SIGNOFF_OUT_cab_slice)/report.json \
  --ir-limits signoff/cab.limits.toml signoff/cab_slice.limits.toml

# Placement estimate of a level that is not routed yet
# The databases are inputs only, never prerequisites, so that these checks
# can't start a rebuild of the layout.
define estimate_recipe
	test -f $(FINAL_DB_$(1)) || { echo "no database $(FINAL_DB_$(1))"; exit 1; }
	mkdir -p $(TARGETS_BUILD)/placed
	TARGETS_DB=$(FINAL_DB_$(1)) TARGETS_LEFS='$(targets_lefs_$(1))' TARGETS_LIBS='$(call targets_libs_$(1),ss)' \
	  TARGETS_RC=$(PLATFORM_DIR)/setRC.tcl TARGETS_NETLIST_OUT=$(TARGETS_BUILD)/placed/$(1).v \
	  TARGETS_SPEF_OUT=$(TARGETS_BUILD)/placed/$(1).spef \
	  $(PNR_RUN) tests/targets/estimate.tcl > $(TARGETS_BUILD)/placed/$(1).log 2>&1
endef

# Flat timing reads the top's constraints as a session of the top alone reads
# them, so that its port budgets are the ones of the top's own run.
flat_top_sdc = $(TARGETS_BUILD)/flat/$(1)_$(2)_top.sdc

flat-timing:
	$(if $(filter placement,$(PARASITICS)),$(call estimate_recipe,cab_slice))
	$(if $(filter placement,$(PARASITICS)),$(call estimate_recipe,cab))
	rm -rf $(TARGETS_BUILD)/flat
	mkdir -p $(TARGETS_BUILD)/flat
	@$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(TARGETS_MODES), \
	  echo "top's constraints at $(corner) in $(mode)"; TARGETS_STEP=budgets TARGETS_LEFS='$(targets_lefs_cab)' \
	  TARGETS_LIBS='$(call targets_libs_cab,$(corner))' TARGETS_TOP_NETLIST=$(call targets_netlist,cab) \
	  TARGETS_TOP_SPEF=$(call targets_spef,cab,$(corner)) TARGETS_SDC=constraints/cab_$(mode).sdc TARGETS_CLOCKS=$(CLOCKS) \
	  TARGETS_TOP_SDC=$(call flat_top_sdc,$(corner),$(mode)) \
	  $(PNR_RUN) tests/targets/flat_timing.tcl > $(TARGETS_BUILD)/flat/$(corner)_$(mode)_top.log 2>&1 \
	  || { tail -n 5 $(TARGETS_BUILD)/flat/$(corner)_$(mode)_top.log; exit 1; }; \
	  echo "flat timing at $(corner) in $(mode)"; TARGETS_STEP=flat TARGETS_LEFS='$(FLAT_LEFS)' \
	  TARGETS_LIBS='$(CELL_LIBS_$(corner)) $(FLAT_MACRO_LIBS)' \
	  TARGETS_TOP_NETLIST=$(call targets_netlist,cab) TARGETS_SLICE_NETLIST=$(call targets_netlist,cab_slice) \
	  TARGETS_TOP_SPEF=$(call targets_spef,cab,$(corner)) TARGETS_SLICE_SPEF=$(call targets_spef,cab_slice,$(corner)) \
	  TARGETS_TOP_SDC=$(call flat_top_sdc,$(corner),$(mode)) TARGETS_CLOCKS=$(CLOCKS) \
	  TARGETS_OUT=$(TARGETS_BUILD)/flat/$(corner)_$(mode).txt TARGETS_PATHS=$(TARGETS_BUILD)/flat/$(corner)_$(mode)_paths.rpt \
	  $(PNR_RUN) tests/targets/flat_timing.tcl > $(TARGETS_BUILD)/flat/$(corner)_$(mode).log 2>&1 \
	  || { tail -n 5 $(TARGETS_BUILD)/flat/$(corner)_$(mode).log; exit 1; };))
	$(PYTHON) tests/targets/check_targets.py flat \
	  --figures $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(TARGETS_MODES),$(TARGETS_BUILD)/flat/$(corner)_$(mode).txt)) \
	  $(TARGETS_ARGS) | tee $(TARGETS_BUILD)/flat/check.txt
