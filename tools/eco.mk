# LEAKAGE STEP ECO
include flow/settings.mk
include flow/backend.mk

FLOW_OUT    ?= $(BUILD)/flow
LAYPNR      ?= laypnr
PYTHON      ?= python3
SDC         ?= constraints/$(TOP)_func.sdc
SHIFT_SDC   ?= constraints/$(TOP)_shift.sdc
ECO_OUT     ?= $(BUILD)/eco
ECO_BASE    ?= $(BUILD)/flow/final
ECO_SRC     ?= $(BUILD)/eco/src
ECO_STEP_RTL ?= $(ECO_SRC)/rtl/dpd_leakage_step.sv

# The step is built from the spare types that each group of the base holds
# at least five of, read from the base DEF so that the netlist follows the
# spares actually laid out, and the one buffer that synthesis needs to map
# at all.
ECO_MIN_SPARES = 5
ECO_CELL_TYPES = $(shell awk '/^END COMPONENTS/ {exit} $$2 ~ /^spare_0_[0-9]+$$/ {count[$$3]++} \
                   END {for (cell in count) if (count[cell] >= $(ECO_MIN_SPARES)) print cell}' $(ECO_BASE)/$(TOP).def | sort) \
                 sg13g2_buf_1
# The Q step is built from the types that the Q word's half of each group
# holds at least five of, since the clusters were cut after the types were
# dealt out and the Q half lacks some that the I half has.
ECO_Q_CELL_TYPES = $(shell awk '/^END COMPONENTS/ {exit} $$2 ~ /^spare_[0-9]+_[0-9]+$$/ {split($$2, part, "_"); \
                     rows++; group[rows] = part[2]; place[rows] = part[3]; type[rows] = $$3; \
                     if (!(part[2] in size)) groups++; size[part[2]]++} \
                     END {for (row = 1; row <= rows; row++) if (place[row] >= size[group[row]] / 2) count[type[row]]++; \
                          for (cell in count) if (count[cell] >= $(ECO_MIN_SPARES) * groups) print cell}' $(ECO_BASE)/$(TOP).def | sort) \
                   sg13g2_buf_1
# Of steps synthesized for 1.2, 1.5 and 1.8 ns, 1.5 gave the best routed
# recurrence. A spare farther than ECO_SPARE_REACH (um) from where its gate
# is needed is passed over for a new cell there.
ECO_STEP_DELAY     = 1.5
ECO_READBACK_DELAY = 2.0
ECO_BUFFER         = sg13g2_buf_2
ECO_BUFFER_SPACING = 250
ECO_MAX_FANOUT     = 8
ECO_SPARE_REACH   ?= 60
ECO_TRIAL_GROUPS  ?= 0 1 2 3

# The nets of the recurrence with the lowest trial slack get a buffer for
# their loads outside it, if one lies beyond ECO_SPLIT_REACH (um), and a
# stronger one for their recurrence loads, if all lie beyond it. At most
# ECO_SPLIT_MAX buffers.
ECO_SPLIT_CELL      = sg13g2_buf_2
ECO_DRIVE_CELL      = sg13g2_buf_4
ECO_SPLIT_REACH     = 150
ECO_SPLIT_SLACK     = 1.0
ECO_SPLIT_MAX      ?= 95
ECO_CHAIN_FILE     = $(ECO_OUT)/scan_chains.tsv

export ECO_BUFFER ECO_BUFFER_SPACING ECO_MAX_FANOUT ECO_SPARE_REACH ECO_CHAIN_FILE
export ECO_DRIVE_CELL ECO_SPLIT_CELL ECO_SPLIT_REACH ECO_SPLIT_SLACK ECO_SPLIT_MAX

# Changed wires on these layers that run beside a held clock wire for more
# than ECO_NEIGHBOUR_LENGTH (um) are routed again away from it, for at most
# ECO_NEIGHBOUR_ROUNDS rounds. Metal2 is left out, since blocking it beside
# the cells' pins left shorts.
ECO_NEIGHBOUR_LAYERS ?= Metal3 Metal4 Metal5
ECO_NEIGHBOUR_LENGTH ?= 2.0
ECO_NEIGHBOUR_ROUNDS ?= 3
export ECO_NEIGHBOUR_LENGTH ECO_NEIGHBOUR_ROUNDS ECO_NEIGHBOUR_LAYERS

# STEP SYNTHESIS
# One netlist for each nominal value, and one for the read-back.
ECO_SYNTH := $(ECO_OUT)/step

