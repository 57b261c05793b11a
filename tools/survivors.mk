# RESET SURVIVORS
# Each mutant below loses one asynchronous reset and loads its D input at
# every clk edge, also during reset. On a case that holds rst_n low at a
# single clk edge at power-up, its output trace in the four-state simulator
# must equal the design's. The control mutant's trace must differ.
SURVIVORS_DIR     := $(BUILD)/survivors
SURVIVORS_MUTANTS := band1_pipe3_valid band1_err_clip band0_pipe6_valid band0_lo_valid
SURVIVORS_CONTROL := band0_err_clips_count
SURVIVORS_CASE    := reset_start
SURVIVORS_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SURVIVORS_PERIOD  := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
SURVIVORS_PYTHON  := PYTHONDONTWRITEBYTECODE=1 timeout 600 python3
SURVIVORS_POPPY   := timeout 600 poppy sim --timescale 1ns/1ps --threads 1 --seed 1 --top dhulera_dpd_tb

.PHONY: survivors survivors-fault survivors-force

# ONE RUN
# Arguments: the run's folder, the sources, the testbench, the case and the
# period. The run always ends with a status file, so that the judgement below
# sees a crash or a time-out as such.
define survivors-sim
start=$$(date +%s%N); \
$(SURVIVORS_POPPY) $(XCHECK_LIBS) $(2) $(3) +case=$(4) +period_ns=$(5) +trace > $(1)/run.log 2>&1; \
code=$$?; \
sed -n 's/^TRACE //p' $(1)/run.log > $(1)/trace.txt; \
echo "exit $$code ms $$(( ($$(date +%s%N) - start) / 1000000 ))" > $(1)/status
endef

# Arguments: the run's folder, the sources to copy and the mutant.
define survivors-copy
cp -r $(2) $(1)/rtl
patch -p1 --batch --fuzz=0 -d $(1) < tests/mutants/$(3).patch > $(1)/patch.log \
  || { cat $(1)/patch.log; echo "survivors: tests/mutants/$(3).patch does not apply to $(2)"; exit 1; }
endef

survivors-force: ;

# BASE LEVEL
$(SURVIVORS_DIR)/base/%/status: survivors-force
	rm -rf $(@D) && mkdir -p $(@D)
	$(if $(filter design,$*),,$(call survivors-copy,$(@D),rtl,$*))
	@$(call survivors-sim,$(@D),$(if $(filter design,$*),$(SURVIVORS_RTL),$(patsubst rtl/%,$(@D)/rtl/%,$(SURVIVORS_RTL))),tb/dhulera_dpd_tb.sv,$(SURVIVORS_CASE),$(SURVIVORS_PERIOD))

# METAL-ONLY LEVEL OF THE SPEED GRADE
# The level's copy is only read here. Making it again would remake the ECO
# and speed grade copies with it, so a missing or older copy stops the run
# instead.
SURVIVORS_FAST       := $(SURVIVORS_DIR)/fast_eco
SURVIVORS_FAST_CASES := $(SURVIVORS_FAST)/cases
SURVIVORS_FAST_BENCH := $(FAST_ECO_SRC)/tb/dhulera_dpd_tb.sv

$(SURVIVORS_FAST_CASES)/$(SURVIVORS_CASE)/case.txt: survivors-force
	@test -f $(FAST_ECO_SRC)/design.json || { echo "survivors: no $(FAST_ECO_SRC), run make fast-eco-src"; exit 1; }
	@test -d $(ECO_SRC)/tests/cases || { echo "survivors: no $(ECO_SRC)/tests/cases, run make eco-src"; exit 1; }
	@grep -q '"trace"' $(SURVIVORS_FAST_BENCH) \
	  || { echo "survivors: $(SURVIVORS_FAST_BENCH) has no trace output yet, run make fast-eco-src"; exit 1; }
	rm -rf $(SURVIVORS_FAST_CASES) && mkdir -p $(SURVIVORS_FAST_CASES)
	$(SURVIVORS_PYTHON) $(FAST_ECO_SRC)/model/gen_cases.py --period-ns $(FAST_PERIOD) --out $(SURVIVORS_FAST_CASES) \
	  $(SURVIVORS_CASE) > $(SURVIVORS_FAST)/cases.log 2>&1 || { cat $(SURVIVORS_FAST)/cases.log; exit 1; }
	@cat $(SURVIVORS_FAST)/cases.log
	@grep -qx 'period_ns $(FAST_PERIOD)' $@ || { echo "survivors: $@ does not carry period_ns $(FAST_PERIOD)"; exit 1; }

# The testbench reads cases under the ECO copy's case folder, so the case is
# named by its path from there.
SURVIVORS_FAST_PREFIX = $(shell python3 -c 'import os; print(os.path.relpath("$(SURVIVORS_FAST_CASES)", "$(ECO_SRC)/tests/cases"))')/

$(SURVIVORS_FAST)/%/status: survivors-force $(SURVIVORS_FAST_CASES)/$(SURVIVORS_CASE)/case.txt
	rm -rf $(@D) && mkdir -p $(@D)
	$(if $(filter design,$*),,$(call survivors-copy,$(@D),$(FAST_ECO_SRC)/rtl,$*))
	python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FAST_ECO_SRC)/design.json \
	  $(if $(filter design,$*),,| sed 's|$(FAST_ECO_SRC)/rtl/|$(@D)/rtl/|g') > $(@D)/files
	@test -s $(@D)/files $(if $(filter design,$*),,&& ! grep -q '$(FAST_ECO_SRC)/' $(@D)/files) \
	  || { echo "survivors: the level's file list is empty or names sources outside rtl"; exit 1; }
	@$(call survivors-sim,$(@D),$$(cat $(@D)/files),$(SURVIVORS_FAST_BENCH),$(SURVIVORS_FAST_PREFIX)$(SURVIVORS_CASE),$(FAST_PERIOD))

