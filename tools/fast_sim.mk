# TESTBENCH ON THE SPEED GRADE
# The file lists and the build come from the ECO copy's definitions, read
# here with the level's design.json. Every run is given the level's period.
FAST_BENCH_DIR  := $(FAST_DIR)/bench
FAST_BENCH_JSON := $(FAST_SRC)/design.json
FAST_BENCH_BIN  := $(FAST_BENCH_DIR)/obj/V$(ECO_BENCH_TOP)

# The testbench reads cases under the ECO copy's case folder, so a case of
# the level is named by its path from there.
FAST_CASE_PREFIX = $(shell python3 -c 'import os; print(os.path.relpath("$(FAST_SRC)/tests/cases", "$(ECO_SRC)/tests/cases"))')/

# Arguments: the binary, the case and the log.
define fast-run
$(1) +case=$(FAST_CASE_PREFIX)$(2) +period_ns=$(FAST_PERIOD) > $(3) 2>&1; \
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

.PHONY: fast-bench fast-bench-one fast-bench-build fast-bench-inputs fast-bench-fault

fast-bench-build: $(FAST_BENCH_BIN)

$(FAST_BENCH_DIR)/inputs.sha256: $(FAST_BENCH_JSON) fast-bench-inputs
	@mkdir -p $(@D)
	@{ poppy --version && sha256sum $(FAST_BENCH_JSON) $(call eco-design-files,$(FAST_BENCH_JSON)) \
	   $(ECO_BENCH_MODELS) $(ECO_BENCH_CELLS)/sg13g2_udp.v $(ECO_BENCH_CELLS)/sg13g2_stdcell.v; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FAST_BENCH_BIN): $(FAST_BENCH_DIR)/inputs.sha256
	rm -rf $(FAST_BENCH_DIR)/obj
	$(call eco-verilate,$(FAST_BENCH_JSON),$(FAST_BENCH_DIR)/obj)

fast-bench-one: $(FAST_BENCH_BIN)
	@test -n "$(CASE)" || { echo "fast-bench-one needs CASE=name"; exit 1; }
	@$(call fast-run,$(FAST_BENCH_BIN),$(notdir $(CASE)),$(FAST_BENCH_DIR)/$(notdir $(CASE)).log)

fast-bench: $(FAST_BENCH_BIN)
	@failed=0; total=0; \
	for name in $(call eco-design-cases,$(FAST_BENCH_JSON)); do \
	  total=$$((total + 1)); \
	  $(MAKE) --no-print-directory fast-bench-one CASE=$$(basename $$name) || failed=$$((failed + 1)); \
	done; \
	echo "fast-bench: $$failed of $$total runs failed at $(FAST_PERIOD) ns"; \
	test $$total -gt 0 && test $$failed -eq 0

# FAULT COPIES
# Each copy of the level's RTL must fail its case: the CTRL[8] flop loaded
# with 0, and the bridge's reset flag set by the clk-domain reset only at
# pclk edges instead of at once. A run that stops before the first judged
# edge proves nothing about the fault, so the failure must be reported at a
# clk or pclk edge.
FAST_BENCH_FAULT     := $(FAST_BENCH_DIR)/fault
FAST_FAULTS          := regs flag
FAST_FAULT_FILE_regs := dpd_regs.sv
FAST_FAULT_EDIT_regs := s/leakage_enable <= reg_wdata\[8\];/leakage_enable <= 1'b0;/
FAST_FAULT_CASE_regs := leakage
FAST_FAULT_FILE_flag := dpd_apb_bridge.sv
FAST_FAULT_EDIT_flag := s/always_ff @(posedge pclk or negedge rst_n) begin/always_ff @(posedge pclk) begin/
FAST_FAULT_CASE_flag := reset_phase

fast-bench-fault: $(addprefix fast-bench-fault-,$(FAST_FAULTS))