define eco_synth_rule
$(ECO_SYNTH)/$(1)/inputs.sha256: synth-inputs
	@mkdir -p $$(@D)
	@{ gatesyn --version; echo 'TYPES=$$($(6)) PARAMETERS=$(3) DELAY=$(4)'; sha256sum tools/eco_synth.tcl $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_SYNTH)/$(1)/$(5).v: $(ECO_SYNTH)/$(1)/inputs.sha256
	@rm -f $$@
	gatesyn tools/eco_synth.tcl $(ECO_SYNTH)/$(1) $(5) $(2) '$(3)' '$$($(6))' $(4) \
	  > $(ECO_SYNTH)/$(1)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/$(1)/synth.log; rm -f $$@; exit 1; }
	@grep -h 'FLOW-040' $(ECO_SYNTH)/$(1)/synth.log
endef
$(eval $(call eco_synth_rule,step_i,$(ECO_STEP_RTL),NOMINAL=16384,$(ECO_STEP_DELAY),dpd_leakage_step,ECO_CELL_TYPES))
$(eval $(call eco_synth_rule,step_q,$(ECO_STEP_RTL),NOMINAL=0,$(ECO_STEP_DELAY),dpd_leakage_step,ECO_Q_CELL_TYPES))
$(eval $(call eco_synth_rule,readback,eco/leakage_readback.sv,,$(ECO_READBACK_DELAY),dpd_leakage_readback,ECO_CELL_TYPES))

ECO_MAPPED := $(ECO_SYNTH)/step_i/dpd_leakage_step.v $(ECO_SYNTH)/step_q/dpd_leakage_step.v \
              $(ECO_SYNTH)/readback/dpd_leakage_readback.v

.PHONY: leakage-steps
leakage-steps: $(ECO_MAPPED)

# TRIAL
# The edits on a copy of the routed base, timed on the base's extracted wires
# with the placement estimate for the touched nets.
ECO_TRIAL := $(ECO_OUT)/trial
ECO_EDIT_SCRIPTS := flow/common.tcl flow/backend.tcl flow/eco_edit.tcl
ECO_ENV = ECO_BASE=$(ECO_BASE) ECO_STEPS=$(ECO_SYNTH)

$(ECO_TRIAL)/inputs.sha256: $(ECO_MAPPED) route-inputs
	@mkdir -p $(@D)
	@{ $(LAYPNR) -version; \
	   echo 'ROUTE_THREADS=$(ROUTE_THREADS) ECO_SPARE_REACH=$(ECO_SPARE_REACH) ECO_TRIAL_GROUPS=$(ECO_TRIAL_GROUPS) ECO_BUFFER=$(ECO_BUFFER) ECO_BUFFER_SPACING=$(ECO_BUFFER_SPACING)'; \
	   echo 'SPARE_NEAR=$(SPARE_NEAR) RECURRENCE_ENDPOINTS=$(RECURRENCE_ENDPOINTS)'; \
	   echo 'ECO_DRIVE_CELL=$(ECO_DRIVE_CELL) ECO_SPLIT_CELL=$(ECO_SPLIT_CELL) ECO_SPLIT_REACH=$(ECO_SPLIT_REACH) ECO_SPLIT_SLACK=$(ECO_SPLIT_SLACK) ECO_SPLIT_MAX=$(ECO_SPLIT_MAX)'; \
	   sha256sum $(ECO_EDIT_SCRIPTS) flow/eco_trial.tcl $(SDC) $(SLOW_LIBS) $(FAST_LIBS) $(ECO_MAPPED) \
	     $(ECO_BASE)/$(TOP).odb $(ECO_BASE)/$(TOP).spef $(SCAN_CHAIN_FILE); \
	 } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_TRIAL)/trial.rpt: $(ECO_TRIAL)/inputs.sha256
	@rm -f $@
	@$(ECO_ENV) ECO_TRIAL_OUT=$(ECO_TRIAL) ECO_TRIAL_GROUPS='$(ECO_TRIAL_GROUPS)' ECO_CHAIN_FILE=$(ECO_TRIAL)/scan_chains.tsv \
	  $(LAYPNR) -threads $(ROUTE_THREADS) -no_splash -exit -log $(ECO_TRIAL)/trial.log flow/eco_trial.tcl \
	  > /dev/null 2>&1 || { tail -30 $(ECO_TRIAL)/trial.log; exit 1; }
	@cat $@

.PHONY: leakage-trial
leakage-trial: $(ECO_TRIAL)/trial.rpt

# LAYOUT STAGES
# edit: the mapped gates, the flip-flop and its buffers on a copy of the base,
# new cells legalized with the rest locked, touched wires removed. route: the
# scratch session with the clock nets held. final: the held clock nets
# spliced back as they were, extraction, timing and the outputs.
ECO_LAYOUT_ENV = $(ECO_ENV) ECO_OUT=$(ECO_OUT)

