# Revision B: the patched copy of the RTL, bench and model, its trial synthesis, checks and layout

REVB       := $(BUILD)/revb
REVB_PATCH := eco/revision_b.patch
REVB_FILES := rtl/cab_field_scale.sv
REVB_SLICE_RTL := $(patsubst rtl/%,$(REVB)/rtl/%,$(REVB_FILES) $(SLICE_RTL))
REVB_BASE  := $(wildcard rtl/*.sv) tb/cab_tb.sv model/cab_model.py tests/gen_cases.py

# Patched copy
# The copy is made again whenever the patch or any file that it patches
# changes, and a hunk that no longer applies stops the build.
$(REVB)/rtl/.patched: $(REVB_PATCH) $(REVB_BASE)
	rm -rf $(REVB)/rtl $(REVB)/tb $(REVB)/model $(REVB)/tests
	mkdir -p $(REVB)/tb $(REVB)/model $(REVB)/tests
	cp -r rtl $(REVB)/rtl
	cp tb/cab_tb.sv $(REVB)/tb
	cp model/cab_model.py $(REVB)/model
	cp tests/gen_cases.py $(REVB)/tests
	patch -p1 -s --no-backup-if-mismatch -d $(REVB) -i $(abspath $(REVB_PATCH))
	touch $@

# Revision B's cases, from the patched generator and model
$(REVB)/tests/cases/.generated: $(REVB)/rtl/.patched
	rm -rf $(REVB)/tests/cases
	$(PYTHON) $(REVB)/tests/gen_cases.py > $(REVB)/tests/gen_cases.log
	touch $@

.PHONY: revb-rtl revb-cases trial-revb
revb-rtl: $(REVB)/rtl/.patched
revb-cases: $(REVB)/tests/cases/.generated

# Trial synthesis
# Same script, libraries, constraints and parameters as revision A's slice.
REVB_SYNTH     := $(REVB)/cab_slice/synth
REVB_SYNTH_ENV  = $(call synth_env,cab_slice,$(REVB_SYNTH),$(REVB_SLICE_RTL),$(SLICE_MACROS:%=$(LIB_DIR)/%.lib),$(SLICE_MACROS:%=$(LEF_DIR)/%.lef),,$(SLICE_PARAMETERS))

# The copy is written anew with every patch, so synthesis follows the content
# of its RTL through a stamp, as revision A's does, and not the copy's dates.
$(REVB_SLICE_RTL): $(REVB)/rtl/.patched
	@test -f $@

$(REVB_SYNTH)/inputs.sha: STAMP_TEXT = $(REVB_SYNTH_ENV) $(SYNTH_VERSION)
$(REVB_SYNTH)/inputs.sha: $(REVB_SLICE_RTL) constraints/cab_slice_func.sdc $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(stamp_recipe)

$(REVB_SYNTH)/synth.v: $(REVB_SYNTH)/inputs.sha
	mkdir -p $(REVB_SYNTH)
	rm -rf $(REVB_SYNTH)/stages $(REVB_SYNTH)/hints
	@echo "synthesis of revision B's cab_slice, log in $(REVB_SYNTH)/synth.log"
	@$(REVB_SYNTH_ENV) $(call SYNTH_RUN,$(REVB_SYNTH)/run.json) > $(REVB_SYNTH)/synth.log 2>&1 \
	  || { tail -n 20 $(REVB_SYNTH)/synth.log; exit 1; }
	$(PYTHON) tools/synth_summary.py $(REVB_SYNTH) > $(REVB_SYNTH)/summary.txt

# The summary's area includes the SRAMs, so their area is taken off. The
# utilization is printed when revision A's placed outline exists.
REVB_OUTLINE ?= $(BUILD)/cab_slice/geometry.json

trial-revb: $(REVB_SYNTH)/synth.v
	@$(PYTHON) eco/cell_area.py $(REVB_SYNTH) --geometry $(REVB_OUTLINE) \
	  --macro-libs $(SLICE_MACROS:%=$(LIB_DIR)/%.lib) --macro-lefs $(SLICE_MACROS:%=$(LEF_DIR)/%.lef)

# Checks on the patched copy
# revb-unit runs the unit test of the start positions and the field, in two
# states and then in four, where an unknown bit in a result fails the test.
# revb-bench runs revision B's top-level bench under sign-off, every field
# against the model.
.PHONY: revb-unit revb-bench
revb-unit: $(REVB)/rtl/.patched
	REVB_RTL=$(REVB)/rtl REVB_UNIT_BUILD=$(REVB)/unit bash tests/unit/revb/run.sh
	SIM='$(SIM)' REVB_RTL=$(REVB)/rtl REVB_UNIT_BUILD=$(REVB)/unit_four_state bash tests/unit/revb/run.sh

revb-bench: $(REVB)/cab.json
	$(SIGNOFF) signoff/cab_revb.toml --only design,bench --out $(REVB)/bench

# Layout
# Revision B is laid out in revision A's floorplan database of each level. The
# outline, rows, tracks, pins, macros, tap cells, blockages and grid are taken
# from it as they are, the new netlist takes the place of revision A's logic,
# and placement, clock tree, routing and the final stage are revision A's
# scripts. At the top the netlist is revision A's, and only the slice's views
# change, so the top goes through the same stage with revision B's views.
REVB_SLICE := $(REVB)/cab_slice
REVB_TOP   := $(REVB)/cab
REVB_SLICE_START ?= $(SLICE_BUILD)/1_floorplan.odb
REVB_TOP_START   ?= $(TOP_BUILD)/1_floorplan.odb
REVB_SLICE_NETLIST ?= $(REVB_SYNTH)/synth.v
REVB_TOP_NETLIST   ?= $(TOP_NETLIST)

in_folder = $(patsubst FLOW_BUILD=%,FLOW_BUILD=$(1),$(2))
REVB_SLICE_ENV = $(call in_folder,$(REVB_SLICE),$(SLICE_ENV))
REVB_TOP_ENV   = $(call in_folder,$(REVB_TOP),$(subst $(SLICE_VIEWS)/,$(REVB_SLICE)/,$(TOP_ENV)))
REVB_SLICE_VIEWS := $(REVB_SLICE)/cab_slice_ss.lib $(REVB_SLICE)/cab_slice_ff.lib $(REVB_SLICE)/cab_slice.lef

.PHONY: revb-floorplan revb-place revb-final revb-views revb-top-final
revb-floorplan: $(REVB_SLICE)/1_floorplan.odb
revb-place: $(REVB_SLICE)/2_place.odb
revb-final: $(REVB_SLICE)/final.def $(REVB_SLICE)/final.gds
revb-views: $(SLICE_VIEW_FILES:%=$(REVB_SLICE)/%)
revb-top-final: $(REVB_TOP)/final.def $(REVB_TOP)/final.gds

# Start: revision A's floorplan without its logic
# $(call revb_start,FOLDER,ENVIRONMENT,START)
define revb_start
$(1)/0_start.def: $(3) flow/eco_start.tcl
	mkdir -p $(1)
	$$(call run_stage,$(2) FLOW_DB=$(3),flow/eco_start.tcl,$(1)/0_start.log)
$(1)/0_start_cells.tcl: $(1)/0_start.def
	@test -f $$@
endef
$(eval $(call revb_start,$(REVB_SLICE),$(REVB_SLICE_ENV),$(REVB_SLICE_START)))
$(eval $(call revb_start,$(REVB_TOP),$(REVB_TOP_ENV),$(REVB_TOP_START)))

# Floorplan: the new netlist in the start
$(REVB_SLICE)/1_floorplan.sha: STAMP_TEXT = $(REVB_SLICE_ENV)
$(REVB_SLICE)/1_floorplan.sha: $(REVB_SLICE)/0_start.def $(REVB_SLICE)/0_start_cells.tcl $(REVB_SLICE_NETLIST) \
    constraints/cab_slice_func.sdc flow/eco_floorplan.tcl flow/cab_slice.tcl $(FLOW_SCRIPTS) FORCE
	$(stamp_recipe)
$(REVB_SLICE)/1_floorplan.odb: $(REVB_SLICE)/1_floorplan.sha
	$(call run_stage,$(REVB_SLICE_ENV) FLOW_NETLIST=$(REVB_SLICE_NETLIST),flow/eco_floorplan.tcl,$(REVB_SLICE)/1_floorplan.log)

$(REVB_TOP)/1_floorplan.sha: STAMP_TEXT = $(REVB_TOP_ENV)
$(REVB_TOP)/1_floorplan.sha: $(REVB_TOP)/0_start.def $(REVB_TOP)/0_start_cells.tcl $(REVB_TOP_NETLIST) \
    constraints/cab_func.sdc flow/eco_floorplan.tcl flow/cab.tcl $(FLOW_SCRIPTS) $(REVB_SLICE_VIEWS) FORCE
	$(stamp_recipe)
$(REVB_TOP)/1_floorplan.odb: $(REVB_TOP)/1_floorplan.sha
	$(call run_stage,$(REVB_TOP_ENV) FLOW_NETLIST=$(REVB_TOP_NETLIST),flow/eco_floorplan.tcl,$(REVB_TOP)/1_floorplan.log)

# Placement, clock tree and routing, each from the last stage's database
# $(call revb_stage,FOLDER,ENVIRONMENT,LEVEL,STAGE,LAST,SCRIPT,INPUTS)
define revb_stage
$(1)/$(4).sha: STAMP_TEXT = $(2)
$(1)/$(4).sha: $(1)/$(5).odb flow/$(6).tcl flow/read_design.tcl flow/$(3).tcl constraints/$(3)_func.sdc $(7) FORCE
	$$(stamp_recipe)
$(1)/$(4).odb: $(1)/$(4).sha
	$$(call run_stage,$(2) FLOW_DB=$(1)/$(5).odb,flow/$(6).tcl,$(1)/$(4).log)
endef
$(eval $(call revb_stage,$(REVB_SLICE),$(REVB_SLICE_ENV),cab_slice,2_place,1_floorplan,place,flow/scan_stitch.tcl))
$(eval $(call revb_stage,$(REVB_SLICE),$(REVB_SLICE_ENV),cab_slice,3_cts,2_place,cts,flow/scan_reorder.tcl))
$(eval $(call revb_stage,$(REVB_SLICE),$(REVB_SLICE_ENV),cab_slice,4_route,3_cts,route,))
$(eval $(call revb_stage,$(REVB_TOP),$(REVB_TOP_ENV),cab,2_place,1_floorplan,place,flow/scan_stitch.tcl flow/reset_gates.tcl $(REVB_SLICE_VIEWS)))
$(eval $(call revb_stage,$(REVB_TOP),$(REVB_TOP_ENV),cab,3_cts,2_place,cts,flow/scan_reorder.tcl $(REVB_SLICE_VIEWS)))
$(eval $(call revb_stage,$(REVB_TOP),$(REVB_TOP_ENV),cab,4_route,3_cts,route,$(REVB_SLICE_VIEWS)))

# Routed ECO of the slice
# The slice's routed repair stopped short of setup on long nets into and out
# of its SRAMs. The ECO repairs them on extracted wires, and the final stage,
# the views and the hand-off start from its database.
$(eval $(call revb_stage,$(REVB_SLICE),$(REVB_SLICE_ENV),cab_slice,4_eco,4_route,eco_setup,))

# Routed ECO of the top
# On revision B's slice views the top's routed repair left slow scan enable
# nets and two inputs short of hold in sign-off (runs/revision_b_top_eco.rst).
# The ECO sizes and buffers them on extracted wires and routes the changed
# nets again, and the final stage and views start from its database.
$(eval $(call revb_stage,$(REVB_TOP),$(REVB_TOP_ENV),cab,4_eco,4_route,eco_repair,$(REVB_SLICE_VIEWS)))

# Final stage and GDS
$(REVB_SLICE)/final.def: $(REVB_SLICE)/4_eco.odb flow/final.tcl
	$(call run_stage,$(REVB_SLICE_ENV) FLOW_DB=$<,flow/final.tcl,$(REVB_SLICE)/5_final.log)

$(REVB_SLICE)/final.gds: $(REVB_SLICE)/final.def flow/gds_merge.py
	$(KLAYOUT_PYTHON) flow/gds_merge.py $< --tech $(KLAYOUT_TECH) --lefs $(CELL_LEFS) $(SLICE_MACRO_LEFS) \
	  --gds $(CELL_GDS) --allow-empty 'fakeram.*' --out $@

$(REVB_TOP)/final.def: $(REVB_TOP)/4_eco.odb flow/final.tcl
	$(call run_stage,$(REVB_TOP_ENV) FLOW_DB=$<,flow/final.tcl,$(REVB_TOP)/5_final.log)

$(REVB_TOP)/final.gds: $(REVB_TOP)/final.def flow/gds_merge.py $(REVB_SLICE)/final.gds
	$(KLAYOUT_PYTHON) flow/gds_merge.py $< --tech $(KLAYOUT_TECH) --lefs $(CELL_LEFS) \
	  $(subst $(SLICE_VIEWS)/,$(REVB_SLICE)/,$(TOP_MACRO_LEFS)) \
	  --gds $(CELL_GDS) $(REVB_SLICE)/final.gds --allow-empty 'fakeram.*' --out $@

# Slice views
# As for revision A, one session a corner and no driving cells.
revb_view_header = sed -i -e '1s|generated-by: [^*]*|generated from revision B'"'"'s routed slice by flow/abstract.tcl (make revb-views) |' $(1)
$(REVB_SLICE)/cab_slice.lef: $(REVB_SLICE)/4_eco.odb flow/abstract.tcl
	$(call run_stage,$(call in_folder,$(REVB_SLICE),$(SLICE_SS_ENV)) FLOW_DB=$< FLOW_VIEW=lef,flow/abstract.tcl,$(REVB_SLICE)/5_abstract_lef.log)
	$(call revb_view_header,$@)

$(REVB_SLICE)/cab_slice_ss.lib: $(REVB_SLICE)/4_eco.odb flow/abstract.tcl constraints/cab_slice_func.sdc
	$(call run_stage,$(call in_folder,$(REVB_SLICE),$(SLICE_SS_ENV)) \
	  FLOW_DB=$< FLOW_VIEW=ss SDC_NO_DRIVERS=1,flow/abstract.tcl,$(REVB_SLICE)/5_abstract_ss.log)
	$(call revb_view_header,$@)

$(REVB_SLICE)/cab_slice_tt.lib: $(REVB_SLICE)/4_eco.odb flow/abstract.tcl constraints/cab_slice_func.sdc
	$(call run_stage,$(call in_folder,$(REVB_SLICE),$(call stage_env,cab_slice,$(SLICE_MACRO_LEFS),$(TT_CELL_LIBS) $(SLICE_MACRO_LIBS))) \
	  FLOW_DB=$< FLOW_VIEW=tt SDC_NO_DRIVERS=1,flow/abstract.tcl,$(REVB_SLICE)/5_abstract_tt.log)
	$(call revb_view_header,$@)

$(REVB_SLICE)/cab_slice_ff.lib: $(REVB_SLICE)/4_eco.odb flow/abstract.tcl constraints/cab_slice_func.sdc
	$(call run_stage,$(call in_folder,$(REVB_SLICE),$(call stage_env,cab_slice,$(SLICE_MACRO_LEFS),$(FF_CELL_LIBS) $(SLICE_MACRO_LIBS))) \
	  FLOW_DB=$< FLOW_VIEW=ff SDC_NO_DRIVERS=1,flow/abstract.tcl,$(REVB_SLICE)/5_abstract_ff.log)
	$(call revb_view_header,$@)

# Design descriptions for sign-off
# Revision A's, with the patched RTL, bench and model, and revision B's cases.
$(REVB)/%.json: designs/%.json $(REVB)/tests/cases/.generated eco/revb_design.py
	$(PYTHON) eco/revb_design.py $< --copy $(REVB) --added $(REVB_FILES) --out $@

.PHONY: revb-design
revb-design: $(REVB)/cab_slice.json $(REVB)/cab.json

# Top views for the chip
# $(call revb_top_view,CORNER,CELL_LIBS)
REVB_TOP_MACRO_LIBS = $(subst $(SLICE_VIEWS)/,$(REVB_SLICE)/,$(call TOP_MACRO_LIBS,$(1)))
define revb_top_view
$(REVB_TOP)/cab_$(1).lib: $(REVB_TOP)/4_eco.odb flow/abstract.tcl constraints/cab_func.sdc $(REVB_SLICE)/cab_slice_$(1).lib
	$$(call run_stage,$$(call in_folder,$(REVB_TOP),$$(call stage_env,cab,$$(subst $$(SLICE_VIEWS)/,$(REVB_SLICE)/,$$(TOP_MACRO_LEFS)),$(2) $$(call REVB_TOP_MACRO_LIBS,$(1)))) \
	  FLOW_DB=$$< FLOW_VIEW=$(1) SDC_NO_DRIVERS=1,flow/abstract.tcl,$(REVB_TOP)/5_abstract_$(1).log)
endef
$(eval $(call revb_top_view,ss,$(SS_CELL_LIBS)))
$(eval $(call revb_top_view,tt,$(TT_CELL_LIBS)))
$(eval $(call revb_top_view,ff,$(FF_CELL_LIBS)))

$(REVB_TOP)/cab.lef: $(REVB_TOP)/4_eco.odb flow/abstract.tcl
	$(call run_stage,$(REVB_TOP_ENV) FLOW_DB=$< FLOW_VIEW=lef,flow/abstract.tcl,$(REVB_TOP)/5_abstract_lef.log)

.PHONY: revb-top-views
revb-top-views: $(REVB_TOP)/cab.lef $(REVB_TOP)/cab_ss.lib $(REVB_TOP)/cab_tt.lib $(REVB_TOP)/cab_ff.lib

# Own checks of revision B
# Revision A's checks, on revision B's RTL, layouts and sign-off runs. Like
# revision A's, they read the layouts and never build them.
REVB_SIGNOFF_SLICE := $(BUILD)/signoff/cab_slice_revb
REVB_SIGNOFF_TOP   := $(BUILD)/signoff/cab_revb

.PHONY: revb-scan-sim revb-scan-sim-cab_slice revb-scan-sim-cab revb-xcheck revb-xcheck-init
revb-scan-sim revb-scan-sim-cab_slice revb-scan-sim-cab: revb-%:
	$(MAKE) $* SCAN_BUILD=$(REVB)/scan SCAN_LAYOUT=$(REVB)

# The reset X check and its start-state check take the top's RTL as revision
# B's sign-off reads it, and their traffic from revision B's case generator and
# model.
revb-xcheck: $(REVB)/cab.json
	$(MAKE) xcheck XCHECK_BUILD=$(REVB)/xcheck XCHECK_RTL='$(call design_files,$<)' XCHECK_GENERATOR=$(REVB)/tests/gen_cases.py

revb-xcheck-init: $(REVB)/cab.json
	$(MAKE) xcheck-init XCHECK_INIT_BUILD=$(REVB)/xcheck_init XCHECK_RTL='$(call design_files,$<)' \
	  XCHECK_GENERATOR=$(REVB)/tests/gen_cases.py

# The slice's utilization is held to revision B's 66 % within the same 3
# points as revision A's.
.PHONY: revb-targets-cab_slice revb-targets-cab revb-flat-timing
revb-targets-cab_slice revb-targets-cab revb-flat-timing: revb-%:
	$(MAKE) $* TARGETS_BUILD=$(REVB)/targets SLICE_VIEWS=$(REVB_SLICE) \
	  FINAL_DB_cab_slice=$(REVB_SLICE)/final.def FINAL_DB_cab=$(REVB_TOP)/final.def \
	  SIGNOFF_OUT_cab_slice=$(REVB_SIGNOFF_SLICE) SIGNOFF_OUT_cab=$(REVB_SIGNOFF_TOP) SLICE_UTILIZATION='63 69'

# Flat static drop with the power of revision B's sign-off runs
.PHONY: revb-ir-flat
revb-ir-flat:
	$(MAKE) ir-flat IR_BUILD=$(REVB)/ir_flat IR_TOP_DEF=$(REVB_TOP)/final.def IR_SLICE_DEF=$(REVB_SLICE)/final.def \
	  IR_TOP_POWER=$(REVB_SIGNOFF_TOP)/power/instances.tsv IR_SLICE_POWER=$(REVB_SIGNOFF_SLICE)/power/instances.tsv \
	  SLICE_VIEWS=$(REVB_SLICE)
