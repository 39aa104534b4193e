# Flat static IR drop of the top with the slices' own grids and cells
#
# Included by the top Makefile after tests/targets/targets.mk. The layouts and
# power reports are inputs only, never prerequisites, so that this check can't
# start a rebuild of the layout.

IR_BUILD ?= $(BUILD)/ir_flat
IR_TOP_DEF ?= $(BUILD)/cab/final.def
IR_SLICE_DEF ?= $(BUILD)/cab_slice/final.def
IR_TOP_POWER ?= $(SIGNOFF_OUT_cab)/power/instances.tsv
IR_SLICE_POWER ?= $(SIGNOFF_OUT_cab_slice)/power/instances.tsv
IR_SOURCES ?= signoff/cab_power.toml
IR_LIMITS = signoff/cab.limits.toml signoff/cab_slice.limits.toml
IR_LEFS = $(CELL_LEFS) $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram_256x64.lef \
  $(LEF_DIR)/fakeram7_256x256.lef $(SLICE_VIEWS)/cab_slice.lef
IR_ARGS ?=
# Sign-off's IR check takes the supply from the typical corner's Liberty.
IR_LIBERTY = $(firstword $(TT_CELL_LIBS))
# Four threads, against the layout's pinned count, because the flat grid
# shares the machine with sign-off runs.
IR_RUN = $(PNR) -no_init -no_splash -threads 4 -exit

.PHONY: ir-flat

ir-flat:
	@for file in $(IR_TOP_DEF) $(IR_SLICE_DEF) $(IR_TOP_POWER) $(IR_SLICE_POWER) $(IR_SOURCES); do \
	  test -f $$file || { echo "ir-flat: no $$file"; exit 1; }; \
	done
	rm -rf $(IR_BUILD)
	$(PYTHON) tests/ir/check_ir_flat.py prepare --top-power $(IR_TOP_POWER) --slice-power $(IR_SLICE_POWER) \
	  --sources $(IR_SOURCES) --limits $(IR_LIMITS) --liberty $(IR_LIBERTY) --out $(IR_BUILD)
	IR_SETTINGS=$(IR_BUILD)/settings.tcl IR_TOP_WATTS=$(IR_BUILD)/top_watts.tsv IR_SLICE_WATTS=$(IR_BUILD)/slice_watts.tsv \
	  IR_LEFS='$(IR_LEFS)' IR_TOP_DEF=$(IR_TOP_DEF) IR_SLICE_DEF=$(IR_SLICE_DEF) IR_OUT=$(IR_BUILD) \
	  $(IR_RUN) tests/ir/ir_flat.tcl > $(IR_BUILD)/ir_flat.log 2>&1 \
	  || { tail -n 20 $(IR_BUILD)/ir_flat.log; exit 1; }
	grep -q '^ir_flat: done' $(IR_BUILD)/ir_flat.log || { tail -n 20 $(IR_BUILD)/ir_flat.log; exit 1; }
	$(PYTHON) tests/ir/check_ir_flat.py judge --folder $(IR_BUILD) --limits $(IR_LIMITS) \
	  --liberty $(IR_LIBERTY) $(IR_ARGS) > $(IR_BUILD)/check.txt || status=$$?; \
	  cat $(IR_BUILD)/check.txt; exit $${status:-0}
