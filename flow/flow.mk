# Layout stages of both levels: floorplan to GDS, views and pictures
#
# Included by the top Makefile, which gives BUILD, PYTHON, PLATFORM_DIR,
# LIB_DIR, LEF_DIR, SS_CELL_LIBS, CELL_LEFS, PNR_RUN and stamp_recipe.
#
# Each stage has a stamp, the hash of its inputs and settings, so it runs
# again when their content changes and never for a newer date alone.

FF_CELL_LIBS := $(subst _SS_,_FF_,$(SS_CELL_LIBS))
TT_CELL_LIBS := $(subst _SS_,_TT_,$(SS_CELL_LIBS))

SLICE_BUILD ?= $(BUILD)/cab_slice
TOP_BUILD   := $(BUILD)/cab

SLICE_NETLIST ?= $(SLICE_BUILD)/synth/synth.v
# Revision B keeps revision A's outline: give it revision A's cell area.
SLICE_CELL_AREA ?=
TOP_NETLIST   ?= $(TOP_BUILD)/synth/synth.v

# The top reads the slice's committed views (LEF and one Liberty a corner), so
# that it can be built beside the slice; make views-commit copies the views just
# built into SLICE_VIEWS, and sign-off's [[rebuilt]] check compares the two.
SLICE_VIEWS ?= views/cab_slice

SLICE_MACRO_LEFS := $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram_256x64.lef
SLICE_MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
TOP_MACRO_LEFS   := $(LEF_DIR)/fakeram7_256x256.lef $(LEF_DIR)/fakeram_256x64.lef $(SLICE_VIEWS)/cab_slice.lef
TOP_MACRO_LIBS    = $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram_256x64.lib $(SLICE_VIEWS)/cab_slice_$(1).lib

FLOW_SCRIPTS := flow/read_design.tcl flow/scan_swap.tcl flow/scan_stitch.tcl
PICTURE_RUN  ?= QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
SHRINK       ?= convert
KLAYOUT_PYTHON ?= /opt/eda/bin/python3
CELL_GDS     := $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Environment of a stage: level, constraints, LEFs and Liberty
stage_env = FLOW_DESIGN=$(1) FLOW_BUILD=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_LEFS='$(CELL_LEFS) $(2)' FLOW_LIBS='$(3)' FLOW_SDC=constraints/$(1)_func.sdc

# The layout stages load the slow and the fast corner; a view loads one.
SLICE_SS_ENV = $(call stage_env,cab_slice,$(SLICE_MACRO_LEFS),$(SS_CELL_LIBS) $(SLICE_MACRO_LIBS))
TOP_SS_ENV   = $(call stage_env,cab,$(TOP_MACRO_LEFS),$(SS_CELL_LIBS) $(call TOP_MACRO_LIBS,ss))
SLICE_ENV = $(SLICE_SS_ENV) FLOW_FAST_LIBS='$(FF_CELL_LIBS) $(SLICE_MACRO_LIBS)'
TOP_ENV   = $(TOP_SS_ENV) FLOW_FAST_LIBS='$(FF_CELL_LIBS) $(call TOP_MACRO_LIBS,ff)'

# A stage of the router: $(call run_stage,ENVIRONMENT,SCRIPT,LOG)
run_stage = $(1) $(PNR_RUN) $(2) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }

.PHONY: floorplan place cts route final abstract pictures check-floorplan
floorplan: floorplan-cab_slice floorplan-cab
place: place-cab_slice place-cab
cts: $(SLICE_BUILD)/3_cts.odb $(TOP_BUILD)/3_cts.odb
route: $(SLICE_BUILD)/4_route.odb $(TOP_BUILD)/4_route.odb
final: final-cab_slice final-cab
abstract: views-cab_slice abstract-cab
pictures: runs/cab_slice_route.png runs/cab_route.png

.PHONY: floorplan-cab_slice place-cab_slice final-cab_slice floorplan-cab place-cab final-cab abstract-cab
floorplan-cab_slice: $(SLICE_BUILD)/1_floorplan.odb
place-cab_slice: $(SLICE_BUILD)/2_place.odb
final-cab_slice: $(SLICE_BUILD)/final.def $(SLICE_BUILD)/final.gds
floorplan-cab: $(TOP_BUILD)/1_floorplan.odb $(TOP_BUILD)/power_sources.toml
place-cab: $(TOP_BUILD)/2_place.odb
final-cab: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds
abstract-cab: $(TOP_BUILD)/cab.lef $(TOP_BUILD)/cab_ss.lib $(TOP_BUILD)/cab_ff.lib

