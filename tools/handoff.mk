# HAND-OFF VIEWS
# From the final layout: the GDS, the LEF abstract, a Liberty model at each
# corner, the routed netlist with and without supplies, the SPEF, the DEF,
# the constraints of both modes with their values worked out, and the pin
# order. Each view is written by flow/handoff.tcl in a session of its own;
# the folder is then checked as a whole by scripts/check_handoff.py.

# This file is read before the layout files, so it sets the names it shares
# with them in the same way.
FLOW_OUT  ?= $(BUILD)/flow
SDC       ?= constraints/$(TOP)_func.sdc
SHIFT_SDC ?= constraints/$(TOP)_shift.sdc
LAYPNR    ?= laypnr
PYTHON    ?= python3
PIN_ORDER ?= flow/pin_order.tsv

# Three levels are handed off, each into a folder of its own: the base from
# the flow's final stage, the functional ECO from its own final stage and
# the speed grade from its flow's final stage, with its own constraints.
# The GDS is the fill stage's, and the timing views and SPEFs are those of
# each corner's extraction with that fill.
HANDOFF_ROOT     := $(BUILD)/handoff
HANDOFF_REVISION ?= base
HANDOFF_OUT      ?= $(HANDOFF_ROOT)/$(HANDOFF_REVISION)
HANDOFF_WORK     ?= $(BUILD)/handoff_work/$(HANDOFF_REVISION)
HANDOFF_FROM     ?= $(FLOW_OUT)/final
HANDOFF_FILL     ?= $(BUILD)/fill/$(HANDOFF_REVISION)
HANDOFF_PARASITICS ?= $(BUILD)/fill_timing/$(HANDOFF_REVISION)
HANDOFF_CORNERS  := slow typ fast
HANDOFF_CORNER_slow := slow_1p08V_125C
HANDOFF_CORNER_typ  := typ_1p20V_25C
HANDOFF_CORNER_fast := fast_1p32V_m40C
HANDOFF_FINAL    := $(HANDOFF_FROM)/$(TOP).odb
HANDOFF_RUN      = FUNC_SDC=$(SDC) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_FROM=$(HANDOFF_FROM) \
                   $(LAYPNR) -threads $(ROUTE_THREADS) -no_splash -exit

HANDOFF_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(TOP)_$(corner).lib) \
                 $(HANDOFF_OUT)/$(TOP).lef $(HANDOFF_OUT)/$(TOP)_func.sdc $(HANDOFF_OUT)/$(TOP)_shift.sdc \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(TOP)_$(corner).spef) \
                 $(HANDOFF_OUT)/$(TOP).gds $(HANDOFF_OUT)/$(TOP).def \
                 $(HANDOFF_OUT)/$(TOP)_pin_order.tsv

.PHONY: handoff handoff-released handoff-fast handoff-views check-handoff check-handoff-fault

handoff: handoff-released handoff-fast

handoff-released: flow-final leakage-layout leakage-gds fill-base fill-eco fill-extract-base fill-extract-eco
	@$(MAKE) --no-print-directory handoff-views
	@$(MAKE) --no-print-directory handoff-views HANDOFF_FROM=$(BUILD)/eco/final HANDOFF_REVISION=eco

handoff-fast: fast-final fill-fast fill-extract-fast
	@$(MAKE) --no-print-directory handoff-views HANDOFF_FROM=$(FAST_DIR)/flow/final HANDOFF_REVISION=fast SDC=$(FAST_SDC)

handoff-views: $(HANDOFF_VIEWS)
	@echo "hand-off views of $(HANDOFF_FROM) in $(HANDOFF_OUT)"
	@$(MAKE) --no-print-directory check-handoff

$(HANDOFF_OUT)/$(TOP)_%.lib: flow/handoff.tcl $(SDC) $(HANDOFF_FINAL) $(HANDOFF_OUT)/$(TOP)_%.spef
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_STEP=model HANDOFF_CORNER=$* HANDOFF_SPEF=$(HANDOFF_OUT)/$(TOP)_$*.spef \
	  $(HANDOFF_RUN) -log $(HANDOFF_WORK)/model_$*.log flow/handoff.tcl \
	  > /dev/null 2>&1 || { tail -20 $(HANDOFF_WORK)/model_$*.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "handoff: $@ not written"; exit 1; }

# The routed netlists come with the LEF.
$(HANDOFF_OUT)/$(TOP).lef: flow/handoff.tcl $(HANDOFF_FINAL)
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_STEP=layout $(HANDOFF_RUN) -log $(HANDOFF_WORK)/layout.log flow/handoff.tcl \
	  > /dev/null 2>&1 || { tail -20 $(HANDOFF_WORK)/layout.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "handoff: $@ not written"; exit 1; }

