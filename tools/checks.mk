# FOUR-STATE RESET CHECK
XCHECK_BUILD := $(BUILD)/checks/xcheck
XCHECK_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
XCHECK_LIBS  := $(XCHECK_CELLS)/sg13g2_udp.v $(XCHECK_CELLS)/sg13g2_stdcell.v \
                tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
XCHECK_BENCH := tests/xcheck/dhulera_dpd_xcheck_tb.sv
XCHECK_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_POPPY := timeout 120 poppy sim --timescale 1ns/1ps --threads 1 --seed 1 --top dhulera_dpd_xcheck_tb

.PHONY: xcheck xcheck-netlist xcheck-placed xcheck-fault scan-shift scan-shift-fault

# A run passes only on exit 0 with XCHECK PASS in its log.
define xcheck-judge
status=$$?; grep -v '^- ' $(1) | tail -n 12; \
if [ $$status -ne 0 ] || ! grep -qx 'XCHECK PASS' $(1); then echo "xcheck: FAIL, see $(1)"; exit 1; fi
endef

xcheck: $(XCHECK_RTL) $(XCHECK_BENCH)
	@mkdir -p $(XCHECK_BUILD)
	@$(XCHECK_POPPY) $(XCHECK_LIBS) $(XCHECK_RTL) $(XCHECK_BENCH) > $(XCHECK_BUILD)/rtl.log 2>&1; \
	$(call xcheck-judge,$(XCHECK_BUILD)/rtl.log)

xcheck-netlist: $(CHECKS_NETLIST) $(XCHECK_BENCH)
	@mkdir -p $(XCHECK_BUILD)
	@$(XCHECK_POPPY) -nospecify $(XCHECK_LIBS) $(CHECKS_NETLIST) $(XCHECK_BENCH) > $(XCHECK_BUILD)/netlist.log 2>&1; \
	$(call xcheck-judge,$(XCHECK_BUILD)/netlist.log)

# The stitched netlist ends each chain on a flip-flop with a reset, so scan_out
# is known after reset in functional mode too.
xcheck-placed: $(CHECKS_BUILD)/scan/$(TOP).v $(XCHECK_BENCH)
	@mkdir -p $(XCHECK_BUILD)
	@$(XCHECK_POPPY) -nospecify $(XCHECK_LIBS) $< $(XCHECK_BENCH) > $(XCHECK_BUILD)/placed.log 2>&1; \
	$(call xcheck-judge,$(XCHECK_BUILD)/placed.log)

# The input port valid of the envelope loses its reset in this copy, so it
# carries an unknown into the sample path when the reset ends.
XCHECK_FAULT := $(XCHECK_BUILD)/fault/dpd_envelope.sv

$(XCHECK_FAULT): rtl/dpd_envelope.sv
	@mkdir -p $(@D)
	sed -e "/^        port_valid  <= 1'b0;$$/d" $< > $@
	! cmp -s $< $@

xcheck-fault: $(XCHECK_FAULT) $(XCHECK_RTL) $(XCHECK_BENCH)
	@log=$(XCHECK_BUILD)/fault.log; \
	if $(XCHECK_POPPY) $(XCHECK_LIBS) $(patsubst rtl/dpd_envelope.sv,$(XCHECK_FAULT),$(XCHECK_RTL)) $(XCHECK_BENCH) \
	    > $$log 2>&1; then \
	  tail -n 5 $$log; echo "xcheck: the missing reset was not detected"; exit 1; \
	fi; \
	grep -q '^ERROR .*out0_valid is x' $$log || { tail -n 20 $$log; echo "xcheck: failed for another reason"; exit 1; }; \
	echo "xcheck: missing reset detected"; grep '^ERROR\|^XCHECK' $$log | head -n 6

# SCAN SHIFT
SCAN_BENCH := tests/scan/dhulera_dpd_scan_tb.sv
SCAN_POPPY := timeout 120 poppy sim --timescale 1ns/1ps --threads 1 --seed 1 -nospecify --top dhulera_dpd_scan_tb

# Arguments: the netlist and the log.
scan-command = $(SCAN_POPPY) $(XCHECK_LIBS) $(1) $(SCAN_BENCH) \
  $$($(CHECKS_PYTHON) scripts/scan_chain_lengths.py $(CHECKS_CHAINS) --lockup-cell $(SCAN_LOCKUP_CELL)) > $(2) 2>&1

scan-shift: $(CHECKS_BUILD)/scan/$(TOP).v $(CHECKS_CHAINS) $(SCAN_BENCH)
	@$(CHECKS_PYTHON) scripts/scan_chain_lengths.py $(CHECKS_CHAINS) --lockup-cell $(SCAN_LOCKUP_CELL) > /dev/null
	@$(call scan-command,$<,$(CHECKS_BUILD)/scan/shift.log); \
	status=$$?; grep -v '^- ' $(CHECKS_BUILD)/scan/shift.log | tail -n 12; \
	if [ $$status -ne 0 ] || ! grep -qx 'SCAN PASS' $(CHECKS_BUILD)/scan/shift.log; then echo "scan-shift: FAIL"; exit 1; fi

scan-shift-fault: $(CHECKS_BUILD)/scan/fault/$(TOP).v $(CHECKS_CHAINS) $(SCAN_BENCH)
	@log=$(CHECKS_BUILD)/scan/fault.log; \
	if $(call scan-command,$<,$$log); then \
	  tail -n 5 $$log; echo "scan-shift: the broken chain was not detected"; exit 1; \
	fi; \
	grep -q '^ERROR chain 3:' $$log || { tail -n 20 $$log; echo "scan-shift: failed for another reason"; exit 1; }; \
	echo "scan-shift: broken chain detected"; grep '^ERROR\|^SCAN' $$log