# Slice
$(SLICE_BUILD)/geometry.sha: STAMP_TEXT = $(SLICE_CELL_AREA) $(CELL_LEFS)
$(SLICE_BUILD)/geometry.sha: flow/floorplan.py $(SLICE_NETLIST) FORCE
	$(stamp_recipe)
$(SLICE_BUILD)/geometry.tcl: $(SLICE_BUILD)/geometry.sha
	$(PYTHON) flow/floorplan.py cab_slice --netlist $(SLICE_NETLIST) --lef-dir $(LEF_DIR) --out $(SLICE_BUILD) \
	  --cell-lefs $(filter-out %_tech_%,$(CELL_LEFS)) $(if $(SLICE_CELL_AREA),--cell-area $(SLICE_CELL_AREA))

$(SLICE_BUILD)/1_floorplan.sha: STAMP_TEXT = $(SLICE_ENV)
$(SLICE_BUILD)/1_floorplan.sha: $(SLICE_BUILD)/geometry.tcl $(SLICE_NETLIST) constraints/cab_slice_func.sdc \
    flow/floorplan.tcl flow/cab_slice.tcl flow/cab_slice_pdn.tcl $(FLOW_SCRIPTS) FORCE
	$(stamp_recipe)
$(SLICE_BUILD)/1_floorplan.odb: $(SLICE_BUILD)/1_floorplan.sha
	$(call run_stage,$(SLICE_ENV) FLOW_NETLIST=$(SLICE_NETLIST),flow/floorplan.tcl,$(SLICE_BUILD)/1_floorplan.log)

# Placement, clock tree and routing each start from the last stage's database.
define slice_stage
$(SLICE_BUILD)/$(1).sha: STAMP_TEXT = $(SLICE_ENV)
$(SLICE_BUILD)/$(1).sha: $(SLICE_BUILD)/$(2).odb flow/$(3).tcl flow/read_design.tcl flow/cab_slice.tcl \
    constraints/cab_slice_func.sdc $(4) FORCE
	$$(stamp_recipe)
$(SLICE_BUILD)/$(1).odb: $(SLICE_BUILD)/$(1).sha
	$$(call run_stage,$(SLICE_ENV) FLOW_DB=$(SLICE_BUILD)/$(2).odb,flow/$(3).tcl,$(SLICE_BUILD)/$(1).log)
endef
$(eval $(call slice_stage,2_place,1_floorplan,place,flow/scan_stitch.tcl))
$(eval $(call slice_stage,3_cts,2_place,cts,flow/scan_reorder.tcl))
$(eval $(call slice_stage,4_route,3_cts,route,))

$(SLICE_BUILD)/final.def: $(SLICE_BUILD)/4_route.odb flow/final.tcl
	$(call run_stage,$(SLICE_ENV) FLOW_DB=$<,flow/final.tcl,$(SLICE_BUILD)/5_final.log)

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.def flow/gds_merge.py
	$(KLAYOUT_PYTHON) flow/gds_merge.py $< --tech $(KLAYOUT_TECH) --lefs $(CELL_LEFS) $(SLICE_MACRO_LEFS) \
	  --gds $(CELL_GDS) --allow-empty 'fakeram.*' --out $@

# The abstract and each corner's timing view come from sessions of their own,
# with one corner loaded and no driving cells in the constraints, from the
# routed slice. The first line of each view then names the script that wrote it.
SLICE_VIEW_DB := $(SLICE_BUILD)/4_route.odb
view_header = sed -i -e '1s|generated-by: [^*]*|generated from the routed slice by flow/abstract.tcl (make views-cab_slice) |' $(1)
$(SLICE_BUILD)/cab_slice.lef: $(SLICE_VIEW_DB) flow/abstract.tcl
	$(call run_stage,$(SLICE_SS_ENV) FLOW_DB=$< FLOW_VIEW=lef,flow/abstract.tcl,$(SLICE_BUILD)/5_abstract_lef.log)
	$(call view_header,$@)

$(SLICE_BUILD)/cab_slice_ss.lib: $(SLICE_VIEW_DB) flow/abstract.tcl constraints/cab_slice_func.sdc
	$(call run_stage,$(SLICE_SS_ENV) FLOW_DB=$< FLOW_VIEW=ss SDC_NO_DRIVERS=1,flow/abstract.tcl,$(SLICE_BUILD)/5_abstract_ss.log)
	$(call view_header,$@)