fast-bench-fault-%: $(FAST_BENCH_JSON)
	rm -rf $(FAST_BENCH_FAULT)/$* && mkdir -p $(FAST_BENCH_FAULT)/$*
	cp -r $(FAST_SRC)/rtl $(FAST_BENCH_FAULT)/$*/rtl
	sed -i "$(FAST_FAULT_EDIT_$*)" $(FAST_BENCH_FAULT)/$*/rtl/$(FAST_FAULT_FILE_$*)
	! cmp -s $(FAST_SRC)/rtl/$(FAST_FAULT_FILE_$*) $(FAST_BENCH_FAULT)/$*/rtl/$(FAST_FAULT_FILE_$*)
	sed 's|$(FAST_SRC)/rtl/|$(FAST_BENCH_FAULT)/$*/rtl/|' $(FAST_BENCH_JSON) > $(FAST_BENCH_FAULT)/$*/design.json
	$(call eco-verilate,$(FAST_BENCH_FAULT)/$*/design.json,$(FAST_BENCH_FAULT)/$*/obj)
	@log=$(FAST_BENCH_FAULT)/$*/$(FAST_FAULT_CASE_$*).log; status=0; \
	( $(call fast-run,$(FAST_BENCH_FAULT)/$*/obj/V$(ECO_BENCH_TOP),$(FAST_FAULT_CASE_$*),$$log) ) || status=1; \
	if [ $$status -eq 0 ]; then echo "fast-bench: the $(FAST_FAULT_CASE_$*) run passed with the $* fault"; exit 1; fi; \
	if ! grep -q '^ERROR \(clk edge\|pclk edge\|marker observation\|run has not finished\)' $$log; then \
	  echo "fast-bench: the $(FAST_FAULT_CASE_$*) run with the $* fault stopped before judging an edge"; exit 1; \
	fi; \
	echo "fast-bench: the $(FAST_FAULT_CASE_$*) run failed with the $* fault, as it must"

# APB READY EDGES
# The base cases at the released period, the leakage case of the ECO copy
# and the level's cases at its own period.
.PHONY: apb-ready-edges

apb-ready-edges: $(FAST_BENCH_JSON)
	python3 scripts/apb_ready_edges.py tests/cases $(ECO_SRC)/tests/cases/$(ECO_CASES) $(FAST_SRC)/tests/cases

# A copy of a level's case with one PREADY a pclk edge late must be reported
# as differing from the synchronizer arithmetic.
FAST_READY_FAULT := $(FAST_DIR)/ready_fault

.PHONY: apb-ready-edges-fault

apb-ready-edges-fault: $(FAST_BENCH_JSON)
	rm -rf $(FAST_READY_FAULT) && mkdir -p $(FAST_READY_FAULT)
	cp -r $(FAST_SRC)/tests/cases/gaps $(FAST_READY_FAULT)/gaps
	awk -v digits=0123456789abcdef \
	  'BEGIN { done = 0 } \
	   /^\/\// { print; next } \
	   { last = substr($$0, length($$0), 1); place = index(digits, last) - 1 } \
	   done == 1 { $$0 = substr($$0, 1, length($$0) - 1) substr(digits, place + 2, 1); done = 2 } \
	   done == 0 && NR > 400 && place % 2 == 1 && place < 2 { $$0 = substr($$0, 1, length($$0) - 1) substr(digits, place, 1); done = 1 } \
	   { print } END { exit done != 2 }' \
	  $(FAST_SRC)/tests/cases/gaps/pclk_out.hex > $(FAST_READY_FAULT)/gaps/pclk_out.hex
	@test "$$(cmp -l $(FAST_SRC)/tests/cases/gaps/pclk_out.hex $(FAST_READY_FAULT)/gaps/pclk_out.hex | wc -l)" = 2
	@status=0; python3 scripts/apb_ready_edges.py $(FAST_READY_FAULT)/gaps > $(FAST_READY_FAULT)/report.txt || status=$$?; \
	grep 'differs\|arithmetic' $(FAST_READY_FAULT)/report.txt; \
	if [ $$status -ne 1 ]; then echo "apb-ready-edges: the late PREADY was not reported (exit $$status)"; exit 1; fi; \
	echo "apb-ready-edges: the late PREADY was reported, as it must"
