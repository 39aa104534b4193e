# Cluster atom buffer: synthesis, layout, checks and sign-off of both levels

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

include tools/tools.mk

PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow
BUILD     := build

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Flops, latches and clock gates stay LVT, and SLVT is left to the logic.
SS_CELL_LIBS := \
  $(foreach vt,LVT SLVT, \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
CELL_LEFS := \
  $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
# The RTL instantiates ICGx1 through its clock gate wrapper, so only the other
# gates are barred.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# Sources
# The design files of each level are listed once, in its design JSON.
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_RTL := $(call design_files,designs/cab_slice.json)
TOP_RTL   := $(call design_files,designs/cab.json)

# Content stamps
# A stamp is rewritten only when the hash of its inputs and settings changes, so
# a stage reruns on a change of content and never on a newer date alone.
define stamp_recipe
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(subst ','\'',$(STAMP_TEXT))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis
# Each level's environment goes to the synthesis script, which reads nothing
# else. The top takes the slice as a black box, or as the hardened block once
# the slice's timing view exists (SLICE_LIB).
SLICE_SYNTH := $(BUILD)/cab_slice/synth
TOP_SYNTH   := $(BUILD)/cab/synth
SLICE_LIB   ?=
SLICE_PARAMETERS ?=

synth_env = \
  SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_RTL='$(3)' SYNTH_SDC='constraints/$(1)_func.sdc' \
  SYNTH_SDC_DIR=/opt/signoff SYNTH_CELL_LIBS='$(SS_CELL_LIBS)' SYNTH_MACRO_LIBS='$(4)' \
  SYNTH_LEFS='$(CELL_LEFS) $(5)' SYNTH_WIRE_RC='$(PLATFORM_DIR)/setRC.tcl' \
  SYNTH_DONT_USE='$(DONT_USE)' SYNTH_BLACKBOXES='$(6)' SYNTH_PARAMETERS='$(7)' \
  SYNTH_THREADS=$(SYNTH_THREADS)

SLICE_MACROS := fakeram_256x128 fakeram_256x64
TOP_MACROS   := fakeram7_256x256 fakeram_256x64
SLICE_SYNTH_ENV = $(call synth_env,cab_slice,$(SLICE_SYNTH),$(SLICE_RTL),$(SLICE_MACROS:%=$(LIB_DIR)/%.lib),$(SLICE_MACROS:%=$(LEF_DIR)/%.lef),,$(SLICE_PARAMETERS))
TOP_SYNTH_ENV   = $(call synth_env,cab,$(TOP_SYNTH),$(TOP_RTL),$(TOP_MACROS:%=$(LIB_DIR)/%.lib) $(SLICE_LIB),$(TOP_MACROS:%=$(LEF_DIR)/%.lef),cab_slice,)

$(SLICE_SYNTH)/inputs.sha: STAMP_TEXT = $(SLICE_SYNTH_ENV) $(SYNTH_VERSION)
$(SLICE_SYNTH)/inputs.sha: $(SLICE_RTL) constraints/cab_slice_func.sdc $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(stamp_recipe)

$(TOP_SYNTH)/inputs.sha: STAMP_TEXT = $(TOP_SYNTH_ENV) $(SYNTH_VERSION)
$(TOP_SYNTH)/inputs.sha: $(TOP_RTL) $(SLICE_LIB) constraints/cab_func.sdc $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(stamp_recipe)

$(SLICE_SYNTH)/synth.v: $(SLICE_SYNTH)/inputs.sha
	rm -rf $(SLICE_SYNTH)/stages $(SLICE_SYNTH)/hints
	@echo "synthesis of cab_slice, log in $(SLICE_SYNTH)/synth.log"
	@$(SLICE_SYNTH_ENV) $(call SYNTH_RUN,$(SLICE_SYNTH)/run.json) > $(SLICE_SYNTH)/synth.log 2>&1 \
	  || { tail -n 20 $(SLICE_SYNTH)/synth.log; exit 1; }
	$(PYTHON) tools/synth_summary.py $(SLICE_SYNTH) | tee $(SLICE_SYNTH)/summary.txt

$(TOP_SYNTH)/synth.v: $(TOP_SYNTH)/inputs.sha
	rm -rf $(TOP_SYNTH)/stages $(TOP_SYNTH)/hints
	@echo "synthesis of cab, log in $(TOP_SYNTH)/synth.log"
	@$(TOP_SYNTH_ENV) $(call SYNTH_RUN,$(TOP_SYNTH)/run.json) > $(TOP_SYNTH)/synth.log 2>&1 \
	  || { tail -n 20 $(TOP_SYNTH)/synth.log; exit 1; }
	$(PYTHON) tools/synth_summary.py $(TOP_SYNTH) | tee $(TOP_SYNTH)/summary.txt

.PHONY: synth synth-slice synth-top
synth: synth-slice synth-top
synth-slice: $(SLICE_SYNTH)/synth.v
synth-top: $(TOP_SYNTH)/synth.v

# Equivalence
# Proves a level's netlist against the reference of its RTL, by default the
# synthesized one. NETLIST names another netlist of the level, relative to its
# build folder.
NETLIST ?= synth/synth.v
equiv_clocks_cab_slice := clk
equiv_clocks_cab       := clk ring_clk
equiv_macros_cab_slice := $(SLICE_MACROS:%=$(LIB_DIR)/%.lib)
equiv_macros_cab       := $(TOP_MACROS:%=$(LIB_DIR)/%.lib)

.PHONY: equiv-cab_slice equiv-cab
equiv-cab_slice: $(SLICE_SYNTH)/synth.v
equiv-cab: $(TOP_SYNTH)/synth.v
equiv-cab_slice equiv-cab: equiv-%:
	job=$$($(PYTHON) tools/equiv_job.py --folder $(BUILD)/$* --top $* --netlist $(NETLIST) \
	  --libs $(SS_CELL_LIBS) $(equiv_macros_$*) --clocks $(equiv_clocks_$*) --threads $(TOOL_THREADS)); \
	cd $$(dirname $$job); status=0; \
	$(EQCHECK) equiv.yaml > equiv/run.txt 2>&1 || status=$$?; \
	tail -n 3 equiv/run.txt; exit $$status

# The layout netlist of each level against its RTL (or, for the slice, its
# synthesized netlist, which equiv-cab_slice carries on to the RTL)
include tools/equiv_final.mk

# Layout
# The stages of both levels, from the floorplan to GDS and views.
include flow/flow.mk

# Scan shift simulation of the stitched levels, the reset X check and its
# start-state check
include tests/scan/scan.mk
include tests/xcheck/xcheck.mk
include tests/xcheck/xcheck_init.mk
include tests/compare/compare.mk
include tests/two_nodes/two_nodes.mk
include tests/unit/unit.mk

# Targets that sign-off doesn't measure, and flat timing
include tests/targets/targets.mk
include tests/ir/ir.mk

# Revision B: the patch on a copy of the RTL, and its trial synthesis
include eco/revision_b.mk

# Hand-off views of both levels and both revisions
include flow/handoff.mk

# Sign-off
# early judges each level's constraints on its placed DEF, or on the netlist
# while the level has not been placed.
LEVELS  := cab_slice cab
SIGNOFF := signoff run -j $(TOOL_THREADS)

.PHONY: early bench signoff $(LEVELS:%=early-%) $(LEVELS:%=bench-%)
early: $(LEVELS:%=early-%)
early-cab_slice: $(SLICE_SYNTH)/synth.v
early-cab: $(TOP_SYNTH)/synth.v
$(LEVELS:%=early-%): early-%:
	design=$(BUILD)/$*/2_place.def; \
	if [ ! -f $$design ]; then design=$(BUILD)/$*/synth/synth.v; fi; \
	$(SIGNOFF) signoff/$*.toml --early $$design

# The mutants are drawn over every module from the top, so they run there only.
BENCH_CHECKS_cab       := lock,design,bench,mutants
BENCH_CHECKS_cab_slice := lock,design,bench

bench: $(LEVELS:%=bench-%)
$(LEVELS:%=bench-%): bench-%:
	$(SIGNOFF) signoff/$*.toml --only $(BENCH_CHECKS_$*) --out $(BUILD)/signoff-$*-bench

# Placed and routed slack and the routed checks of each level, against the
# pending list
.PHONY: check-slack
check: check-slack
check-slack:
	$(PYTHON) tests/check_flow.py $(LEVELS)

# The committed slice views that the top reads equal those of this layout.
.PHONY: check-views
check: check-views
check-views: views-cab_slice
	$(SIGNOFF) signoff/cab_slice.toml --only rebuilt --out $(BUILD)/signoff-cab_slice-rebuilt

# The top's feed points in the sign-off configuration follow its floorplan.
.PHONY: check-power-sources
check: check-power-sources
check-power-sources: $(TOP_BUILD)/power_sources.toml
	cmp $< signoff/cab_power.toml

# Sign-off of every level of both revisions from its layout, each slice ahead
# of its top, then the project's own checks of what sign-off doesn't measure,
# on each revision.
# Every step runs even when an earlier one fails, so that one run shows every
# miss; the target fails at the end if any step did. SIGNOFF_THREADS pins the
# threads of each whole run (make signoff SIGNOFF_THREADS=12 on a machine that
# runs nothing else beside it). SIGNOFF_FLAGS passes options to each whole
# run: make signoff SIGNOFF_FLAGS=--release runs every level at the release
# bars, where nothing may be open.
SIGNOFF_THREADS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_WHOLE := signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
SIGNOFF_CONFIGS := cab_slice cab cab_slice_revb cab_revb

signoff:
	$(MAKE) synth
	$(MAKE) final-cab_slice views-cab_slice
	$(MAKE) final-cab
	$(MAKE) revb-design revb-final revb-views revb-top-final
	rm -f $(BUILD)/signoff.failed
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF_WHOLE) signoff/$$config.toml || touch $(BUILD)/signoff.failed; \
	done
	$(MAKE) -k scan-sim xcheck xcheck-init two-nodes two-nodes-reset-entry targets-cab_slice targets-cab flat-timing ir-flat \
	  revb-scan-sim revb-xcheck revb-xcheck-init revb-targets-cab_slice revb-targets-cab revb-flat-timing revb-ir-flat \
	  || touch $(BUILD)/signoff.failed
	test ! -f $(BUILD)/signoff.failed

# Protocol model, outside CI
.PHONY: model
model:
	bash model/murphi/run.sh

# Continuous integration
# The testbench, its mutants and the unit benches need only the sources, so
# they run beside the build, one after another; the build's steps run one after
# another so that each sees what the last one built. The testbench's output
# follows once both are done.
.PHONY: ci
ci:
	mkdir -p $(BUILD)
	{ tests=0; $(MAKE) bench || tests=1; $(MAKE) unit || tests=1; exit $$tests; } \
	  > $(BUILD)/ci_bench.log 2>&1 & bench=$$!; status=0; \
	{ $(MAKE) synth && $(MAKE) final && \
	  $(MAKE) equiv-final-cab_slice equiv-final-cab && \
	  $(MAKE) synth-slice-units && $(MAKE) equiv-units-decided && \
	  $(MAKE) early && $(MAKE) check && $(MAKE) scan-sim xcheck xcheck-init two-nodes two-nodes-reset-entry; } || status=$$?; \
	wait $$bench || { echo "ci: the testbench, its mutants or a unit bench failed"; status=1; }; \
	cat $(BUILD)/ci_bench.log; exit $$status
