# SPEED GRADE SYNTHESIS
# The level's RTL through the top's own script at 6.25 ns. The step is in
# the RTL, so the recurrence keeps only the share that layout takes. Every
# register asks 0.3 ns past the clock, because sign-off read the level's
# first layout 0.07 ns below the router's figure and the fill takes about
# 0.17 ns more in sign-off's scale.
FAST_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FAST_SRC)/design.json"))["files"]))')
FAST_SYNTH_DIR := $(FAST_DIR)/synth
FAST_RECURRENCE_MARGIN ?= 0.5
FAST_SETUP_MARGIN      ?= 0.3

$(FAST_SYNTH_DIR)/inputs.sha256: $(FAST_SRC)/design.json synth-inputs
	@mkdir -p $(@D)
	@{ gatesyn --version && echo 'RECURRENCE_MARGIN=$(FAST_RECURRENCE_MARGIN) SETUP_MARGIN=$(FAST_SETUP_MARGIN)' && \
	   sha256sum $(FAST_RTL) tools/synth.tcl $(FAST_SDC) $(SYNTH_LIBS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FAST_NETLIST): $(FAST_SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(FAST_SYNTH_DIR)/stages $(FAST_SYNTH_DIR)/reports
	RECURRENCE_MARGIN=$(FAST_RECURRENCE_MARGIN) SYNTH_SETUP_MARGIN=$(FAST_SETUP_MARGIN) gatesyn tools/synth.tcl $(FAST_SYNTH_DIR) $(TOP) $(FAST_SDC) $(FAST_RTL) \
	  > $(FAST_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(FAST_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@cat $(FAST_SYNTH_DIR)/reports/summary.txt
	@grep -h 'FLOW-040' $(FAST_SYNTH_DIR)/synth.log || true

.PHONY: fast-synth
fast-synth: $(FAST_NETLIST)

# ROUTER OPTIONS
# Setup repair also shifts the clock tree a little when it misses by a few
# percent. The level's register skew is held to its budget by the clock ECO
# alone, so repair leaves the tree as built.
FAST_REPAIR_TOOL_ARGS := -skip_last_gasp

# EQUIVALENCE
# The routed netlist of the level against its own RTL, in functional mode,
# as the ECO's proof runs. eqcheck runs in the real folder behind the build
# link with its inputs in in/.
FAST_FINAL := $(FAST_DIR)/flow/final

# Arguments: the netlist, the working folder and the RTL files. Leaves the
# exit code in status.
define fast-equivalence
mkdir -p $(2); work=$$(cd $(2) && pwd -P); \
rm -rf $$work/in $$work/eqcheck.log $$work/report.json; mkdir -p $$work/in; \
perl -0pe 's/\n\s*scan_out,/\n/; s/,\n\s*scan_out\);/);/; s/\n\s*output \[7:0\] scan_out;/\n wire [7:0] scan_out;/' \
  $(1) > $$work/in/$(TOP).v; \
test "$$(grep -c 'output \[7:0\] scan_out\|^ *scan_out[,)]' $$work/in/$(TOP).v)" = 0 || exit 1; \
gatesyn ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out -o $$work/in/reference.v \
  --findings $$work/in/reference.findings $(3) > $$work/reference.log 2>&1 \
  || { tail -20 $$work/reference.log; exit 1; }; \
sed -e 's|@PDK_ROOT@|$(PDK_ROOT)|g' tools/eqcheck/$(TOP)_eco.yaml > $$work/job.yaml; \
start=$$(date +%s); \
status=0; (cd $$work && eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$$?; \
echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s"; \
grep -h 'Verdict' $$work/eqcheck.log | cut -c1-300 || true
endef

.PHONY: fast-equivalence fast-equivalence-fault

# The routed netlist is written from the final DEF.
$(FAST_DIR)/netlist/$(TOP).v: $(FAST_FINAL)/$(TOP).def
	@mkdir -p $(@D)
	@$(CHECKS_KIT_ENV) PLACED_DEF=$< PLACED_NETLIST=$@.new $(CHECKS_OPENROAD) scripts/placed_netlist.tcl \
	  > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; rm -f $@.new; exit 1; }
	@mv $@.new $@

fast-equivalence: $(FAST_DIR)/netlist/$(TOP).v $(FAST_SRC)/design.json
	@$(call fast-equivalence,$<,$(FAST_DIR)/eqcheck,$(FAST_RTL)); test $$status -eq 0

# The copy feeds the gain register's bit 0 of the first accumulator from
# the step's bit 1.
$(FAST_DIR)/fault/swapped.v: $(FAST_DIR)/netlist/$(TOP).v
	@mkdir -p $(@D)
	sed 's/\(\.D(\\u_band0\.u_tap0\.u_acc\.u_leakage_i\.leaked \)\[0\])/\1[1])/' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 1

fast-equivalence-fault: $(FAST_DIR)/fault/swapped.v $(FAST_SRC)/design.json
	@$(call fast-equivalence,$<,$(FAST_DIR)/fault/eqcheck,$(FAST_RTL)); \
	if [ $$status -ne 1 ]; then echo "eqcheck: the swapped bit was not reported (exit $$status)"; exit 1; fi; \
	echo "eqcheck: swapped bit reported"
