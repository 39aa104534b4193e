# Outline, pins and macros of revision B's layout of each level against revision A's
#
# Included by the top Makefile. Each level's DEFs can be given on the command
# line, for example to hold revision B's slice to revision A's floorplan:
#   make compare-layouts-cab_slice REV_A_DEF_cab_slice=build/cab_slice/1_floorplan.def

REV_A_DEF_cab_slice ?= $(SLICE_BUILD)/final.def
REV_B_DEF_cab_slice ?= $(BUILD)/revb/cab_slice/final.def
REV_A_DEF_cab       ?= $(TOP_BUILD)/final.def
REV_B_DEF_cab       ?= $(BUILD)/revb/cab/final.def
COMPARE_MACROS ?=
COMPARE_OUT ?= $(BUILD)/compare

.PHONY: compare-layouts compare-layouts-cab_slice compare-layouts-cab
compare-layouts: compare-layouts-cab_slice compare-layouts-cab

compare-layouts-cab_slice: $(REV_A_DEF_cab_slice) $(REV_B_DEF_cab_slice)
compare-layouts-cab: $(REV_A_DEF_cab) $(REV_B_DEF_cab)
compare-layouts-cab_slice compare-layouts-cab: compare-layouts-%:
	mkdir -p $(COMPARE_OUT)
	$(PYTHON) tests/compare_layouts.py $(COMPARE_MACROS:%=--macro-pattern '%') $(REV_A_DEF_$*) $(REV_B_DEF_$*) \
	  > $(COMPARE_OUT)/$*.txt || status=$$?; cat $(COMPARE_OUT)/$*.txt; exit $${status:-0}
