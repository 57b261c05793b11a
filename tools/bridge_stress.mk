# BRIDGE RESET STRESS
BRIDGE_STRESS_DIR       := $(BUILD)/bridge_stress
BRIDGE_STRESS_SEEDS     ?= 1 2 3 4
BRIDGE_STRESS_TRANSFERS ?= 20000
BRIDGE_STRESS_PERIODS   := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') $(FAST_PERIOD)
BRIDGE_STRESS_CELLS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BRIDGE_STRESS_LIBS      := $(BRIDGE_STRESS_CELLS)/sg13g2_udp.v $(BRIDGE_STRESS_CELLS)/sg13g2_stdcell.v
BRIDGE_STRESS_RTL       := rtl/dpd_sync.sv rtl/dpd_reset_sync.sv rtl/dpd_clock_gate.sv
BRIDGE_STRESS_BENCH     := tests/bridge/dpd_regs_stub.sv tests/bridge/dpd_apb_bridge_stress_tb.sv
BRIDGE_STRESS_FAULT     := tests/faults/bridge_early_release.patch
BRIDGE_STRESS_CAUGHT    := performed and refused
BRIDGE_STRESS_POPPY     := timeout 120 poppy sim --timescale 1ns/1ps --threads 1 --top dpd_apb_bridge_stress_tb

.PHONY: bridge-stress bridge-stress-fault

# ONE SET OF RUNS
# Arguments: the folder and the bridge source. Each run leaves its log and
# its exit code, so that the judgement sees a crash or a time-out as such.
define bridge-stress-runs
rm -rf $(1)/runs && mkdir -p $(1)/runs; \
start=$$(date +%s%N); \
for period in $(BRIDGE_STRESS_PERIODS); do \
  for seed in $(BRIDGE_STRESS_SEEDS); do \
    run=$(1)/runs/clk$${period}_seed$$seed; \
    $(BRIDGE_STRESS_POPPY) --seed $$seed $(BRIDGE_STRESS_LIBS) $(BRIDGE_STRESS_RTL) $(2) $(BRIDGE_STRESS_BENCH) \
      +seed=$$seed +clk_period_ns=$$period +transfers=$(BRIDGE_STRESS_TRANSFERS) > $$run.log 2>&1; \
    echo $$? > $$run.exit; \
  done; \
done; \
echo $$(( ($$(date +%s%N) - start) / 1000000 )) > $(1)/runs/milliseconds
endef

# JUDGEMENT
# Arguments: pass or fault, the folder of the runs and, for a fault, the
# failure that must be seen. A fault counts as caught when some run ends
# with FAIL on that failure and no run ends without a verdict or fails for
# another reason. Lines that begin with "- " are the simulator's closing
# report and are skipped.
define BRIDGE_STRESS_JUDGE
import re, sys
from pathlib import Path
mode, folder = sys.argv[1], Path(sys.argv[2])
caught = sys.argv[3] if len(sys.argv) > 3 else ""
target = "bridge-stress" if mode == "pass" else "bridge-stress-fault"
logs = sorted(folder.glob("*.log"))
seconds = int((folder / "milliseconds").read_text()) / 1000 if (folder / "milliseconds").exists() else 0
if not logs:
    print(f"{target}: no runs in {folder}")
    sys.exit(1)

def verdict(log):
    exit_file = log.with_suffix(".exit")
    code = int(exit_file.read_text()) if exit_file.exists() else -1
    lines = [line for line in log.read_text(errors="replace").splitlines() if not line.startswith("- ")]
    last = lines[-1] if lines else ""
    summary = next((line for line in lines if line.startswith("SUMMARY ")), "")
    if code == 124:
        return "broken", "timed out", summary, lines
    if code == 0 and last == "PASS" and summary and not any(line.startswith("FAIL") for line in lines):
        return "pass", "PASS", summary, lines
    if code != 0 and last.startswith("FAIL ") and summary:
        return "fail", last, summary, lines
    return "broken", f"exit {code}, last line '{last or 'none'}'", summary, lines

def count(summary, name):
    match = re.search(r"(\d+) " + re.escape(name) + ",", summary + ",")
    return int(match.group(1)) if match else 0

failed = caught_runs = 0
for log in logs:
    kind, text, summary, lines = verdict(log)
    print(f"{target}: {log.stem}: {text}")
    if summary:
        print("  " + summary)
    if kind == "broken":
        for line in [line for line in lines if "error" in line.lower()][:5] or lines[-5:]:
            print("  " + line)
        failed += 1
    elif mode == "pass":
        for line in [line for line in lines if line.startswith("ERROR ")][:5]:
            print("  " + line)
        failed += kind != "pass"
    elif kind == "fail":
        if count(summary, caught) > 0 and count(summary, "stimulus short") == 0:
            caught_runs += 1
            print("  " + next((line for line in lines if line.startswith("ERROR ") and caught in line), ""))
        else:
            print(f"  fails for another reason than {caught}")
            failed += 1

if mode == "pass":
    print(f"bridge-stress: {failed} of {len(logs)} runs failed ({seconds:.1f} s)")
    sys.exit(failed != 0)
if failed or caught_runs == 0:
    print(f"bridge-stress-fault: the fault was not caught cleanly, {caught_runs} of {len(logs)} runs caught it ({seconds:.1f} s)")
    sys.exit(1)
print(f"bridge-stress-fault: caught in {caught_runs} of {len(logs)} runs ({seconds:.1f} s)")
endef
export BRIDGE_STRESS_JUDGE

bridge-stress: rtl/dpd_apb_bridge.sv $(BRIDGE_STRESS_RTL) $(BRIDGE_STRESS_BENCH)
	@$(call bridge-stress-runs,$(BRIDGE_STRESS_DIR)/design,rtl/dpd_apb_bridge.sv)
	@python3 -c "$$BRIDGE_STRESS_JUDGE" pass $(BRIDGE_STRESS_DIR)/design/runs

# The copy is made again at every run, so that a patch that no longer
# applies stops the target instead of leaving an old copy behind.
bridge-stress-fault: rtl/dpd_apb_bridge.sv $(BRIDGE_STRESS_FAULT) $(BRIDGE_STRESS_RTL) $(BRIDGE_STRESS_BENCH)
	@rm -rf $(BRIDGE_STRESS_DIR)/fault && mkdir -p $(BRIDGE_STRESS_DIR)/fault/rtl
	@cp rtl/dpd_apb_bridge.sv $(BRIDGE_STRESS_DIR)/fault/rtl/
	@patch -p1 --batch --fuzz=0 -d $(BRIDGE_STRESS_DIR)/fault < $(BRIDGE_STRESS_FAULT) > $(BRIDGE_STRESS_DIR)/fault/patch.log \
	  || { cat $(BRIDGE_STRESS_DIR)/fault/patch.log; echo "bridge-stress-fault: $(BRIDGE_STRESS_FAULT) does not apply"; exit 1; }
	@! cmp -s rtl/dpd_apb_bridge.sv $(BRIDGE_STRESS_DIR)/fault/rtl/dpd_apb_bridge.sv
	@$(call bridge-stress-runs,$(BRIDGE_STRESS_DIR)/fault,$(BRIDGE_STRESS_DIR)/fault/rtl/dpd_apb_bridge.sv)
	@python3 -c "$$BRIDGE_STRESS_JUDGE" fault $(BRIDGE_STRESS_DIR)/fault/runs "$(BRIDGE_STRESS_CAUGHT)"