edit_SCRIPT   := flow/eco.tcl
edit_RESULT   := $(TOP).def
edit_INPUTS   := $(ECO_EDIT_SCRIPTS) $(SDC) $(SLOW_LIBS) $(FAST_LIBS) $(ECO_MAPPED) $(ECO_BASE)/$(TOP).odb \
                 $(ECO_BASE)/$(TOP).spef $(SCAN_CHAIN_FILE)
edit_VARS     := SPARE_NEAR RECURRENCE_ENDPOINTS ECO_BUFFER ECO_BUFFER_SPACING ECO_MAX_FANOUT FILL_CELLS ECO_SPARE_REACH \
                 ECO_DRIVE_CELL ECO_SPLIT_CELL ECO_SPLIT_REACH ECO_SPLIT_SLACK ECO_SPLIT_MAX ROUTE_CORNERS

route_SCRIPT  := flow/eco_route.tcl
route_RESULT  := $(TOP).def
route_INPUTS  := flow/common.tcl flow/backend.tcl $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $(ECO_OUT)/edit/$(TOP).def
route_VARS    := MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_ADJUSTMENTS ROUTER_SETUP DRT_END_ITER DRT_SEED DRT_TOOL_ARGS ECO_NEIGHBOUR_LENGTH ECO_NEIGHBOUR_ROUNDS ECO_NEIGHBOUR_LAYERS

final_SCRIPT  := flow/eco_finish.tcl
final_RESULT  := $(TOP).odb
final_INPUTS  := flow/common.tcl flow/backend.tcl flow/eco_splice.tcl $(SDC) $(SHIFT_SDC) $(WIRE_RC) $(EXTRACTION_RULES) \
                 $(SLOW_LIBS) $(FAST_LIBS) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $(ECO_OUT)/route/$(TOP).def
final_VARS    := ROUTE_CORNERS

define eco_stage
$(ECO_OUT)/$(1)/inputs.sha256: $(filter $(ECO_OUT)/%,$($(1)_INPUTS)) route-inputs
	@mkdir -p $$(@D)
	@{ $(LAYPNR) -version; echo 'ROUTE_THREADS=$$(ROUTE_THREADS)'; \
	   $$(foreach name,$$($(1)_VARS),echo '$$(name)=$$($$(name))';) \
	   sha256sum $$($(1)_SCRIPT) $$($(1)_INPUTS); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_OUT)/$(1)/$($(1)_RESULT): $(ECO_OUT)/$(1)/inputs.sha256
	@rm -f $$@
	@start=$$$$(date +%s); \
	$(ECO_LAYOUT_ENV) $(LAYPNR) -threads $$(ROUTE_THREADS) -no_splash -exit -log $(ECO_OUT)/$(1)/$(1).log $$($(1)_SCRIPT) \
	  > /dev/null 2>&1 || { tail -30 $(ECO_OUT)/$(1)/$(1).log; exit 1; }; \
	test -s $$@ || { echo "eco $(1): nothing written"; exit 1; }; \
	echo "eco $(1) $$$$(( $$$$(date +%s) - start )) s" | tee $(ECO_OUT)/$(1)/runtime.txt
endef
$(foreach stage,edit route final,$(eval $(call eco_stage,$(stage))))

# The edit stage needs the mapped netlists.
$(ECO_OUT)/edit/inputs.sha256: $(ECO_MAPPED)

.PHONY: leakage-edit leakage-route leakage-layout
leakage-edit: $(ECO_OUT)/edit/$(TOP).def
leakage-route: $(ECO_OUT)/route/$(TOP).def
leakage-layout: $(ECO_OUT)/final/$(TOP).odb

# RESYNTHESIS
# The patched RTL through the top's own script, as files.synth of the ECO
# level, and the ECO netlist proved equal to it.
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')
ECO_SYNTH_DIR := $(ECO_OUT)/synth

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SRC)/design.json synth-inputs
	$(call synth-stamp,$(ECO_RTL) tools/synth.tcl $(SYNTH_SDC) $(SYNTH_LIBS))

$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/reports
	gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) $(TOP) $(SYNTH_SDC) $(ECO_RTL) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@cat $(ECO_SYNTH_DIR)/reports/summary.txt

.PHONY: leakage-synth
leakage-synth: $(ECO_SYNTH_DIR)/$(TOP).v

