# Start-state check of the top's RTL: two-state runs of the reset X check's bench from different start values

XCHECK_INIT_BUILD   ?= $(BUILD)/xcheck_init
# Start states of every bit that the RTL leaves unset: all 0, all 1, or drawn
# from a pinned seed (seedN). Each run's trace is compared with the first one's.
XCHECK_INIT_STATES  ?= zeros ones seed1 seed2 seed3
XCHECK_INIT_BUILD_TIMEOUT ?= 1200
XCHECK_INIT_TIMEOUT ?= 300

# The build runs on four threads whatever the caller sets.
xcheck-init: override TOOL_THREADS := 4

.PHONY: xcheck-init
xcheck-init:
	@rm -rf $(XCHECK_INIT_BUILD)/obj $(XCHECK_INIT_BUILD)/*.trace $(XCHECK_INIT_BUILD)/*.log
	@mkdir -p $(XCHECK_INIT_BUILD)
	@$(PYTHON) tests/xcheck/gen_xcheck.py --generator $(XCHECK_GENERATOR) $(XCHECK_INIT_BUILD)/stim.hex
	@printf '%s\n' $(XCHECK_RTL) $(XCHECK_MODELS) tests/xcheck/xcheck_tb.sv > $(XCHECK_INIT_BUILD)/files.f

	@echo "xcheck-init: two-state build of cab, log in $(XCHECK_INIT_BUILD)/build.log"
	@start=$$(date +%s); \
	timeout $(XCHECK_INIT_BUILD_TIMEOUT) env -u MAKEFLAGS -u MAKELEVEL \
	  $(call SIM_VERILATE_START_LIST,$(XCHECK_INIT_BUILD)/files.f,xcheck_tb,$(XCHECK_INIT_BUILD)/obj) \
	  > $(XCHECK_INIT_BUILD)/build.log 2>&1 || { tail -n 20 $(XCHECK_INIT_BUILD)/build.log; echo "xcheck-init: the build failed"; exit 1; }; \
	echo "xcheck-init: built in $$(( $$(date +%s) - start )) s"

	@status=0; traces=; \
	for state in $(XCHECK_INIT_STATES); do \
	  case $$state in \
	    zeros) args=+verilator+rand+reset+0 ;; \
	    ones)  args=+verilator+rand+reset+1 ;; \
	    seed*) args="+verilator+rand+reset+2 +verilator+seed+$${state#seed}" ;; \
	    *) echo "xcheck-init: unknown start state $$state"; exit 1 ;; \
	  esac; \
	  log=$(XCHECK_INIT_BUILD)/$$state.log; start=$$(date +%s); run=0; \
	  timeout $(XCHECK_INIT_TIMEOUT) $(XCHECK_INIT_BUILD)/obj/xcheck_tb +stim=$(XCHECK_INIT_BUILD)/stim.hex \
	    +trace=$(XCHECK_INIT_BUILD)/$$state.trace $$args $(XCHECK_ARGS) > $$log 2>&1 || run=$$?; \
	  verdict=$$(grep -m 1 '^XCHECK \(PASS\|FAIL\)' $$log || echo "no verdict"); \
	  echo "xcheck-init: $$state ($$args) in $$(( $$(date +%s) - start )) s, exit $$run: $$verdict"; \
	  if [ $$run -ne 0 ] || ! grep -q '^XCHECK PASS' $$log; then \
	    { grep 'XCHECK FAIL' $$log | sed -n 2,5p; } || true; status=1; \
	  fi; \
	  traces="$$traces $(XCHECK_INIT_BUILD)/$$state.trace"; \
	done; \
	$(PYTHON) tests/xcheck/compare_traces.py $$traces || status=1; \
	if [ $$status -ne 0 ]; then echo "xcheck-init: failed"; exit 1; fi; \
	echo "XINIT PASS: every run passed and every trace is alike"
