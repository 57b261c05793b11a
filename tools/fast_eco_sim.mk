# TESTBENCH ON THE SPEED GRADE WITH SYMMETRIC SATURATION
# The file lists and the build come from the ECO copy's definitions, read
# here with the level's design.json. Every run is given the level's period.
FAST_ECO_BENCH_DIR  := $(FAST_ECO_DIR)/bench
FAST_ECO_BENCH_JSON := $(FAST_ECO_SRC)/design.json
FAST_ECO_BENCH_BIN  := $(FAST_ECO_BENCH_DIR)/obj/V$(ECO_BENCH_TOP)

FAST_ECO_CASE_PREFIX = $(shell python3 -c 'import os; print(os.path.relpath("$(FAST_ECO_SRC)/tests/cases", "$(ECO_SRC)/tests/cases"))')/

# Arguments: the binary, the case and the log.
define fast-eco-run
$(1) +case=$(FAST_ECO_CASE_PREFIX)$(2) +period_ns=$(FAST_PERIOD) > $(3) 2>&1; \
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

.PHONY: fast-eco-bench fast-eco-bench-one fast-eco-bench-build fast-eco-bench-inputs fast-eco-bench-fault

fast-eco-bench-build: $(FAST_ECO_BENCH_BIN)

$(FAST_ECO_BENCH_DIR)/inputs.sha256: $(FAST_ECO_BENCH_JSON) fast-eco-bench-inputs
	@mkdir -p $(@D)
	@{ poppy --version && sha256sum $(FAST_ECO_BENCH_JSON) $(call eco-design-files,$(FAST_ECO_BENCH_JSON)) \
	   $(ECO_BENCH_MODELS) $(ECO_BENCH_CELLS)/sg13g2_udp.v $(ECO_BENCH_CELLS)/sg13g2_stdcell.v; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FAST_ECO_BENCH_BIN): $(FAST_ECO_BENCH_DIR)/inputs.sha256
	rm -rf $(FAST_ECO_BENCH_DIR)/obj
	$(call eco-verilate,$(FAST_ECO_BENCH_JSON),$(FAST_ECO_BENCH_DIR)/obj)

fast-eco-bench-one: $(FAST_ECO_BENCH_BIN)
	@test -n "$(CASE)" || { echo "fast-eco-bench-one needs CASE=name"; exit 1; }
	@$(call fast-eco-run,$(FAST_ECO_BENCH_BIN),$(notdir $(CASE)),$(FAST_ECO_BENCH_DIR)/$(notdir $(CASE)).log)

fast-eco-bench: $(FAST_ECO_BENCH_BIN)
	@failed=0; total=0; \
	for name in $(call eco-design-cases,$(FAST_ECO_BENCH_JSON)); do \
	  total=$$((total + 1)); \
	  $(MAKE) --no-print-directory fast-eco-bench-one CASE=$$(basename $$name) || failed=$$((failed + 1)); \
	done; \
	echo "fast-eco-bench: $$failed of $$total runs failed at $(FAST_PERIOD) ns"; \
	test $$total -gt 0 && test $$failed -eq 0

# FAULT COPIES
# Each copy of the level's RTL must fail the saturation case, which holds
# the directed part: the count event without its y_valid term, and the
# output without the symmetric bit. A run that stops before the first
# judged edge proves nothing about the fault, so the failure must be
# reported at a clk or pclk edge.
FAST_ECO_BENCH_FAULT      := $(FAST_ECO_BENCH_DIR)/fault
FAST_ECO_FAULTS           := count output
FAST_ECO_FAULT_FILE_count := dpd_actuator.sv
FAST_ECO_FAULT_EDIT_count := s/out_clip || (y_valid && (lowest_i || lowest_q));/out_clip || lowest_i || lowest_q;/
FAST_ECO_FAULT_CASE_count := saturation
FAST_ECO_FAULT_FILE_output := dpd_actuator.sv
FAST_ECO_FAULT_EDIT_output := s/{y_i\[13:1\], y_i\[0\] || lowest_i}/y_i/; s/{y_q\[13:1\], y_q\[0\] || lowest_q}/y_q/
FAST_ECO_FAULT_CASE_output := saturation

fast-eco-bench-fault: $(addprefix fast-eco-bench-fault-,$(FAST_ECO_FAULTS))

fast-eco-bench-fault-%: $(FAST_ECO_BENCH_JSON)
	rm -rf $(FAST_ECO_BENCH_FAULT)/$* && mkdir -p $(FAST_ECO_BENCH_FAULT)/$*
	cp -r $(FAST_ECO_SRC)/rtl $(FAST_ECO_BENCH_FAULT)/$*/rtl
	sed -i "$(FAST_ECO_FAULT_EDIT_$*)" $(FAST_ECO_BENCH_FAULT)/$*/rtl/$(FAST_ECO_FAULT_FILE_$*)
	! cmp -s $(FAST_ECO_SRC)/rtl/$(FAST_ECO_FAULT_FILE_$*) $(FAST_ECO_BENCH_FAULT)/$*/rtl/$(FAST_ECO_FAULT_FILE_$*)
	sed 's|$(FAST_ECO_SRC)/rtl/|$(FAST_ECO_BENCH_FAULT)/$*/rtl/|' $(FAST_ECO_BENCH_JSON) > $(FAST_ECO_BENCH_FAULT)/$*/design.json
	$(call eco-verilate,$(FAST_ECO_BENCH_FAULT)/$*/design.json,$(FAST_ECO_BENCH_FAULT)/$*/obj)
	@log=$(FAST_ECO_BENCH_FAULT)/$*/$(FAST_ECO_FAULT_CASE_$*).log; status=0; \
	( $(call fast-eco-run,$(FAST_ECO_BENCH_FAULT)/$*/obj/V$(ECO_BENCH_TOP),$(FAST_ECO_FAULT_CASE_$*),$$log) ) || status=1; \
	if [ $$status -eq 0 ]; then echo "fast-eco-bench: the $(FAST_ECO_FAULT_CASE_$*) run passed with the $* fault"; exit 1; fi; \
	if ! grep -q '^ERROR \(clk edge\|pclk edge\|marker observation\|run has not finished\)' $$log; then \
	  echo "fast-eco-bench: the $(FAST_ECO_FAULT_CASE_$*) run with the $* fault stopped before judging an edge"; exit 1; \
	fi; \
	echo "fast-eco-bench: the $(FAST_ECO_FAULT_CASE_$*) run failed with the $* fault, as it must"
