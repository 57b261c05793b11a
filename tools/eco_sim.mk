# TESTBENCH ON THE ECO COPY
# The file lists come from the copy's design.json, which exists only after
# eco-src, so they are read in the recipes.
ECO_BENCH_DIR    := $(BUILD)/eco/bench
ECO_BENCH_TOP    := dhulera_dpd_tb
ECO_BENCH_BIN    := $(ECO_BENCH_DIR)/obj/V$(ECO_BENCH_TOP)
ECO_BENCH_CELLS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
ECO_BENCH_MODELS := $(wildcard tb/models/*.sv)
ECO_BENCH_JSON   := $(BUILD)/eco/src/design.json
ECO_BENCH_PERIOD := 7.2727

eco-design-files = $$(python3 -c 'import json; d = json.load(open("$(1)")); print(" ".join(d["files"] + d["bench"]["files"]))')
eco-design-cases = $$(python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("$(1)"))["bench"]["plusargs"]))')

# Arguments: the design.json and the object folder.
define eco-verilate
poppy verilate --binary --timing -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps -j 4 \
  --top-module $(ECO_BENCH_TOP) -Mdir $(2) \
  $(ECO_BENCH_CELLS)/sg13g2_udp.v $(ECO_BENCH_CELLS)/sg13g2_stdcell.v \
  $(ECO_BENCH_MODELS) $(call eco-design-files,$(1)) > $(2).log 2>&1 \
  || { tail -n 30 $(2).log; exit 1; }
endef

# Arguments: the binary, the case and the log. A run passes only on exit 0
# with BENCH PASS as its last line; lines that begin with "- " are the
# simulator's closing report.
define eco-run
$(1) +case=$(2) +period_ns=$(ECO_BENCH_PERIOD) > $(3) 2>&1; \
code=$$?; \
last=$$(grep -v '^- ' $(3) | tail -n 1); \
grep '^FIGURE ' $(3) || true; \
if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(3); then \
  echo "PASS $(2)"; \
else \
  grep '^ERROR\|%Error' $(3) | head -n 10; \
  echo "FAIL $(2) (exit $$code, see $(3))"; \
  false; \
fi
endef

.PHONY: eco-bench eco-bench-one eco-bench-build eco-bench-fault

eco-bench-build: $(ECO_BENCH_BIN)

$(ECO_BENCH_BIN): $(ECO_BENCH_JSON) $(ECO_BENCH_MODELS)
	@mkdir -p $(ECO_BENCH_DIR)
	$(call eco-verilate,$(ECO_BENCH_JSON),$(ECO_BENCH_DIR)/obj)

eco-bench-one: $(ECO_BENCH_BIN)
	@test -n "$(CASE)" || { echo "eco-bench-one needs CASE=name"; exit 1; }
	@$(call eco-run,$(ECO_BENCH_BIN),$(CASE),$(ECO_BENCH_DIR)/$(CASE).log)

eco-bench: $(ECO_BENCH_BIN)
	@failed=0; total=0; \
	for name in $(call eco-design-cases,$(ECO_BENCH_JSON)); do \
	  total=$$((total + 1)); \
	  $(MAKE) --no-print-directory eco-bench-one CASE=$$name || failed=$$((failed + 1)); \
	done; \
	echo "eco-bench: $$failed of $$total runs failed"; \
	test $$total -gt 0 && test $$failed -eq 0

# Two copies that the leakage run must fail: the CTRL[8] flop loaded with 0
# (no register reached, as in the first patch of the ECO), and the flop kept
# but both bands' taps given 0, which only the traces and tables can show.
ECO_BENCH_FAULT    := $(ECO_BENCH_DIR)/fault
ECO_FAULTS         := regs taps
ECO_FAULT_FILE_regs := dpd_regs.sv
ECO_FAULT_EDIT_regs := s/leakage_enable <= reg_wdata\[8\];/leakage_enable <= 1'b0;/
ECO_FAULT_FILE_taps := dpd_band.sv
ECO_FAULT_EDIT_taps := s/\.leakage_enable (leakage_enable)/.leakage_enable (1'b0)/

eco-bench-fault: $(addprefix eco-bench-fault-,$(ECO_FAULTS))

eco-bench-fault-%: $(ECO_BENCH_JSON)
	rm -rf $(ECO_BENCH_FAULT)/$* && mkdir -p $(ECO_BENCH_FAULT)/$*
	cp -r $(BUILD)/eco/src/rtl $(ECO_BENCH_FAULT)/$*/rtl
	sed -i "$(ECO_FAULT_EDIT_$*)" $(ECO_BENCH_FAULT)/$*/rtl/$(ECO_FAULT_FILE_$*)
	! cmp -s $(BUILD)/eco/src/rtl/$(ECO_FAULT_FILE_$*) $(ECO_BENCH_FAULT)/$*/rtl/$(ECO_FAULT_FILE_$*)
	sed 's|$(BUILD)/eco/src/rtl/|$(ECO_BENCH_FAULT)/$*/rtl/|' $(ECO_BENCH_JSON) > $(ECO_BENCH_FAULT)/$*/design.json
	$(call eco-verilate,$(ECO_BENCH_FAULT)/$*/design.json,$(ECO_BENCH_FAULT)/$*/obj)
	@status=0; ( $(call eco-run,$(ECO_BENCH_FAULT)/$*/obj/V$(ECO_BENCH_TOP),leakage,$(ECO_BENCH_FAULT)/$*/leakage.log) ) || status=1; \
	if [ $$status -eq 0 ]; then echo "eco-bench: the leakage run passed with the $* fault"; exit 1; fi; \
	echo "eco-bench: the leakage run failed with the $* fault, as it must"
