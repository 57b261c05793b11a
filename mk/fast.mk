# SPEED GRADE
# The second revision's function at 6.25 ns, built from its RTL in a level
# of its own. The sources are the ECO copy with the level's patches, and its
# cases are made again by the model at the level's period.
FAST_DIR      := $(BUILD)/fast
FAST_SRC      := $(FAST_DIR)/src
FAST_PERIOD   := 6.25
FAST_PATCHES  := $(sort $(wildcard fast/*.patch))
FAST_SDC      := constraints/$(TOP)_fast_func.sdc
FAST_SETTINGS := flow/settings_fast.mk
FAST_NETLIST  := $(FAST_DIR)/synth/$(TOP).v
FAST_CASES     = $(ECO_BASE_CASES) $(ECO_CASES)

.PHONY: fast-src fast-inputs

fast-src: $(FAST_SRC)/design.json

# The stamp holds the design description's script rather than this file,
# so that edits elsewhere in it leave the copy and its cases alone.
$(FAST_DIR)/inputs.sha256: $(ECO_SRC)/design.json fast-inputs
	@mkdir -p $(@D)
	@{ python3 --version && echo 'FAST_PERIOD=$(FAST_PERIOD) FAST_CASES=$(FAST_CASES)' && \
	   echo "$$FAST_DESIGN" | sha256sum && sha256sum $(ECO_DIR)/inputs.sha256 $(FAST_PATCHES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# DESIGN DESCRIPTION OF THE LEVEL
define FAST_DESIGN
import json, os, sys
source, folder, period = sys.argv[1] + "/", sys.argv[2] + "/", float(sys.argv[3])
design = json.load(open(source + "design.json"))
move = lambda name: folder + name[len(source):] if name.startswith(source) else name
design["files"] = [move(name) for name in design["files"]]
bench = design["bench"]
bench["files"] = [move(name) for name in bench["files"]]
bench["data"] = [move(name) for name in bench["data"]]
# The testbench reads its cases under the ECO copy's case folder, so the
# level names its own cases by their path from there.
cases = os.path.relpath(folder + "tests/cases", source + "tests/cases")
bench["plusargs"] = [argument.replace("+case=", "+case=" + cases + "/", 1) for argument in bench["plusargs"]]
design["model"] = move(design["model"])
for clock in design["clocks"]:
    if clock["port"] == "clk":
        clock["period_ns"] = clock["target_ns"] = period
design["flow"] = {"config": "flow/settings_fast.mk", "sdc": ["constraints/dhulera_dpd_fast_func.sdc"]}
with open(folder + "design.json", "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
endef
export FAST_DESIGN

# The design.json is written last, so a failed step leaves no target.
$(FAST_SRC)/design.json: $(FAST_DIR)/inputs.sha256
	rm -rf $(FAST_SRC) && mkdir -p $(FAST_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(FAST_SRC)/
	@for file in $(FAST_PATCHES); do \
	  echo "applying $$file"; \
	  patch -p1 --batch --forward -d $(FAST_SRC) < $$file || exit 1; \
	done
	$(ECO_PYTHON) $(FAST_SRC)/model/gen_cases.py --period-ns $(FAST_PERIOD) --out $(FAST_SRC)/tests/cases \
	  $(FAST_CASES) > $(FAST_DIR)/cases.log 2>&1 || { cat $(FAST_DIR)/cases.log; exit 1; }
	@cat $(FAST_DIR)/cases.log
	@test "$$(grep -l '^period_ns $(FAST_PERIOD)$$' $(FAST_SRC)/tests/cases/*/case.txt | wc -l)" = $(words $(FAST_CASES)) \
	  || { echo "fast-src: not every case carries period_ns $(FAST_PERIOD)"; exit 1; }
	python3 -c "$$FAST_DESIGN" $(ECO_SRC) $(FAST_SRC) $(FAST_PERIOD)

# LAYOUT
# The released flow and scripts, run into the level's folder with its
# netlist, constraints and settings.
# The netlist is built before, so that the inner make leaves the ECO copy's
# stamps to the outer one.
FAST_MAKE = $(MAKE) --no-print-directory -o $(FAST_NETLIST) FLOW_OUT=$(FAST_DIR)/flow NETLIST=$(FAST_NETLIST) SDC=$(FAST_SDC) \
            LEVEL_SETTINGS=$(FAST_SETTINGS) REPAIR_TOOL_ARGS='$(FAST_REPAIR_TOOL_ARGS)'

.PHONY: fast-place fast-final fast-check-floorplan fast-early

fast-place: $(FAST_NETLIST)
	@$(FAST_MAKE) place

fast-final: $(FAST_NETLIST)
	@$(FAST_MAKE) gds

fast-check-floorplan: fast-place
	@$(FAST_MAKE) check-floorplan FLOORPLAN_SETTINGS='flow/settings.mk $(FAST_SETTINGS)'

fast-early: fast-place
	signoff run signoff/$(TOP)_fast.toml --early $(FAST_DIR)/flow/place/$(TOP).def --out $(FAST_DIR)/flow/early_place

# Any target of the released flow on the level, as fast-flow-TARGET.
fast-flow-%: $(FAST_NETLIST)
	@$(FAST_MAKE) $*

# OWN CHECKS
# The released checks on the level's netlist, placement and final layout,
# each into the level's folder.
FAST_FLOW        = $(FAST_DIR)/flow
FAST_CHECKS_VARS = CHECKS_BUILD=$(FAST_DIR)/checks CHECKS_NETLIST=$(FAST_NETLIST) \
                   CHECKS_PLACED=$(FAST_FLOW)/place/$(TOP).odb CHECKS_DEF=$(FAST_FLOW)/place/$(TOP).def \
                   CHECKS_CHAINS=$(FAST_FLOW)/scan_chains.tsv CHECKS_SDC=$(FAST_SDC) \
                   XCHECK_BUILD=$(FAST_DIR)/checks/xcheck XCHECK_RTL='$(FAST_RTL)' RECURRENCE_SLACK_MIN=0
FAST_FINAL_VARS  = CHECKS_BUILD=$(FAST_DIR)/checks_final CHECKS_CHAINS=$(FAST_FLOW)/scan_chains.tsv \
                   CHECKS_PLACED=$(FAST_FLOW)/final/$(TOP).odb CHECKS_DEF=$(FAST_FLOW)/final/$(TOP).def
FAST_CLOCKS      = $(FAST_FLOW)/final/clocks

.PHONY: fast-checks fast-checks-placed fast-check-supplies fast-clock-report fast-insertion fast-insertion-fault \
        fast-frozen-grid fast-scan-shift fast-recurrence fast-scripts

fast-checks: $(FAST_NETLIST)
	@$(MAKE) --no-print-directory checks $(FAST_CHECKS_VARS)

fast-checks-placed: fast-place
	@$(MAKE) --no-print-directory checks-placed $(FAST_CHECKS_VARS)

fast-check-supplies: fast-place
	python3 scripts/check_supplies.py --def $(FAST_FLOW)/place/$(TOP).def --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)

