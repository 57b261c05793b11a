UNIT_POPPY := poppy sim --timescale 1ns/1ps --threads 1

.PHONY: unit-accumulator unit-accumulator-fault unit-tap

unit-accumulator: | $(UNIT_BUILD)
	@for seed in $(UNIT_SEEDS); do \
	  log=$(UNIT_BUILD)/accumulator_$$seed.log; \
	  $(UNIT_POPPY) --top dpd_bin_accumulator_tb --seed $$seed +seed=$$seed +updates=$(UNIT_UPDATES) \
	    $(UNIT_ACC_FILES) > $$log 2>&1 || { cat $$log; exit 1; }; \
	  grep -q '^PASS' $$log || { cat $$log; exit 1; }; \
	  cat $$log; \
	done

unit-accumulator-fault: $(UNIT_FAULT_RTL)
	@log=$(UNIT_BUILD)/accumulator_fault.log; \
	if $(UNIT_POPPY) --top dpd_bin_accumulator_tb --seed 1 +seed=1 +updates=$(UNIT_UPDATES) \
	    $(UNIT_ACC_FAULT_FILES) > $$log 2>&1; then \
	  cat $$log; echo "missing forward path not detected"; exit 1; \
	fi; \
	grep -q '^ERROR .* expected bin' $$log || { cat $$log; exit 1; }; \
	echo "missing forward path detected:"; grep -m 3 '^ERROR' $$log

unit-tap: | $(UNIT_BUILD)
	@for seed in $(UNIT_SEEDS); do \
	  log=$(UNIT_BUILD)/tap_$$seed.log; \
	  $(UNIT_POPPY) --top dpd_tap_tb --seed $$seed +seed=$$seed \
	    $(UNIT_TAP_FILES) > $$log 2>&1 || { cat $$log; exit 1; }; \
	  grep -q '^PASS' $$log || { cat $$log; exit 1; }; \
	  cat $$log; \
	done
