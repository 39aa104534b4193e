# Revision B's throughput at iteration caps 2 to 6, with one lane and with two
#
# Included by no makefile, so it runs only by hand, for example:
#   make -f Makefile -f tests/rates/rates.mk revb-rates

include tools/scan_tools.mk

RATES         ?= $(BUILD)/rates
RATES_CAPS    ?= 2 3 4 5 6
RATES_STEPS   ?= 24
RATES_LANES   := 1 2
RATES_TIMEOUT ?= 300
RATES_MODELS  := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x256.sv \
  tb/models/ICGx1_ASAP7_75t_L.sv

# Cases
# The workload run at each cap, from the patched generator and model
$(RATES)/cases/inputs.sha: STAMP_TEXT = $(RATES_CAPS) $(RATES_STEPS)
$(RATES)/cases/inputs.sha: $(REVB)/rtl/.patched tests/rates/gen_rates.py FORCE
	$(stamp_recipe)

$(RATES)/cases/.generated: $(RATES)/cases/inputs.sha
	rm -rf $(RATES)/cases/cap*
	$(PYTHON) tests/rates/gen_rates.py --generator $(REVB)/tests/gen_cases.py --out $(RATES)/cases \
	  --caps $(RATES_CAPS) --steps $(RATES_STEPS) > $(RATES)/cases/gen_rates.log
	touch $@

# RTL of each lane count
# Two lanes is revision B's RTL with the default of LANES changed in a copy,
# since the top sets no parameter of its slices.
$(RATES)/lanes_1/rtl/.made: $(REVB)/rtl/.patched
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(REVB)/rtl/*.sv $(@D)
	touch $@

$(RATES)/lanes_2/rtl/.made: $(REVB)/rtl/.patched
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(REVB)/rtl/*.sv $(@D)
	sed -i 's/^  parameter int LANES = 1$$/  parameter int LANES = 2/' $(@D)/cab_slice.sv
	grep -q '^  parameter int LANES = 2$$' $(@D)/cab_slice.sv
	touch $@

# Bench builds
# Revision B's bench, unchanged, under a probe of lane and result activity
$(RATES)/lanes_%/obj/rates_probe: $(RATES)/lanes_%/rtl/.made tests/rates/rates_probe.sv $(REVB)/rtl/.patched
	printf '%s\n' $(RATES_MODELS) $(patsubst rtl/%,$(RATES)/lanes_$*/rtl/%,$(REVB_FILES) $(TOP_RTL)) \
	  $(REVB)/tb/cab_tb.sv tests/rates/rates_probe.sv > $(RATES)/lanes_$*/files.f
	$(call SIM_VERILATE_LIST,$(RATES)/lanes_$*/files.f,rates_probe,$(RATES)/lanes_$*/obj) \
	  > $(RATES)/lanes_$*/build.log 2>&1 || { tail -n 20 $(RATES)/lanes_$*/build.log; exit 1; }

# Runs and table
# Every run must end in BENCH PASS with all of its figures, or the table fails.
.PHONY: revb-rates
revb-rates: $(RATES)/cases/.generated $(RATES_LANES:%=$(RATES)/lanes_%/obj/rates_probe)
	for lanes in $(RATES_LANES); do \
	  for cap in $(RATES_CAPS); do \
	    echo "revb-rates: $$lanes lanes, cap $$cap, log in $(RATES)/lanes_$$lanes/cap$$cap.log"; \
	    timeout $(RATES_TIMEOUT) $(RATES)/lanes_$$lanes/obj/rates_probe +test=cap$$cap +cases=$(RATES)/cases \
	      +period_ns=0.952 > $(RATES)/lanes_$$lanes/cap$$cap.log 2>&1 || true; \
	  done; \
	done
	$(PYTHON) tests/rates/summary.py $(RATES) --lanes $(RATES_LANES) --caps $(RATES_CAPS) --steps $(RATES_STEPS) \
	  | tee $(RATES)/summary.txt