# EQUIVALENCE
# The routed ECO netlist against the patched RTL, in functional mode: scan_en
# and test_mode held low, and the scan outputs taken off both sides. eqcheck
# runs in the real folder behind the build link with its inputs in in/.
ECO_EQ_DIR := $(ECO_OUT)/eqcheck

# Arguments: the netlist and the working folder. Leaves the exit code in status.
define eco-equivalence
mkdir -p $(2); work=$$(cd $(2) && pwd -P); \
rm -rf $$work/in $$work/eqcheck.log $$work/report.json; mkdir -p $$work/in; \
perl -0pe 's/\n\s*scan_out,/\n/; s/,\n\s*scan_out\);/);/; s/\n\s*output \[7:0\] scan_out;/\n wire [7:0] scan_out;/' \
  $(1) > $$work/in/$(TOP).v; \
test "$$(grep -c 'output \[7:0\] scan_out\|^ *scan_out[,)]' $$work/in/$(TOP).v)" = 0 || exit 1; \
gatesyn ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out -o $$work/in/reference.v \
  --findings $$work/in/reference.findings $(ECO_RTL) > $$work/reference.log 2>&1 \
  || { tail -20 $$work/reference.log; exit 1; }; \
sed -e 's|@PDK_ROOT@|$(PDK_ROOT)|g' tools/eqcheck/$(TOP)_eco.yaml > $$work/job.yaml; \
start=$$(date +%s); \
status=0; (cd $$work && eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$$?; \
echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s"; \
grep -h 'Verdict' $$work/eqcheck.log | cut -c1-300 || true
endef

.PHONY: leakage-equivalence leakage-equivalence-fault
leakage-equivalence: $(ECO_OUT)/final/$(TOP).odb $(ECO_SRC)/design.json
	@$(call eco-equivalence,$(ECO_OUT)/final/$(TOP).v,$(ECO_EQ_DIR)); test $$status -eq 0

# The copy feeds the gain register's bit 0 of the first accumulator from the
# step's bit 1.
$(ECO_OUT)/fault/swapped.v: $(ECO_OUT)/final/$(TOP).odb
	@mkdir -p $(@D)
	sed 's/\(\.D(\\u_band0\.u_tap0\.u_acc\.u_leakage_i\.leaked \)\[0\])/\1[1])/' $(ECO_OUT)/final/$(TOP).v > $@
	test "$$(diff $(ECO_OUT)/final/$(TOP).v $@ | grep -c '^>')" = 1

leakage-equivalence-fault: $(ECO_OUT)/fault/swapped.v $(ECO_SRC)/design.json
	@$(call eco-equivalence,$<,$(ECO_OUT)/fault/eqcheck); \
	if [ $$status -ne 1 ]; then echo "eqcheck: the swapped bit was not reported (exit $$status)"; exit 1; fi; \
	echo "eqcheck: swapped bit reported"

# GDS
# Merged as the base's is.
ECO_GDS_INPUTS = flow/gds.py $(ECO_OUT)/final/$(TOP).def $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) \
                 $(LAYER_MAP) $(CELL_GDS) $(MACRO_GDS)

$(ECO_OUT)/final/gds.sha256: $(ECO_OUT)/final/$(TOP).odb route-inputs
	@{ $(PYTHON) -c 'import klayout; print("klayout", klayout.__version__)'; sha256sum $(ECO_GDS_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_OUT)/final/$(TOP).gds: $(ECO_OUT)/final/gds.sha256
	@rm -f $@
	$(PYTHON) flow/gds.py --def $(ECO_OUT)/final/$(TOP).def --top $(TOP) --map $(LAYER_MAP) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) --gds $(CELL_GDS) $(MACRO_GDS) --out $@ \
	  > $(ECO_OUT)/final/gds.log 2>&1 || { tail -30 $(ECO_OUT)/final/gds.log; exit 1; }
	@tail -3 $(ECO_OUT)/final/gds.log

.PHONY: leakage-gds
leakage-gds: $(ECO_OUT)/final/$(TOP).gds

# CLOCK REPORTS
# The project's clock report on both revisions, each into a folder of its own.
.PHONY: leakage-clock-report
leakage-clock-report: $(ECO_OUT)/final/$(TOP).odb
	@status=0; \
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(ECO_BASE)/$(TOP).odb CLOCK_SPEF=$(ECO_BASE)/$(TOP).spef \
	  CLOCK_OUT=$(ECO_OUT)/clocks/base || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(ECO_OUT)/final/$(TOP).odb CLOCK_SPEF=$(ECO_OUT)/final/$(TOP).spef \
	  CLOCK_OUT=$(ECO_OUT)/clocks/eco || status=1; \
	exit $$status

