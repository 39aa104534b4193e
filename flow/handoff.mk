# Hand-off views of both levels and both revisions, under build/handoff
#
# Included by the top Makefile after eco/revision_b.mk, whose folders it reads.

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift
CELL_LIBS_ss := $(SS_CELL_LIBS)
CELL_LIBS_tt := $(TT_CELL_LIBS)
CELL_LIBS_ff := $(FF_CELL_LIBS)

# The top's typical view, which the layout stages don't need
$(TOP_BUILD)/cab_tt.lib: $(TOP_BUILD)/4_eco.odb flow/abstract.tcl constraints/cab_func.sdc $(SLICE_VIEWS)/cab_slice_tt.lib
	$(call run_stage,$(call stage_env,cab,$(TOP_MACRO_LEFS),$(TT_CELL_LIBS) $(call TOP_MACRO_LIBS,tt)) \
	  FLOW_DB=$< FLOW_VIEW=tt SDC_NO_DRIVERS=1,flow/abstract.tcl,$(TOP_BUILD)/5_abstract_tt.log)

# $(call handoff_level,REVISION,LEVEL,FOLDER,MACRO_LEFS,MACRO_LIBS,ROUTED)
# MACRO_LIBS names each corner's timing view with @ in place of the corner, and
# ROUTED is the last routed database (after the routed ECO where there is one).
define handoff_level
HANDOFF_FILES += $(addprefix $(HANDOFF)/$(1)/$(2)/$(2), .odb .def .gds .v .lef \
  $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=_%.sdc))

$(HANDOFF)/$(1)/$(2)/$(2).odb: $(6)
	mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/$(2)/$(2).def: $(3)/final.def
	mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/$(2)/$(2).v: $(3)/final.def
	mkdir -p $$(@D)
	cp $(3)/final.v $$@
$(HANDOFF)/$(1)/$(2)/$(2).gds: $(3)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/$(2)/$(2).lef: $(3)/$(2).lef
	mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/$(2)/$(2)_%.lib: $(3)/$(2)_%.lib
	mkdir -p $$(@D)
	cp $$< $$@

# Parasitics of each corner and constraints of each mode, each written from
# the routed database in a session of its own
$(HANDOFF)/$(1)/$(2)/$(2)_%.spef: $(6) flow/handoff.tcl
	mkdir -p $$(@D) $(HANDOFF)/logs
	$$(call run_stage,$$(call in_folder,$(3),$$(call stage_env,$(2),$(4),$$(CELL_LIBS_$$*) $$(subst @,$$*,$(5)))) \
	  FLOW_DB=$$< FLOW_OUT=$$@,flow/handoff.tcl,$(HANDOFF)/logs/$(1)_$(2)_$$*_spef.log)

$(HANDOFF)/$(1)/$(2)/$(2)_%.sdc: $(6) flow/handoff.tcl constraints/$(2)_%.sdc
	mkdir -p $$(@D) $(HANDOFF)/logs
	$$(call run_stage,$$(call in_folder,$(3),$$(call stage_env,$(2),$(4),$$(CELL_LIBS_ss) $$(subst @,ss,$(5)))) \
	  FLOW_SDC=constraints/$(2)_$$*.sdc FLOW_DB=$$< FLOW_OUT=$$@,flow/handoff.tcl,$(HANDOFF)/logs/$(1)_$(2)_$$*_sdc.log)
endef

SLICE_HANDOFF_LIBS := $(SLICE_MACRO_LIBS)
TOP_HANDOFF_LIBS    = $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram_256x64.lib $(1)/cab_slice_@.lib
$(eval $(call handoff_level,revision_a,cab_slice,$(SLICE_BUILD),$(SLICE_MACRO_LEFS),$(SLICE_HANDOFF_LIBS),$(SLICE_BUILD)/4_route.odb))
$(eval $(call handoff_level,revision_a,cab,$(TOP_BUILD),$(TOP_MACRO_LEFS),$(call TOP_HANDOFF_LIBS,$(SLICE_VIEWS)),$(TOP_BUILD)/4_eco.odb))
$(eval $(call handoff_level,revision_b,cab_slice,$(REVB_SLICE),$(SLICE_MACRO_LEFS),$(SLICE_HANDOFF_LIBS),$(REVB_SLICE)/4_eco.odb))
$(eval $(call handoff_level,revision_b,cab,$(REVB_TOP),$(subst $(SLICE_VIEWS)/,$(REVB_SLICE)/,$(TOP_MACRO_LEFS)),$(call TOP_HANDOFF_LIBS,$(REVB_SLICE)),$(REVB_TOP)/4_eco.odb))

# Slice pin order
$(HANDOFF)/%/cab_slice/cab_slice_pins.csv: $(HANDOFF)/%/cab_slice/cab_slice.def flow/pin_order.py tests/compare_layouts.py
	$(PYTHON) flow/pin_order.py $< --out $@
HANDOFF_FILES += $(HANDOFF)/revision_a/cab_slice/cab_slice_pins.csv $(HANDOFF)/revision_b/cab_slice/cab_slice_pins.csv

.PHONY: handoff
handoff: $(HANDOFF_FILES)