fast-clock-report: fast-final
	@$(FAST_MAKE) clock-report

# The chip balances its clock to the released insertion delay, so each
# corner's mean must stay within 0.1 ns of the released base's.
FAST_INSERTION_CHECK = python3 scripts/check_insertion.py --released $(BUILD)/flow/final/clocks \
                       --corners $(CLOCK_CORNERS) --clocks clk pclk --tolerance 0.1

fast-insertion: fast-clock-report
	@test -s $(BUILD)/flow/final/clocks/slow.rpt || $(MAKE) --no-print-directory clock-report
	$(FAST_INSERTION_CHECK) --new $(FAST_CLOCKS)

# A copy of the level's slow report with clk 0.2 ns later must fail.
fast-insertion-fault: fast-clock-report
	@rm -rf $(FAST_DIR)/fault/clocks && mkdir -p $(FAST_DIR)/fault/clocks
	@cp $(FAST_CLOCKS)/*.rpt $(FAST_DIR)/fault/clocks/
	@awk '$$1 == "clk" && $$2 == "registers" {$$7 = sprintf("%.3f", $$7 + 0.2)} {print}' \
	  $(FAST_CLOCKS)/slow.rpt > $(FAST_DIR)/fault/clocks/slow.rpt
	@! cmp -s $(FAST_CLOCKS)/slow.rpt $(FAST_DIR)/fault/clocks/slow.rpt || { echo "fast-insertion-fault: no fault made"; exit 1; }
	@status=0; $(FAST_INSERTION_CHECK) --new $(FAST_DIR)/fault/clocks > $(FAST_DIR)/fault/insertion.log 2>&1 || status=$$?; \
	grep '^FAIL' $(FAST_DIR)/fault/insertion.log || true; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL slow clk: mean insertion' $(FAST_DIR)/fault/insertion.log; then \
	  echo "fast-insertion-fault: the late tree was not reported (exit $$status)"; exit 1; \
	fi; \
	echo "fast-insertion-fault: a tree 0.2 ns late fails the check, as it should"

# The grid and the macros stay those of the released base.
fast-frozen-grid: fast-final
	$(FROZEN_GRID_CHECK) --eco $(FAST_FLOW)/final/$(TOP).def

fast-scan-shift: fast-final
	@$(MAKE) --no-print-directory scan-shift $(FAST_FINAL_VARS)

# The recurrence keeps positive slack on the routed layout.
fast-recurrence: fast-final
	@mkdir -p $(FAST_DIR)/recurrence
	@status=0; \
	$(CHECKS_KIT_ENV) PLACED_DEF=$(FAST_FLOW)/final/$(TOP).def SDC=$(FAST_SDC) REPORT=$(FAST_DIR)/recurrence/final.rpt \
	  RECURRENCE_ENDPOINTS='$(RECURRENCE_ENDPOINTS)' RECURRENCE_REGISTERS=$(RECURRENCE_REGISTERS) RECURRENCE_SLACK_MIN=0 \
	  $(CHECKS_OPENROAD) scripts/recurrence_slack.tcl > $(FAST_DIR)/recurrence/final.log 2>&1 || status=1; \
	grep -v '^\[INFO' $(FAST_DIR)/recurrence/final.log; exit $$status

# No register that starts the recurrence may drive a wire to a load more
# than 1 mm away.
FAST_RECURRENCE_STARTS = *u_acc.select_* *u_acc.read_data_s3* *u_acc.write_data* *u_acc.gain_distance* \
                         *u_acc.valid_s3* *u_acc.bin_s3* *u_lrn_mul.out_* u_regs.leakage_enable*
FAST_WIRE_CHECK = python3 scripts/check_recurrence_wires.py --registers $(FAST_RECURRENCE_STARTS) --limit 1000

.PHONY: fast-recurrence-wires fast-recurrence-wires-fault
fast-recurrence-wires: fast-final
	$(FAST_WIRE_CHECK) --def $(FAST_FLOW)/final/$(TOP).def

# A copy with one stage-3 read register moved 1.5 mm east must fail.
fast-recurrence-wires-fault: fast-final
	@mkdir -p $(FAST_DIR)/fault
	@awk '!done && /^ *- u_band0\.u_tap0\.u_acc\.read_data_s3\\\[0\\\]\$$_DFF_P_ / { \
	       for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += 1500000; break }; done = 1 } { print }' \
	  $(FAST_FLOW)/final/$(TOP).def > $(FAST_DIR)/fault/wire_moved.def
	@! cmp -s $(FAST_FLOW)/final/$(TOP).def $(FAST_DIR)/fault/wire_moved.def || { echo "fast-recurrence-wires-fault: no fault made"; exit 1; }
	@status=0; $(FAST_WIRE_CHECK) --def $(FAST_DIR)/fault/wire_moved.def > $(FAST_DIR)/fault/wire_moved.log 2>&1 || status=$$?; \
	grep '^FAIL' $(FAST_DIR)/fault/wire_moved.log | head -3; \
	if [ $$status -ne 1 ]; then echo "fast-recurrence-wires-fault: the moved register was not reported (exit $$status)"; exit 1; fi; \
	echo "fast-recurrence-wires-fault: a register 1.5 mm from its loads fails the check, as it should"

fast-scripts: fast-check-floorplan fast-check-supplies fast-checks fast-checks-placed fast-insertion fast-equivalence \
              fast-patch-equivalence fast-frozen-grid fast-scan-shift fast-recurrence fast-recurrence-wires fast-bench

# PATH CLASSES
# The worst setup path of each class on a stage's layout, for the run
# records: CLASS_STAGE names the stage folder, extracted where it has a SPEF.
CLASS_STAGE ?= final
CLASS_FOLDER = $(FAST_FLOW)/$(CLASS_STAGE)

.PHONY: fast-path-classes
fast-path-classes:
	@test -s $(CLASS_FOLDER)/$(TOP).def || { echo "fast-path-classes: no $(CLASS_FOLDER)/$(TOP).def"; exit 1; }
	@$(CHECKS_KIT_ENV) CLASS_DEF=$(CLASS_FOLDER)/$(TOP).def \
	  CLASS_SPEF=$(if $(wildcard $(CLASS_FOLDER)/$(TOP).spef),$(CLASS_FOLDER)/$(TOP).spef) \
	  CLASS_REPORT=$(CLASS_FOLDER)/classes.tsv SDC=$(FAST_SDC) MACRO_MASTER=$(MACRO_MASTER) \
	  CLASS_TREE=$(if $(filter place,$(CLASS_STAGE)),0,1) \
	  CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) RECURRENCE_ENDPOINTS='$(RECURRENCE_ENDPOINTS)' \
	  timeout 600 openroad -threads 4 -no_splash -exit scripts/path_classes.tcl > $(CLASS_FOLDER)/classes.log 2>&1 \
	  || { tail -20 $(CLASS_FOLDER)/classes.log; exit 1; }
	@cat $(CLASS_FOLDER)/classes.tsv

# Each own check of the level on a bad input.
.PHONY: fast-faults
fast-faults: fast-insertion-fault fast-equivalence-fault fast-bench-fault fast-recurrence-wires-fault apb-ready-edges-fault

# PICTURE
# openroad draws it from the DEF, since it cannot read the router's database.
.PHONY: fast-picture
fast-picture:
	@test -s $(FAST_FLOW)/final/$(TOP).def || { echo "fast-picture: no $(FAST_FLOW)/final/$(TOP).def"; exit 1; }
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEF=$(MACRO_LEF) \
	  PICTURE_DEF=$(FAST_FLOW)/final/$(TOP).def PICTURE=doc/images/routed_fast.png PICTURE_WIDTH=800 \
	  openroad -gui -threads 4 -no_splash -exit -log $(FAST_FLOW)/final/picture.log flow/routed_picture.tcl
	@test -s doc/images/routed_fast.png || { echo "fast-picture: no picture written"; exit 1; }
