# Layout stages of both levels: floorplan, placement and abstracts
#
# Included by the top Makefile, which gives BUILD, PYTHON, PLATFORM_DIR,
# LIB_DIR, LEF_DIR, SS_CELL_LIBS, CELL_LEFS and PNR_RUN.

FF_CELL_LIBS := $(subst _SS_,_FF_,$(SS_CELL_LIBS))
TT_CELL_LIBS := $(subst _SS_,_TT_,$(SS_CELL_LIBS))

SLICE_BUILD ?= $(BUILD)/cab_slice
TOP_BUILD   := $(BUILD)/cab

SLICE_NETLIST ?= $(SLICE_BUILD)/synth/synth.v
# Revision B keeps revision A's outline: give it revision A's cell area.
SLICE_CELL_AREA ?=
TOP_NETLIST   ?= $(TOP_BUILD)/synth/synth.v

SLICE_MACRO_LEFS := $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram_256x64.lef
SLICE_MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
TOP_MACRO_LEFS   := $(LEF_DIR)/fakeram7_256x256.lef $(LEF_DIR)/fakeram_256x64.lef $(SLICE_BUILD)/cab_slice.lef
TOP_MACRO_LIBS    = $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram_256x64.lib $(SLICE_BUILD)/cab_slice_$(1).lib

FLOW_SCRIPTS := flow/read_design.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/flow.mk
PICTURE_RUN  ?= QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
SHRINK       ?= convert

# Environment of a stage: level, netlist, constraints, LEFs and Liberty
stage_env = FLOW_DESIGN=$(1) FLOW_BUILD=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_LEFS='$(CELL_LEFS) $(2)' FLOW_LIBS='$(3)'

SLICE_ENV = $(call stage_env,cab_slice,$(SLICE_MACRO_LEFS),$(SS_CELL_LIBS) $(SLICE_MACRO_LIBS))
TOP_ENV   = $(call stage_env,cab,$(TOP_MACRO_LEFS),$(SS_CELL_LIBS) $(call TOP_MACRO_LIBS,ss))

.PHONY: floorplan place abstract pictures check-floorplan
.PHONY: floorplan-cab_slice place-cab_slice abstract-cab_slice floorplan-cab place-cab abstract-cab
floorplan: floorplan-cab_slice floorplan-cab
place: place-cab_slice place-cab
abstract: abstract-cab_slice abstract-cab
pictures: runs/cab_slice_place.png runs/cab_place.png

floorplan-cab_slice: $(SLICE_BUILD)/1_floorplan.odb
place-cab_slice: $(SLICE_BUILD)/2_place.odb
abstract-cab_slice: views-cab_slice
floorplan-cab: $(TOP_BUILD)/1_floorplan.odb $(TOP_BUILD)/power_sources.toml
place-cab: $(TOP_BUILD)/2_place.odb
abstract-cab: $(TOP_BUILD)/cab.lef $(TOP_BUILD)/cab_ss.lib $(TOP_BUILD)/cab_ff.lib

# Slice
$(SLICE_BUILD)/geometry.tcl: flow/floorplan.py $(SLICE_NETLIST)
	$(PYTHON) flow/floorplan.py cab_slice --netlist $(SLICE_NETLIST) --lef-dir $(LEF_DIR) --out $(SLICE_BUILD) \
	  --cell-lefs $(filter-out %_tech_%,$(CELL_LEFS)) $(if $(SLICE_CELL_AREA),--cell-area $(SLICE_CELL_AREA))

