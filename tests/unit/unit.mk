# Unit benches
# Each bench builds from scratch in its own folder under $(UNIT) and runs
# there, one bench at a time, on the four threads of its script's verilator -j 4.
# A bench passes when its script ends with status 0 within UNIT_TIMEOUT seconds
# and has printed its pass line at least the given number of times. Every bench
# runs even when an earlier one fails, and the target fails at the end if any did.
UNIT         := $(BUILD)/unit
UNIT_TIMEOUT ?= 300

UNIT_BENCHES := cancel_wait engine lane rehome rehome_copy slice revb

# Per bench: the script with its build folder, the program that it builds
# (its date splits build time from run time), the pass line and its count
unit_script_cancel_wait  := UNIT_BUILD=$(UNIT)/cancel_wait/obj bash tests/unit/cancel_wait/run.sh
unit_program_cancel_wait := obj/tb
unit_pass_cancel_wait    := ^BENCH PASS$$
unit_passes_cancel_wait  := 1

unit_script_engine  := ENGINE_BUILD=$(UNIT)/engine bash tests/unit/engine/run.sh
unit_program_engine := obj/tb_engine
unit_pass_engine    := ^PASS [a-z0-9_]*:
unit_passes_engine  := 7

unit_script_lane  := LANE_BUILD=$(UNIT)/lane sh tests/unit/lane/run.sh
unit_program_lane := verilator/Vcab_lane_tb
unit_pass_lane    := ^BENCH PASS$$
unit_passes_lane  := 2

unit_script_rehome  := UNIT_BUILD=$(UNIT)/rehome/obj bash tests/unit/rehome/run.sh
unit_program_rehome := obj/tb
unit_pass_rehome    := ^BENCH PASS$$
unit_passes_rehome  := 1

unit_script_rehome_copy  := UNIT_BUILD=$(UNIT)/rehome_copy/obj bash tests/unit/rehome_copy/run.sh
unit_program_rehome_copy := obj/tb
unit_pass_rehome_copy    := ^BENCH PASS$$
unit_passes_rehome_copy  := 1

unit_script_slice  := SLICE_UNIT_BUILD=$(UNIT)/slice bash tests/unit/slice/run.sh
unit_program_slice := lanes2/obj/tb
unit_pass_slice    := ^PASS [a-z0-9_]*, [12] lanes:
unit_passes_slice  := 14

# Revision B's bench runs on the patched copy of the RTL (make revb-rtl), in
# two states; make revb-unit runs it in four as well.
unit_script_revb  := REVB_RTL=$(BUILD)/revb/rtl REVB_UNIT_BUILD=$(UNIT)/revb bash tests/unit/revb/run.sh
unit_program_revb := obj/tb_revb
unit_pass_revb    := ^ok 
unit_passes_revb  := 5

# The scripts pick a four-state simulator when SIM is set, and Verilator's own
# make must not take this make's flags, so both are cleared.
unit_call = bench $(1) $(unit_program_$(1)) '$(unit_pass_$(1))' $(unit_passes_$(1)) $(unit_script_$(1));

.PHONY: unit
unit: $(BUILD)/revb/rtl/.patched
	@failed=0; \
	bench() { \
	  name=$$1 program=$(UNIT)/$$1/$$2 pass=$$3 passes=$$4; shift 4; \
	  rm -rf $(UNIT)/$$name; mkdir -p $(UNIT)/$$name; \
	  start=$$(date +%s); status=0; \
	  timeout -k 10 $(UNIT_TIMEOUT) env -u MAKEFLAGS -u MAKELEVEL SIM= "$$@" > $(UNIT)/$$name/run.log 2>&1 || status=$$?; \
	  end=$$(date +%s); built=$$(stat -c %Y $$program 2>/dev/null || echo $$end); \
	  seen=$$(grep -c -e "$$pass" $(UNIT)/$$name/run.log || true); \
	  if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then verdict="FAIL, timed out after $(UNIT_TIMEOUT) s"; \
	  elif [ $$status -ne 0 ]; then verdict="FAIL, exit status $$status"; \
	  elif [ $$seen -lt $$passes ]; then verdict="FAIL, $$seen of $$passes pass lines"; \
	  else verdict=PASS; fi; \
	  printf 'unit %-12s %s (build %d s, run %d s), log in %s\n' $$name "$$verdict" \
	    $$((built - start)) $$((end - built)) $(UNIT)/$$name/run.log; \
	  [ "$$verdict" = PASS ] || failed=1; \
	}; \
	$(foreach name,$(UNIT_BENCHES),$(call unit_call,$(name))) \
	exit $$failed
