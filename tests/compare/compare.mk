# Outline, pins and macros of two layouts of one level
#
# Included by the top Makefile. For example, revision B's slice against
# revision A's:
#   make compare-layouts REV_A_DEF=build/cab_slice/final.def REV_B_DEF=build/revb/cab_slice/final.def

REV_A_DEF ?=
REV_B_DEF ?=
COMPARE_MACROS ?=
COMPARE_OUT ?= $(BUILD)/compare/layouts.txt

.PHONY: compare-layouts

compare-layouts:
	@test -n "$(REV_A_DEF)" -a -n "$(REV_B_DEF)" || { echo "compare-layouts: give REV_A_DEF and REV_B_DEF"; exit 1; }
	mkdir -p $(dir $(COMPARE_OUT))
	$(PYTHON) tests/compare_layouts.py $(COMPARE_MACROS:%=--macro-pattern '%') $(REV_A_DEF) $(REV_B_DEF) \
	  > $(COMPARE_OUT) || status=$$?; cat $(COMPARE_OUT); exit $${status:-0}