$(HANDOFF_OUT)/$(TOP)_func.sdc: flow/handoff.tcl $(SDC) $(HANDOFF_FINAL)
$(HANDOFF_OUT)/$(TOP)_shift.sdc: flow/handoff.tcl $(SHIFT_SDC) $(HANDOFF_FINAL)
$(HANDOFF_OUT)/$(TOP)_func.sdc $(HANDOFF_OUT)/$(TOP)_shift.sdc: $(HANDOFF_OUT)/$(TOP)_%.sdc:
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_STEP=sdc HANDOFF_MODE=$* $(HANDOFF_RUN) -log $(HANDOFF_WORK)/sdc_$*.log flow/handoff.tcl \
	  > /dev/null 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "handoff: $@ not written"; exit 1; }

$(HANDOFF_OUT)/$(TOP).def: $(HANDOFF_FROM)/$(TOP).def
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_OUT)/$(TOP).gds: $(HANDOFF_FILL)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(TOP)_$(corner).spef): $(HANDOFF_OUT)/$(TOP)_%.spef: \
  $(HANDOFF_PARASITICS)/capacitance.rpt
	@mkdir -p $(@D)
	cp $(HANDOFF_PARASITICS)/after_$(HANDOFF_CORNER_$*).spef $@

$(HANDOFF_OUT)/$(TOP)_pin_order.tsv: $(PIN_ORDER)
	@mkdir -p $(@D)
	cp $< $@

HANDOFF_CHECK = $(PYTHON) scripts/check_handoff.py --top $(TOP) --def $(HANDOFF_FROM)/$(TOP).def \
                --corners $(HANDOFF_CORNERS) --clocks clk pclk --pin-order $(PIN_ORDER) \
                --filled-gds $(HANDOFF_FILL)/$(TOP).gds

check-handoff:
	@$(HANDOFF_CHECK) --folder $(HANDOFF_OUT)

# Three copies of the base folder must fail: one whose LEF has lost the pin
# scan_en, one whose LEF has in0_i[0] and in0_i[1] swapped, and one whose
# GDS has no fill.
HANDOFF_FAULT := $(BUILD)/handoff_fault

check-handoff-fault: $(HANDOFF_VIEWS)
	@rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)
	@for fault in missing swapped unfilled; do cp -r $(HANDOFF_OUT) $(HANDOFF_FAULT)/$$fault; done
	@awk '/^ *PIN scan_en$$/ {skip = 1} !skip {print} skip && /^ *END scan_en$$/ {skip = 0}' \
	  $(HANDOFF_OUT)/$(TOP).lef > $(HANDOFF_FAULT)/missing/$(TOP).lef
	@sed -e 's/^  PIN in0_i\[0\]$$/  PIN in0_i[swap]/' -e 's/^  END in0_i\[0\]$$/  END in0_i[swap]/' \
	     -e 's/^  PIN in0_i\[1\]$$/  PIN in0_i[0]/' -e 's/^  END in0_i\[1\]$$/  END in0_i[0]/' \
	     -e 's/^  PIN in0_i\[swap\]$$/  PIN in0_i[1]/' -e 's/^  END in0_i\[swap\]$$/  END in0_i[1]/' \
	  $(HANDOFF_OUT)/$(TOP).lef > $(HANDOFF_FAULT)/swapped/$(TOP).lef
	@cp $(HANDOFF_FROM)/$(TOP).gds $(HANDOFF_FAULT)/unfilled/$(TOP).gds
	@for item in missing:lef swapped:lef unfilled:gds; do \
	  fault=$${item%%:*}; view=$(TOP).$${item#*:}; \
	  ! cmp -s $(HANDOFF_OUT)/$$view $(HANDOFF_FAULT)/$$fault/$$view || { echo "check-handoff-fault: no $$fault fault made"; exit 1; }; \
	  if $(HANDOFF_CHECK) --folder $(HANDOFF_FAULT)/$$fault > $(HANDOFF_FAULT)/$$fault.log 2>&1; then \
	    cat $(HANDOFF_FAULT)/$$fault.log; echo "check-handoff-fault: FAIL, the $$fault view was not found"; exit 1; \
	  fi; \
	  grep FAIL $(HANDOFF_FAULT)/$$fault.log; \
	done; \
	echo "check-handoff-fault: PASS, the check failed on all three copies as it must"