$(SLICE_BUILD)/cab_slice_tt.lib: $(SLICE_VIEW_DB) flow/abstract.tcl constraints/cab_slice_func.sdc
	$(call run_stage,$(call stage_env,cab_slice,$(SLICE_MACRO_LEFS),$(TT_CELL_LIBS) $(SLICE_MACRO_LIBS)) \
	  FLOW_DB=$< FLOW_VIEW=tt SDC_NO_DRIVERS=1,flow/abstract.tcl,$(SLICE_BUILD)/5_abstract_tt.log)
	$(call view_header,$@)

$(SLICE_BUILD)/cab_slice_ff.lib: $(SLICE_VIEW_DB) flow/abstract.tcl constraints/cab_slice_func.sdc
	$(call run_stage,$(call stage_env,cab_slice,$(SLICE_MACRO_LEFS),$(FF_CELL_LIBS) $(SLICE_MACRO_LIBS)) \
	  FLOW_DB=$< FLOW_VIEW=ff SDC_NO_DRIVERS=1,flow/abstract.tcl,$(SLICE_BUILD)/5_abstract_ff.log)
	$(call view_header,$@)

# Every corner's view of the slice, which the top's stages and checks read
.PHONY: views-cab_slice
SLICE_VIEW_FILES := cab_slice.lef cab_slice_ss.lib cab_slice_tt.lib cab_slice_ff.lib
views-cab_slice: $(SLICE_VIEW_FILES:%=$(SLICE_BUILD)/%)

# Copies the views just built over the committed ones
.PHONY: views-commit
views-commit: views-cab_slice
	mkdir -p $(SLICE_VIEWS)
	cp $(SLICE_VIEW_FILES:%=$(SLICE_BUILD)/%) $(SLICE_VIEWS)/

# Top
$(TOP_BUILD)/geometry.sha: flow/floorplan.py $(TOP_NETLIST) $(SLICE_VIEWS)/cab_slice.lef FORCE
	$(stamp_recipe)
$(TOP_BUILD)/geometry.tcl: $(TOP_BUILD)/geometry.sha
	$(PYTHON) flow/floorplan.py cab --netlist $(TOP_NETLIST) --lef-dir $(LEF_DIR) \
	  --slice-lef $(SLICE_VIEWS)/cab_slice.lef --out $(TOP_BUILD)

$(TOP_BUILD)/1_floorplan.sha: STAMP_TEXT = $(TOP_ENV)
$(TOP_BUILD)/1_floorplan.sha: $(TOP_BUILD)/geometry.tcl $(TOP_NETLIST) constraints/cab_func.sdc \
    $(SLICE_VIEWS)/cab_slice_ss.lib $(SLICE_VIEWS)/cab_slice_ff.lib flow/floorplan.tcl flow/cab.tcl flow/cab_pdn.tcl \
    $(FLOW_SCRIPTS) FORCE
	$(stamp_recipe)
$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/1_floorplan.sha
	$(call run_stage,$(TOP_ENV) FLOW_NETLIST=$(TOP_NETLIST),flow/floorplan.tcl,$(TOP_BUILD)/1_floorplan.log)

define top_stage
$(TOP_BUILD)/$(1).sha: STAMP_TEXT = $(TOP_ENV)
$(TOP_BUILD)/$(1).sha: $(TOP_BUILD)/$(2).odb flow/$(3).tcl flow/read_design.tcl flow/cab.tcl \
    constraints/cab_func.sdc $(SLICE_VIEWS)/cab_slice_ss.lib $(SLICE_VIEWS)/cab_slice_ff.lib $(4) FORCE
	$$(stamp_recipe)
$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).sha
	$$(call run_stage,$(TOP_ENV) FLOW_DB=$(TOP_BUILD)/$(2).odb,flow/$(3).tcl,$(TOP_BUILD)/$(1).log)
endef
$(eval $(call top_stage,2_place,1_floorplan,place,flow/scan_stitch.tcl flow/reset_gates.tcl))
$(eval $(call top_stage,3_cts,2_place,cts,flow/scan_reorder.tcl))
$(eval $(call top_stage,4_route,3_cts,route,))

