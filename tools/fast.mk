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

# The routed netlist is written again from the final DEF on every call.
FAST_ROUTED = $(FAST_DIR)/netlist/$(TOP).v

define fast-routed-netlist
mkdir -p $(dir $(FAST_ROUTED)); \
$(CHECKS_KIT_ENV) PLACED_DEF=$(FAST_FINAL)/$(TOP).def PLACED_NETLIST=$(FAST_ROUTED) $(CHECKS_OPENROAD) \
  scripts/placed_netlist.tcl > $(dir $(FAST_ROUTED))netlist.log 2>&1 \
  || { tail -20 $(dir $(FAST_ROUTED))netlist.log; rm -f $(FAST_ROUTED); exit 1; }
endef

fast-equivalence: $(FAST_SRC)/design.json
	@test -s $(FAST_FINAL)/$(TOP).def || { echo "fast-equivalence: no $(FAST_FINAL)/$(TOP).def"; exit 1; }
	@$(fast-routed-netlist)
	@$(call fast-equivalence,$(FAST_ROUTED),$(FAST_DIR)/eqcheck,$(FAST_RTL)); test $$status -eq 0

# The same netlist against the second revision's RTL, without the level's
# patches, proves the patches cycle-exact.
.PHONY: fast-patch-equivalence
fast-patch-equivalence: $(FAST_SRC)/design.json $(ECO_SRC)/design.json
	@test -s $(FAST_FINAL)/$(TOP).def || { echo "fast-patch-equivalence: no $(FAST_FINAL)/$(TOP).def"; exit 1; }
	@$(fast-routed-netlist)
	@$(call fast-equivalence,$(FAST_ROUTED),$(FAST_DIR)/eqcheck_released,$(ECO_RTL)); test $$status -eq 0

# The copy swaps the data inputs of bits 0 and 1 of the first accumulator's
# gain register.
define FAST_SWAP
import re, sys
text = open(sys.argv[1]).read()
pattern = r"(u_band0\.u_tap0\.u_acc\.write_data\[%d\]\$$_DFF_P_ +\([^;]*?\.D\()([^)]*)(\))"
first, second = (re.search(pattern % bit, text, re.S) for bit in (0, 1))
if not first or not second:
    sys.exit("fast-equivalence-fault: no gain register bits 0 and 1")
for match, net in sorted(((first, second.group(2)), (second, first.group(2))), key=lambda item: -item[0].start(2)):
    text = text[:match.start(2)] + net + text[match.end(2):]
open(sys.argv[2], "w").write(text)
endef
export FAST_SWAP

fast-equivalence-fault: $(FAST_SRC)/design.json
	@$(fast-routed-netlist)
	@mkdir -p $(FAST_DIR)/fault
	python3 -c "$$FAST_SWAP" $(FAST_ROUTED) $(FAST_DIR)/fault/swapped.v
	test "$$(diff $(FAST_ROUTED) $(FAST_DIR)/fault/swapped.v | grep -c '^>')" = 2
	@$(call fast-equivalence,$(FAST_DIR)/fault/swapped.v,$(FAST_DIR)/fault/eqcheck,$(FAST_RTL)); \
	if [ $$status -ne 1 ]; then echo "eqcheck: the swapped bit was not reported (exit $$status)"; exit 1; fi; \
	echo "eqcheck: swapped bit reported"
