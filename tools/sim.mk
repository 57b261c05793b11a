# TESTBENCH IN THE SIMULATOR

BENCH_DIR     := $(BUILD)/bench
BENCH_TOP     := dhulera_dpd_tb
BENCH_BIN     := $(BENCH_DIR)/obj/V$(BENCH_TOP)
BENCH_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_MODELS  := $(wildcard tb/models/*.sv)
BENCH_CELLS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_CASES   := $(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_PERIOD  := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: bench bench-one bench-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS) design.json
	@mkdir -p $(BENCH_DIR)
	poppy verilate --binary --timing -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps -j 4 \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj \
	  $(BENCH_CELLS)/sg13g2_udp.v $(BENCH_CELLS)/sg13g2_stdcell.v \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

# A run passes only on exit 0 with BENCH PASS as its last line. Lines that
# begin with "- " are the simulator's closing report and are skipped.
bench-one: $(BENCH_BIN)
	@test -n "$(CASE)" || { echo "bench-one needs CASE=name"; exit 1; }
	@start=$$(date +%s%N); \
	$(BENCH_BIN) +case=$(CASE) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$(CASE).log 2>&1; \
	code=$$?; \
	seconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	last=$$(grep -v '^- ' $(BENCH_DIR)/$(CASE).log | tail -n 1); \
	grep '^FIGURE ' $(BENCH_DIR)/$(CASE).log || true; \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(BENCH_DIR)/$(CASE).log; then \
	  echo "PASS $(CASE) ($$seconds ms)"; \
	else \
	  grep '^ERROR\|%Error' $(BENCH_DIR)/$(CASE).log | head -n 10; \
	  echo "FAIL $(CASE) ($$seconds ms, exit $$code, see $(BENCH_DIR)/$(CASE).log)"; \
	  exit 1; \
	fi

bench: $(BENCH_BIN)
	@failed=0; \
	for name in $(BENCH_CASES); do \
	  $(MAKE) --no-print-directory bench-one CASE=$$name || failed=$$((failed + 1)); \
	done; \
	echo "bench: $$failed of $(words $(BENCH_CASES)) runs failed"; \
	test $$failed -eq 0
