# Revision B: the patched copy of the RTL and its trial synthesis

REVB       := $(BUILD)/revb
REVB_PATCH := eco/revision_b.patch
REVB_FILES := rtl/cab_field_scale.sv
REVB_SLICE_RTL := $(patsubst rtl/%,$(REVB)/rtl/%,$(REVB_FILES) $(SLICE_RTL))

# Patched copy
# The copy is made again whenever the patch or any file of revision A changes,
# and a hunk that no longer applies stops the build.
$(REVB)/rtl/.patched: $(REVB_PATCH) $(wildcard rtl/*.sv)
	rm -rf $(REVB)/rtl
	mkdir -p $(REVB)
	cp -r rtl $(REVB)/rtl
	patch -p1 -s --no-backup-if-mismatch -d $(REVB) -i $(abspath $(REVB_PATCH))
	touch $@

.PHONY: revb-rtl trial-revb
revb-rtl: $(REVB)/rtl/.patched

# Trial synthesis
# Same script, libraries, constraints and parameters as revision A's slice.
REVB_SYNTH     := $(REVB)/cab_slice/synth
REVB_SYNTH_ENV  = $(call synth_env,cab_slice,$(REVB_SYNTH),$(REVB_SLICE_RTL),$(SLICE_MACROS:%=$(LIB_DIR)/%.lib),$(SLICE_MACROS:%=$(LEF_DIR)/%.lef),,$(SLICE_PARAMETERS))

$(REVB_SYNTH)/synth.v: $(REVB)/rtl/.patched constraints/cab_slice_func.sdc $(SYNTH_SCRIPT) tools/tools.mk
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
# revb-bench runs revision A's top-level testbench with the field left out.
.PHONY: revb-unit revb-bench
revb-unit: $(REVB)/rtl/.patched
	REVB_RTL=$(REVB)/rtl REVB_UNIT_BUILD=$(REVB)/unit bash tests/unit/revb/run.sh
	SIM='$(SIM)' REVB_RTL=$(REVB)/rtl REVB_UNIT_BUILD=$(REVB)/unit_four_state bash tests/unit/revb/run.sh

revb-bench: $(REVB)/rtl/.patched
	REVB_RTL=$(REVB)/rtl REVB_BENCH_BUILD=$(REVB)/bench bash tests/unit/revb/full_bench.sh
