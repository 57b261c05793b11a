# SPEED GRADE WITH SYMMETRIC SATURATION
# A metal-only change on the speed grade. Its sources are the speed grade's
# copy with the level's patches, and its cases are made again by the
# patched model at the speed grade's period.
FAST_ECO_DIR     := $(BUILD)/fast_eco
FAST_ECO_SRC     := $(FAST_ECO_DIR)/src
FAST_ECO_PATCHES := fast_eco/symmetric_clip.patch fast_eco/model.patch fast_eco/tests.patch

# The directed part for the change is added to the saturation case rather
# than made a case of its own, because sign-off takes at most twelve runs.
FAST_ECO_CASES = $(FAST_CASES)

.PHONY: fast-eco-src fast-eco-inputs

fast-eco-src: $(FAST_ECO_SRC)/design.json

# The stamp holds the scripts below rather than this file, so that edits
# elsewhere in it leave the copy and its cases alone.
$(FAST_ECO_DIR)/inputs.sha256: $(FAST_SRC)/design.json fast-eco-inputs
	@mkdir -p $(@D)
	@{ python3 --version && echo 'FAST_PERIOD=$(FAST_PERIOD) FAST_ECO_CASES=$(FAST_ECO_CASES)' && \
	   echo "$$FAST_ECO_DESIGN" | sha256sum && echo "$$FAST_ECO_COMPARE" | sha256sum && \
	   sha256sum $(FAST_DIR)/inputs.sha256 $(FAST_ECO_PATCHES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# DESIGN DESCRIPTION OF THE LEVEL
# Arguments: the speed grade's copy, the level's copy, the ECO copy's case
# folder, the period and the case names.
define FAST_ECO_DESIGN
import json, os, sys
source, folder, cases, period = sys.argv[1] + "/", sys.argv[2] + "/", sys.argv[3], float(sys.argv[4])
design = json.load(open(source + "design.json"))
move = lambda name: folder + name[len(source):] if name.startswith(source) else name
design["files"] = [move(name) for name in design["files"]]
bench = design["bench"]
bench["files"] = [move(name) for name in bench["files"]]
bench["data"] = [move(name) for name in bench["data"]]
# The testbench reads its cases under the ECO copy's case folder, so the
# level names its own cases by their path from there.
prefix = os.path.relpath(folder + "tests/cases", cases)
bench["plusargs"] = ["+case=" + prefix + "/" + name for name in sys.argv[5:]]
design["model"] = move(design["model"])
for clock in design["clocks"]:
    if clock["port"] == "clk":
        clock["period_ns"] = clock["target_ns"] = period
design["flow"] = {"config": "flow/settings_fast.mk", "sdc": ["constraints/dhulera_dpd_fast_func.sdc"]}
with open(folder + "design.json", "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
endef
export FAST_ECO_DESIGN

# CASES AGAINST THE SPEED GRADE
# Arguments: the speed grade's case folder, the level's and the case names.
# A case whose outputs never reach -8192 in the speed grade must come out
# equal, but for bit 4 of data read from CONFIG. In one that does, the first
# difference must be such an output turned into -8191, and the rest may
# follow from it: a closed loop observes the changed output, and OUT_CLIPS
# counts it.
define FAST_ECO_COMPARE
import sys
from pathlib import Path
old_root, new_root, names = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3:]
LOWEST, SYMMETRIC = 0x2000, 0x2001
FIELDS = (("out0_i", 1), ("out0_q", 15), ("out1_i", 30), ("out1_q", 44))
FIELD_MASK = sum(0x3FFF << shift for _, shift in FIELDS)
CONFIG = 0x004

def words(folder, name):
    return [int(line, 16) for line in (folder / name).read_text().splitlines() if line and not line.startswith("//")]

def first(old, new, equal=lambda index, a, b: a == b):
    for index, (a, b) in enumerate(zip(old, new)):
        if not equal(index, a, b):
            return index
    return None if len(old) == len(new) else min(len(old), len(new))

status = 0
for name in names:
    old, new = old_root / name, new_root / name
    trace = {file: (words(old, file), words(new, file)) for file in ("clk_in.hex", "clk_out.hex", "pclk_in.hex", "pclk_out.hex")}
    half = round(500 * float(next(line.split()[1] for line in (old / "case.txt").read_text().splitlines() if line.startswith("period_ns"))))

    # CONFIG reads
    # PRDATA holds the data of the last read that ended with PREADY until
    # the next one or presetn, so bit 4 may differ over that stretch.
    source, reading = None, []
    for word, out in zip(*(trace[file][0] for file in ("pclk_in.hex", "pclk_out.hex"))):
        if not word & 1:
            source = None
        elif word & 0xF == 0x7 and out & 1:
            source = (word >> 4) & 0xFFC
        reading.append(source)
    same_apb = lambda index, a, b: a == b or (reading[index] == CONFIG and a ^ b == 1 << 6)

    lowest = [index for index, word in enumerate(trace["clk_out.hex"][0])
              if any((word >> shift) & 0x3FFF == LOWEST for _, shift in FIELDS)]
    clk_in = first(*trace["clk_in.hex"])
    clk_out = first(*trace["clk_out.hex"])
    pclk_in = first(*trace["pclk_in.hex"])
    pclk_out = first(*trace["pclk_out.hex"], equal=same_apb)
    config_bit = trace["pclk_out.hex"][0] != trace["pclk_out.hex"][1]
    if None == clk_in == clk_out == pclk_in == pclk_out:
        print(f"fast-eco-cases: {name} equals the speed grade's" + " but for CONFIG[4]" * config_bit)
        continue
    if not lowest:
        print(f"fast-eco-cases: {name} never reaches -8192 and still differs "
              f"(first at clk edge {clk_out if clk_out is not None else clk_in}, pclk edge {pclk_out if pclk_out is not None else pclk_in})")
        status = 1
        continue
    old_word, new_word = (trace["clk_out.hex"][side][clk_out] if clk_out is not None else None for side in (0, 1))
    changed = [] if old_word is None or new_word is None else \
        [(field, (old_word >> shift) & 0x3FFF, (new_word >> shift) & 0x3FFF) for field, shift in FIELDS
         if (old_word >> shift) & 0x3FFF != (new_word >> shift) & 0x3FFF]
    time = half * (2 * clk_out + 1) if clk_out is not None else None
    later = lambda edge, at: edge is None or (time is not None and at(edge) > time)
    if (changed and all((old, new) == (LOWEST, SYMMETRIC) for _, old, new in changed)
            and (old_word ^ new_word) & ~FIELD_MASK == 0
            and clk_out == lowest[0]
            and later(clk_in, lambda edge: half * (2 * edge + 1))
            and later(pclk_in, lambda edge: 10000 * (2 * edge + 1))
            and later(pclk_out, lambda edge: 10000 * (2 * edge + 1))):
        print(f"fast-eco-cases: {name} differs from clk edge {clk_out}, where {', '.join(field for field, *_ in changed)} "
              f"turns from -8192 into -8191 ({len(lowest)} of its {len(trace['clk_out.hex'][0])} output words reach -8192)")
    else:
        print(f"fast-eco-cases: {name} differs first at clk edge {clk_out}, clk input {clk_in}, pclk edge {pclk_out}, "
              f"but not by an output of -8192 turned into -8191 (first -8192 at clk edge {lowest[0]})")
        status = 1
sys.exit(status)
endef
export FAST_ECO_COMPARE

# The design.json is written last, so a failed step leaves no target.
$(FAST_ECO_SRC)/design.json: $(FAST_ECO_DIR)/inputs.sha256
	rm -rf $(FAST_ECO_SRC) && mkdir -p $(FAST_ECO_SRC)
	cp -r $(FAST_SRC)/rtl $(FAST_SRC)/tb $(FAST_SRC)/model $(FAST_ECO_SRC)/
	@for file in $(FAST_ECO_PATCHES); do \
	  echo "applying $$file"; \
	  patch -p1 --batch --forward -d $(FAST_ECO_SRC) < $$file || exit 1; \
	done
	$(ECO_PYTHON) $(FAST_ECO_SRC)/model/test_model.py > $(FAST_ECO_DIR)/model_test.log 2>&1 \
	  || { cat $(FAST_ECO_DIR)/model_test.log; exit 1; }
	@tail -n 1 $(FAST_ECO_DIR)/model_test.log
	$(ECO_PYTHON) $(FAST_ECO_SRC)/model/gen_cases.py --period-ns $(FAST_PERIOD) --out $(FAST_ECO_SRC)/tests/cases \
	  $(FAST_ECO_CASES) > $(FAST_ECO_DIR)/cases.log 2>&1 || { cat $(FAST_ECO_DIR)/cases.log; exit 1; }
	@cat $(FAST_ECO_DIR)/cases.log
	@test "$$(grep -l '^period_ns $(FAST_PERIOD)$$' $(FAST_ECO_SRC)/tests/cases/*/case.txt | wc -l)" = $(words $(FAST_ECO_CASES)) \
	  || { echo "fast-eco-src: not every case carries period_ns $(FAST_PERIOD)"; exit 1; }
	python3 -c "$$FAST_ECO_COMPARE" $(FAST_SRC)/tests/cases $(FAST_ECO_SRC)/tests/cases $(FAST_ECO_CASES)
	python3 -c "$$FAST_ECO_DESIGN" $(FAST_SRC) $(FAST_ECO_SRC) $(ECO_SRC)/tests/cases $(FAST_PERIOD) $(FAST_ECO_CASES)

# A copy of the level's gaps case with out0_valid dropped from one output
# word must be rejected.
FAST_ECO_COMPARE_FAULT := $(FAST_ECO_DIR)/compare_fault

.PHONY: fast-eco-compare-fault

fast-eco-compare-fault: $(FAST_ECO_SRC)/design.json
	rm -rf $(FAST_ECO_COMPARE_FAULT) && mkdir -p $(FAST_ECO_COMPARE_FAULT)
	cp -r $(FAST_ECO_SRC)/tests/cases/gaps $(FAST_ECO_COMPARE_FAULT)/gaps
	awk '!done && !/^\/\// && NR > 2000 && substr($$0, length($$0), 1) ~ /[13579bdf]/ { \
	       $$0 = substr($$0, 1, length($$0) - 1) sprintf("%x", index("0123456789abcdef", substr($$0, length($$0), 1)) - 2); done = 1 } \
	     { print } END { exit !done }' \
	  $(FAST_ECO_SRC)/tests/cases/gaps/clk_out.hex > $(FAST_ECO_COMPARE_FAULT)/gaps/clk_out.hex
	@test "$$(cmp -l $(FAST_ECO_SRC)/tests/cases/gaps/clk_out.hex $(FAST_ECO_COMPARE_FAULT)/gaps/clk_out.hex | wc -l)" = 1
	@status=0; python3 -c "$$FAST_ECO_COMPARE" $(FAST_SRC)/tests/cases $(FAST_ECO_COMPARE_FAULT) gaps \
	  > $(FAST_ECO_COMPARE_FAULT)/report.txt 2>&1 || status=$$?; \
	cat $(FAST_ECO_COMPARE_FAULT)/report.txt; \
	if [ $$status -ne 1 ]; then echo "fast-eco-compare-fault: the changed output was not reported (exit $$status)"; exit 1; fi; \
	echo "fast-eco-compare-fault: the changed output was reported, as it must"
