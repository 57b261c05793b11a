UNIT_BUILD   := $(BUILD)/unit
UNIT_SEEDS   ?= 1 2 3 4 5
UNIT_UPDATES ?= 20000
UNIT_CELLS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

UNIT_ACC_RTL   := rtl/dpd_pkg.sv rtl/dpd_clock_gate.sv rtl/dpd_sram_256x32.sv
UNIT_ACC_BENCH := tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv tests/unit/dpd_bin_accumulator_tb.sv
UNIT_ACC_FILES := $(UNIT_CELLS)/sg13g2_udp.v $(UNIT_CELLS)/sg13g2_stdcell.v \
                  $(UNIT_ACC_RTL) rtl/dpd_bin_accumulator.sv $(UNIT_ACC_BENCH)

UNIT_TAP_FILES := $(UNIT_CELLS)/sg13g2_udp.v $(UNIT_CELLS)/sg13g2_stdcell.v \
                  $(UNIT_ACC_RTL) rtl/dpd_bin_accumulator.sv rtl/dpd_cmul.sv rtl/dpd_tap.sv \
                  tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv tests/unit/dpd_tap_tb.sv

.PHONY: unit unit-verilator
unit: unit-accumulator unit-accumulator-fault unit-tap

$(UNIT_BUILD):
	mkdir -p $@

# ACCUMULATOR WITH ONE FORWARD PATH REMOVED

# The bench must reject this copy, which loses the update three cycles back.
UNIT_FAULT_RTL := $(UNIT_BUILD)/fault/dpd_bin_accumulator.sv

$(UNIT_FAULT_RTL): rtl/dpd_bin_accumulator.sv
	mkdir -p $(@D)
	sed -e "s/^  assign hit_distance3 = .*/  assign hit_distance3 = 1'b0;/" $< > $@
	! cmp -s $< $@

UNIT_ACC_FAULT_FILES := $(UNIT_CELLS)/sg13g2_udp.v $(UNIT_CELLS)/sg13g2_stdcell.v \
                        $(UNIT_ACC_RTL) $(UNIT_FAULT_RTL) $(UNIT_ACC_BENCH)

# TWO-STATE RUN

UNIT_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-SPECIFYIGN

unit-verilator: | $(UNIT_BUILD)
	$(UNIT_VERILATOR) --top-module dpd_bin_accumulator_tb -Mdir $(UNIT_BUILD)/verilator_acc \
	  $(UNIT_ACC_FILES) > $(UNIT_BUILD)/verilator_acc.log 2>&1 || { cat $(UNIT_BUILD)/verilator_acc.log; exit 1; }
	$(UNIT_VERILATOR) --top-module dpd_tap_tb -Mdir $(UNIT_BUILD)/verilator_tap \
	  $(UNIT_TAP_FILES) > $(UNIT_BUILD)/verilator_tap.log 2>&1 || { cat $(UNIT_BUILD)/verilator_tap.log; exit 1; }
	@for seed in $(UNIT_SEEDS); do \
	  for bench in acc tap; do \
	    log=$(UNIT_BUILD)/verilator_$${bench}_$$seed.log; \
	    $(UNIT_BUILD)/verilator_$$bench/V*_tb +verilator+seed+$$seed +seed=$$seed +updates=$(UNIT_UPDATES) \
	      > $$log 2>&1 || { cat $$log; exit 1; }; \
	    grep -q '^PASS' $$log || { cat $$log; exit 1; }; \
	    grep '^seed' $$log; \
	  done; \
	done