# CLOCK WIRES
# Every clock net keeps its wiring, but for a leaf that the ECO gave a pin.
ECO_CLOCK_CHECK = $(PYTHON) scripts/check_clock_wires.py

.PHONY: leakage-clock-wires leakage-clock-wires-fault
leakage-clock-wires: $(ECO_OUT)/final/$(TOP).odb
	@$(ECO_CLOCK_CHECK) $(ECO_BASE)/$(TOP).def $(ECO_OUT)/final/$(TOP).def

# The copy moves the first point of the first routed clock net by one site.
$(ECO_OUT)/fault/clock_moved.def: $(ECO_OUT)/final/$(TOP).odb
	@mkdir -p $(@D)
	awk 'clock && /\+ ROUTED / && !done {match($$0, /\( [0-9]+ /); \
	       $$0 = substr($$0, 1, RSTART + 1) (substr($$0, RSTART + 2, RLENGTH - 3) + 480) substr($$0, RSTART + RLENGTH - 1); done = 1} \
	     {clock = /\+ USE CLOCK/} {print}' $(ECO_OUT)/final/$(TOP).def > $@
	! cmp -s $(ECO_OUT)/final/$(TOP).def $@

leakage-clock-wires-fault: $(ECO_OUT)/fault/clock_moved.def
	@status=0; $(ECO_CLOCK_CHECK) $(ECO_BASE)/$(TOP).def $< > $(ECO_OUT)/fault/clock_moved.log 2>&1 || status=$$?; \
	cat $(ECO_OUT)/fault/clock_moved.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL ' $(ECO_OUT)/fault/clock_moved.log; then \
	  echo "check-clock-wires: the moved clock wire was not reported (exit $$status)"; exit 1; \
	fi; \
	echo "check-clock-wires: moved clock wire reported"

# RECURRENCE
# The project's recurrence check on both routed DEFs. The ECO spends the
# margin, so its layout needs only to keep the recurrence in one cycle.
ECO_RECURRENCE := $(ECO_OUT)/recurrence

# Arguments: the DEF, the slack limit and the name of the log and report.
eco-recurrence-command = $(CHECKS_KIT_ENV) PLACED_DEF=$(1) SDC=$(CHECKS_SDC) REPORT=$(ECO_RECURRENCE)/$(3).rpt \
  RECURRENCE_ENDPOINTS='$(RECURRENCE_ENDPOINTS)' RECURRENCE_REGISTERS=$(RECURRENCE_REGISTERS) \
  RECURRENCE_SLACK_MIN=$(2) $(CHECKS_OPENROAD) scripts/recurrence_slack.tcl > $(ECO_RECURRENCE)/$(3).log 2>&1

.PHONY: leakage-recurrence
leakage-recurrence: $(ECO_OUT)/final/$(TOP).odb
	@mkdir -p $(ECO_RECURRENCE)
	@status=0; \
	$(call eco-recurrence-command,$(ECO_BASE)/$(TOP).def,$(RECURRENCE_SLACK_MIN),base) || status=1; \
	grep -v '^\[INFO' $(ECO_RECURRENCE)/base.log; \
	$(call eco-recurrence-command,$(ECO_OUT)/final/$(TOP).def,0,eco) || status=1; \
	grep -v '^\[INFO' $(ECO_RECURRENCE)/eco.log; \
	exit $$status

# SCAN SHIFT
# The project's shift bench through every chain of the ECO netlist, written
# from the ECO DEF, with the ECO's chain file.
ECO_SCAN_VARS = CHECKS_BUILD=$(ECO_OUT)/checks CHECKS_CHAINS=$(ECO_CHAIN_FILE) \
                CHECKS_PLACED=$(ECO_OUT)/final/$(TOP).odb CHECKS_DEF=$(ECO_OUT)/final/$(TOP).def

.PHONY: leakage-scan-shift leakage-scan-shift-fault
leakage-scan-shift: $(ECO_OUT)/final/$(TOP).odb
	@$(MAKE) --no-print-directory scan-shift $(ECO_SCAN_VARS)

leakage-scan-shift-fault: $(ECO_OUT)/final/$(TOP).odb
	@$(MAKE) --no-print-directory scan-shift-fault $(ECO_SCAN_VARS)

# GROUPS
.PHONY: leakage-eco leakage-checks leakage-faults
leakage-eco: leakage-layout leakage-gds leakage-synth
leakage-checks: leakage-clock-wires leakage-recurrence leakage-equivalence leakage-scan-shift leakage-clock-report
leakage-faults: leakage-clock-wires-fault leakage-equivalence-fault leakage-scan-shift-fault