# Routed ECO of the top
# The routed repair counts the port budgets from the tree's arrival before
# extraction and leaves the scan enable tree unseen, so sign-off found an
# input of the force bus 1.3 ps short of hold at the fast corner. The ECO
# repairs slew and hold on extracted wires with the budgets as sign-off
# counts them (runs/repairs_after_1_0.rst), as it does for revision B's top.
$(eval $(call top_stage,4_eco,4_route,eco_repair,))

$(TOP_BUILD)/final.def: $(TOP_BUILD)/4_eco.odb flow/final.tcl
	$(call run_stage,$(TOP_ENV) FLOW_DB=$<,flow/final.tcl,$(TOP_BUILD)/5_final.log)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def flow/gds_merge.py $(SLICE_BUILD)/final.gds
	$(KLAYOUT_PYTHON) flow/gds_merge.py $< --tech $(KLAYOUT_TECH) --lefs $(CELL_LEFS) $(TOP_MACRO_LEFS) \
	  --gds $(CELL_GDS) $(SLICE_BUILD)/final.gds --allow-empty 'fakeram.*' --out $@

$(TOP_BUILD)/cab.lef: $(TOP_BUILD)/4_eco.odb flow/abstract.tcl
	$(call run_stage,$(TOP_SS_ENV) FLOW_DB=$< FLOW_VIEW=lef,flow/abstract.tcl,$(TOP_BUILD)/5_abstract_lef.log)

$(TOP_BUILD)/cab_ss.lib: $(TOP_BUILD)/4_eco.odb flow/abstract.tcl constraints/cab_func.sdc
	$(call run_stage,$(TOP_SS_ENV) FLOW_DB=$< FLOW_VIEW=ss SDC_NO_DRIVERS=1,flow/abstract.tcl,$(TOP_BUILD)/5_abstract_ss.log)

$(TOP_BUILD)/cab_ff.lib: $(TOP_BUILD)/4_eco.odb flow/abstract.tcl constraints/cab_func.sdc $(SLICE_VIEWS)/cab_slice_ff.lib
	$(call run_stage,$(call stage_env,cab,$(TOP_MACRO_LEFS),$(FF_CELL_LIBS) $(call TOP_MACRO_LIBS,ff)) \
	  FLOW_DB=$< FLOW_VIEW=ff SDC_NO_DRIVERS=1,flow/abstract.tcl,$(TOP_BUILD)/5_abstract_ff.log)

# Feed points of the top's static drop, from its bump map and grid
$(TOP_BUILD)/power_sources.toml: $(TOP_BUILD)/1_floorplan.odb flow/bumps.py
	$(PYTHON) flow/bumps.py $(TOP_BUILD)/1_floorplan.def --out $@

# Pictures of the levels, routed and placed
runs/%_route.png: $(BUILD)/%/final.def flow/picture.tcl
	FLOW_DESIGN=$* FLOW_BUILD=$(BUILD)/$* FLOW_PICTURE=$(BUILD)/$*/final_full.png FLOW_PICTURE_DEF=$< \
	  FLOW_LEFS='$(CELL_LEFS) $(if $(filter cab,$*),$(TOP_MACRO_LEFS),$(SLICE_MACRO_LEFS))' \
	  $(PICTURE_RUN) flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1
	$(SHRINK) $(BUILD)/$*/final_full.png -resize 600x600 -colors 32 $@

runs/%_place.png: $(BUILD)/%/2_place.odb flow/picture.tcl
	FLOW_DESIGN=$* FLOW_BUILD=$(BUILD)/$* FLOW_PICTURE=$(BUILD)/$*/2_place_full.png FLOW_PICTURE_DEF=$(BUILD)/$*/2_place.def \
	  FLOW_LEFS='$(CELL_LEFS) $(if $(filter cab,$*),$(TOP_MACRO_LEFS),$(SLICE_MACRO_LEFS))' \
	  $(PICTURE_RUN) flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1
	$(SHRINK) $(BUILD)/$*/2_place_full.png -resize 600x600 -colors 32 $@

# Floorplan and scan targets of the placed levels
check-floorplan: $(SLICE_BUILD)/2_place.def $(TOP_BUILD)/2_place.def
	$(PYTHON) tests/check_floorplan.py cab_slice --build $(SLICE_BUILD)
	$(PYTHON) tests/check_floorplan.py cab --build $(TOP_BUILD) --slice-lef $(SLICE_VIEWS)/cab_slice.lef

$(BUILD)/%/2_place.def: $(BUILD)/%/2_place.odb
	@test -f $@

check: check-floorplan
