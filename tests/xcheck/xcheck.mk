# Reset X check of the top's RTL in the four-state simulator

include tools/scan_tools.mk

XCHECK_BUILD     ?= $(BUILD)/xcheck
XCHECK_RTL       ?= $(TOP_RTL)
# Case generator whose helpers and model write the traffic
XCHECK_GENERATOR ?= tests/gen_cases.py
# Plusargs of the bench: +skip_reset must make the check fail
XCHECK_ARGS      ?=
XCHECK_TIMEOUT   ?= 600
XCHECK_MODELS    := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x256.sv \
  tb/models/ICGx1_ASAP7_75t_L.sv

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_BUILD)
	@$(PYTHON) tests/xcheck/gen_xcheck.py --generator $(XCHECK_GENERATOR) $(XCHECK_BUILD)/stim.hex
	@printf '%s\n' $(XCHECK_RTL) $(XCHECK_MODELS) tests/xcheck/xcheck_tb.sv > $(XCHECK_BUILD)/files.f
	@echo "xcheck: reset X check of cab, log in $(XCHECK_BUILD)/sim.log"
	@status=0; \
	timeout $(XCHECK_TIMEOUT) $(call SIM_RUN_LIST,$(XCHECK_BUILD)/files.f,xcheck_tb) +stim=$(XCHECK_BUILD)/stim.hex $(XCHECK_ARGS) \
	  > $(XCHECK_BUILD)/sim.log 2>&1 || status=$$?; \
	grep 'XCHECK ' $(XCHECK_BUILD)/sim.log | tail -n 40 || true; \
	if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(XCHECK_BUILD)/sim.log; then \
	  echo "xcheck: failed (exit $$status)"; exit 1; \
	fi