$(SLICE_BUILD)/1_floorplan.odb: $(SLICE_BUILD)/geometry.tcl $(SLICE_NETLIST) constraints/cab_slice_func.sdc \
    flow/floorplan.tcl flow/cab_slice.tcl flow/cab_slice_pdn.tcl $(FLOW_SCRIPTS)
	$(SLICE_ENV) FLOW_NETLIST=$(SLICE_NETLIST) FLOW_SDC=constraints/cab_slice_func.sdc \
	  $(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(SLICE_BUILD)/1_floorplan.log

$(SLICE_BUILD)/2_place.odb: $(SLICE_BUILD)/1_floorplan.odb flow/place.tcl
	$(SLICE_ENV) FLOW_DB=$< FLOW_SDC=constraints/cab_slice_func.sdc \
	  $(PNR_RUN) flow/place.tcl 2>&1 | tee $(SLICE_BUILD)/2_place.log

# The abstract and each corner's timing view come from sessions of their own,
# with one corner loaded and no driving cells in the constraints.
$(SLICE_BUILD)/cab_slice.lef: $(SLICE_BUILD)/2_place.odb flow/abstract.tcl
	$(SLICE_ENV) FLOW_DB=$< FLOW_VIEW=lef $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(SLICE_BUILD)/3_abstract_lef.log

$(SLICE_BUILD)/cab_slice_ss.lib: $(SLICE_BUILD)/2_place.odb flow/abstract.tcl constraints/cab_slice_func.sdc
	$(SLICE_ENV) FLOW_DB=$< FLOW_VIEW=ss FLOW_SDC=constraints/cab_slice_func.sdc SDC_NO_DRIVERS=1 \
	  $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(SLICE_BUILD)/3_abstract_ss.log

$(SLICE_BUILD)/cab_slice_ff.lib: $(SLICE_BUILD)/2_place.odb flow/abstract.tcl constraints/cab_slice_func.sdc
	$(call stage_env,cab_slice,$(SLICE_MACRO_LEFS),$(FF_CELL_LIBS) $(SLICE_MACRO_LIBS)) FLOW_DB=$< FLOW_VIEW=ff \
	  FLOW_SDC=constraints/cab_slice_func.sdc SDC_NO_DRIVERS=1 \
	  $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(SLICE_BUILD)/3_abstract_ff.log

$(SLICE_BUILD)/cab_slice_tt.lib: $(SLICE_BUILD)/2_place.odb flow/abstract.tcl constraints/cab_slice_func.sdc
	$(call stage_env,cab_slice,$(SLICE_MACRO_LEFS),$(TT_CELL_LIBS) $(SLICE_MACRO_LIBS)) FLOW_DB=$< FLOW_VIEW=tt \
	  FLOW_SDC=constraints/cab_slice_func.sdc SDC_NO_DRIVERS=1 \
	  $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(SLICE_BUILD)/3_abstract_tt.log

# Every corner's view of the slice, which the top's checks read
.PHONY: views-cab_slice
views-cab_slice: $(SLICE_BUILD)/cab_slice.lef $(SLICE_BUILD)/cab_slice_ss.lib $(SLICE_BUILD)/cab_slice_tt.lib $(SLICE_BUILD)/cab_slice_ff.lib

# Top
$(TOP_BUILD)/geometry.tcl: flow/floorplan.py $(TOP_NETLIST) $(SLICE_BUILD)/cab_slice.lef
	$(PYTHON) flow/floorplan.py cab --netlist $(TOP_NETLIST) --lef-dir $(LEF_DIR) \
	  --slice-lef $(SLICE_BUILD)/cab_slice.lef --out $(TOP_BUILD)

$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/geometry.tcl $(TOP_NETLIST) constraints/cab_func.sdc \
    $(SLICE_BUILD)/cab_slice_ss.lib flow/floorplan.tcl flow/cab.tcl flow/cab_pdn.tcl $(FLOW_SCRIPTS)
	$(TOP_ENV) FLOW_NETLIST=$(TOP_NETLIST) FLOW_SDC=constraints/cab_func.sdc \
	  $(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(TOP_BUILD)/1_floorplan.log

$(TOP_BUILD)/2_place.odb: $(TOP_BUILD)/1_floorplan.odb flow/place.tcl
	$(TOP_ENV) FLOW_DB=$< FLOW_SDC=constraints/cab_func.sdc \
	  $(PNR_RUN) flow/place.tcl 2>&1 | tee $(TOP_BUILD)/2_place.log

$(TOP_BUILD)/cab.lef: $(TOP_BUILD)/2_place.odb flow/abstract.tcl
	$(TOP_ENV) FLOW_DB=$< FLOW_VIEW=lef $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(TOP_BUILD)/3_abstract_lef.log

$(TOP_BUILD)/cab_ss.lib: $(TOP_BUILD)/2_place.odb flow/abstract.tcl constraints/cab_func.sdc
	$(TOP_ENV) FLOW_DB=$< FLOW_VIEW=ss FLOW_SDC=constraints/cab_func.sdc SDC_NO_DRIVERS=1 \
	  $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(TOP_BUILD)/3_abstract_ss.log

$(TOP_BUILD)/cab_ff.lib: $(TOP_BUILD)/2_place.odb flow/abstract.tcl constraints/cab_func.sdc $(SLICE_BUILD)/cab_slice_ff.lib
	$(call stage_env,cab,$(TOP_MACRO_LEFS),$(FF_CELL_LIBS) $(call TOP_MACRO_LIBS,ff)) FLOW_DB=$< FLOW_VIEW=ff \
	  FLOW_SDC=constraints/cab_func.sdc SDC_NO_DRIVERS=1 \
	  $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(TOP_BUILD)/3_abstract_ff.log

# Feed points of the top's static drop, from its bump map and grid
$(TOP_BUILD)/power_sources.toml: $(TOP_BUILD)/1_floorplan.odb flow/bumps.py
	$(PYTHON) flow/bumps.py $(TOP_BUILD)/1_floorplan.def --out $@

# Pictures of the placed levels
runs/%_place.png: $(BUILD)/%/2_place.odb flow/picture.tcl
	FLOW_DESIGN=$* FLOW_BUILD=$(BUILD)/$* FLOW_PICTURE=$(BUILD)/$*/2_place_full.png \
	  FLOW_LEFS='$(CELL_LEFS) $(if $(filter cab,$*),$(TOP_MACRO_LEFS),$(SLICE_MACRO_LEFS))' \
	  $(PICTURE_RUN) flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1
	$(SHRINK) $(BUILD)/$*/2_place_full.png -resize 600x600 -colors 32 $@

# Floorplan and scan targets of the placed levels
check-floorplan: $(SLICE_BUILD)/2_place.def $(TOP_BUILD)/2_place.def
	$(PYTHON) tests/check_floorplan.py cab_slice --build $(SLICE_BUILD)
	$(PYTHON) tests/check_floorplan.py cab --build $(TOP_BUILD)

$(BUILD)/%/2_place.def: $(BUILD)/%/2_place.odb
	@test -f $@

check: check-floorplan