# JUDGEMENT
# Arguments: survive or control, the folder, the level folders with their
# periods (base=7.2727) and the mutants. Clk and pclk lines are compared as
# two streams, because the order of the two at a shared edge time is left to
# the simulator.
define SURVIVORS_JUDGE
import re, sys
from pathlib import Path
mode, root = sys.argv[1], Path(sys.argv[2])
levels = [argument.split("=") for argument in sys.argv[3:] if "=" in argument]
mutants = [argument for argument in sys.argv[3:] if "=" not in argument]
LINES = {"clk": re.compile(r"clk (\d+) [01xz] [0-9a-fxz]{4} [0-9a-fxz]{4} [01xz] [0-9a-fxz]{4} [0-9a-fxz]{4}", re.I),
         "pclk": re.compile(r"pclk (\d+) [01xz] [01xz] [0-9a-fxz]{8}", re.I)}

class Broken(Exception):
    pass

def run(folder):
    status = (folder / "status").read_text().split() if (folder / "status").exists() else []
    if len(status) != 4 or status[0] != "exit" or status[2] != "ms" or not (folder / "run.log").exists():
        raise Broken(f"{folder} has no status or log, so the run did not end")
    code, seconds = int(status[1]), int(status[3]) / 1000
    log = [line for line in (folder / "run.log").read_text().splitlines() if not line.startswith("- ")]
    last = log[-1] if log else ""
    print(f"survivors: run {folder.relative_to(root)}: {last or 'no output'}, exit {code}, {seconds:.1f} s")
    for line in [line for line in log if line.startswith("ERROR") or "%Error" in line][:4]:
        print("  " + line)
    if code == 124:
        raise Broken(f"{folder} timed out")
    if code != 0 or last not in ("BENCH PASS", "BENCH FAIL"):
        raise Broken(f"{folder} ended with exit {code} and '{last}', not with a verdict")
    return last, seconds

def trace(folder):
    path = folder / "trace.txt"
    if not path.exists() or path.stat().st_size == 0:
        raise Broken(f"{path} is missing or empty")
    streams = {"clk": [], "pclk": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        kind = line.split(" ", 1)[0]
        match = LINES[kind].fullmatch(line) if kind in LINES else None
        if not match:
            raise Broken(f"{path} line {number} is not a trace line: {line!r}")
        edges = streams[kind]
        if edges and int(match[1]) != edges[-1][0] + 1:
            raise Broken(f"{path} line {number} skips from {kind} edge {edges[-1][0]} to {match[1]}")
        edges.append((int(match[1]), line))
    if not streams["clk"] or not streams["pclk"]:
        raise Broken(f"{path} lacks clk or pclk lines")
    return streams

def compare(design, mutant):
    for kind in ("clk", "pclk"):
        old, new = design[kind], mutant[kind]
        for index in range(max(len(old), len(new))):
            if index >= len(old) or index >= len(new) or old[index] != new[index]:
                edge = (old[index] if index < len(old) else new[index])[0]
                show = lambda side: side[index][1] if index < len(side) else "no line"
                return f"differs at {kind} edge {edge} (design '{show(old)}', mutant '{show(new)}')"
    return None

failed = 0
for level, period in levels:
    folder = root / level
    try:
        verdict, design_time = run(folder / "design")
        design = trace(folder / "design")
        if verdict != "BENCH PASS":
            raise Broken("the design fails its case")
    except Broken as error:
        print(f"survivors: design at {period} ns cannot be judged, {error}")
        failed += len(mutants)
        continue
    span = (f"{len(design['clk'])} clk edges from {design['clk'][0][0]}, "
            f"{len(design['pclk'])} pclk edges from {design['pclk'][0][0]}")
    for name in mutants:
        try:
            verdict, mutant_time = run(folder / name)
            difference = compare(design, trace(folder / name))
        except Broken as error:
            print(f"RESULT {name} at {period} ns: cannot be judged, {error}")
            failed += 1
            continue
        times = f"design {design_time:.1f} s, mutant {mutant_time:.1f} s, mutant {verdict}"
        if difference is None:
            print(f"RESULT {name} at {period} ns: equal over {span} ({times})")
            failed += mode != "survive" or verdict != "BENCH PASS"
        else:
            print(f"RESULT {name} at {period} ns: {difference} ({times})")
            failed += mode == "survive"
print(f"survivors: {failed} of {len(levels) * len(mutants)} {'mutants' if mode == 'survive' else 'control runs'} failed")
sys.exit(failed != 0)
endef
export SURVIVORS_JUDGE

SURVIVORS_LEVELS = base=$(SURVIVORS_PERIOD) fast_eco=$(FAST_PERIOD)
survivors-status = $(foreach level,base fast_eco,$(foreach name,design $(1),$(SURVIVORS_DIR)/$(level)/$(name)/status))

survivors: $(call survivors-status,$(SURVIVORS_MUTANTS))
	@python3 -c "$$SURVIVORS_JUDGE" survive $(SURVIVORS_DIR) $(SURVIVORS_LEVELS) $(SURVIVORS_MUTANTS)

survivors-fault: $(call survivors-status,$(SURVIVORS_CONTROL))
	@python3 -c "$$SURVIVORS_JUDGE" control $(SURVIVORS_DIR) $(SURVIVORS_LEVELS) $(SURVIVORS_CONTROL)
