# METAL-ONLY REVISION OF THE SPEED GRADE, ROUTER SESSIONS
# The change is planned on the released speed grade's final DEF, applied in
# a router session on it, routed in a scratch session that holds every other
# net, and spliced and timed as the second revision's ECO is. Each stage
# runs in the level's settings through an inner make.
FAST_ECO_DIR   ?= $(BUILD)/fast_eco
FAST_ECO_START  = $(BUILD)/fast/flow/final/$(TOP).def

# A spare gate drives at most SPARE_REACH um, a buffer SPARE_BUFFER_REACH.
# The changed nets keep their released wires where they can
# (flow/spare_keep.py), and the router draws nothing new on
# SPARE_FROZEN_LAYERS: each layer left alone is a mask the chip keeps, and new
# routes on Metal4 and Metal5 coupled to the clock trunks and moved the macro
# clock leads past their bound. The router's range reaches
# SPARE_MAX_ROUTING_LAYER so that the kept wires lie inside it. A kept wire's
# piece below the frozen layers counts as the end at a pin when it lies within
# SPARE_PIN_REACH um of the pin's cell.
SPARE_MAX_ROUTING_LAYER = Metal5
SPARE_FROZEN_LAYERS     = Via3 Metal4 Via4 Metal5
SPARE_PIN_REACH         = 20

# Sign-off's fanout bound. y_valid already drives eight loads, so the
# change takes it from a buffered copy.
SPARE_MAX_FANOUT = 8
SPARE_REACH        = 350
SPARE_BUFFER_REACH = 700

FAST_ECO_MAKE = $(MAKE) --no-print-directory FLOW_OUT=$(FAST_DIR)/flow SDC=$(FAST_SDC) LEVEL_SETTINGS=$(FAST_SETTINGS)

.PHONY: fast-eco-layout fast-eco-plan fast-eco-inner-final fast-eco-inputs

fast-eco-inputs:

# PLAN, EDIT AND ROUTE
# Every other net keeps its wires, so a spare pin that a held wire covers
# cannot be reached. The router names such a pin, the spare is excluded and
# the change planned again, until the route passes or SPARE_TRIES runs out.
# A touched net whose wires on the frozen layers cannot be kept is named
# the same way, by the spare that joins or leaves it.
SPARE_TRIES = 40
# Spares left out from the start.
SPARE_EXCLUDED =
# The router's own antenna cure is left out, and the route script cures
# antennas with bridges that leave every wire from the DEF as it is. A
# diode would be a new cell. Where a new input leaves an antenna that only a
# frozen layer could cure, the change is planned again without that net as a
# copy of y_valid, and then without the spare.
SPARE_DRT_TOOL_ARGS = $(DRT_TOOL_ARGS) -skip_antennas
SPARE_ANTENNA_ARGS  = -jumper_only -spare_given
# The router's repair rounds chase the markers between the held wires and
# the frozen layers' blockages, and moved a kept net off Metal4 and Metal5
# to make way. The changed nets are routed in its first pass alone, and any
# marker on them fails the route.
SPARE_DRT_END_ITER  = 0
SPARE_ENV = ECO_OUT=$(FAST_ECO_DIR) SPARE_START=$(FAST_ECO_START) SPARE_EDITS=$(FAST_ECO_DIR)/plan/edits.txt \
            SPARE_MAX_ROUTING_LAYER=$(SPARE_MAX_ROUTING_LAYER) DRT_TOOL_ARGS="$(SPARE_DRT_TOOL_ARGS)" \
            SPARE_ANTENNA_ARGS="$(SPARE_ANTENNA_ARGS)" DRT_END_ITER=$(SPARE_DRT_END_ITER)
SPARE_LAYPNR = $(LAYPNR) -threads $(ROUTE_THREADS) -no_splash -exit
SPARE_SCRIPTS = flow/spare_plan.py flow/spare_edit.tcl flow/spare_keep.py flow/spare_restore.py flow/fill_windows.py flow/spare_route.tcl \
                flow/common.tcl flow/backend.tcl
SPARE_VARS = SPARE_REACH SPARE_BUFFER_REACH SPARE_MAX_FANOUT SPARE_TRIES MIN_ROUTING_LAYER SPARE_MAX_ROUTING_LAYER GRT_ADJUSTMENTS ROUTER_SETUP \
             SPARE_FROZEN_LAYERS SPARE_PIN_REACH \
             DRT_END_ITER DRT_SEED DRT_TOOL_ARGS SPARE_DRT_TOOL_ARGS SPARE_ANTENNA_ARGS SPARE_DRT_END_ITER SPARE_EXCLUDED

$(FAST_ECO_DIR)/route/inputs.sha256: fast-eco-inputs
	@mkdir -p $(@D)
	@{ $(LAYPNR) -version; python3 --version; echo 'ROUTE_THREADS=$(ROUTE_THREADS)'; \
	   $(foreach name,$(SPARE_VARS),echo '$(name)=$($(name))';) \
	   sha256sum $(SPARE_SCRIPTS) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $(FAST_ECO_START); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FAST_ECO_DIR)/route/$(TOP).def: $(FAST_ECO_DIR)/route/inputs.sha256
	@rm -f $@ && mkdir -p $(FAST_ECO_DIR)/plan $(FAST_ECO_DIR)/edit
	@start=$$(date +%s); printf '%s\n' $(SPARE_EXCLUDED) | sed '/^$$/d' > $(FAST_ECO_DIR)/plan/excluded.txt; try=0; \
	while :; do \
	  try=$$((try + 1)); \
	  python3 flow/spare_plan.py --def $(FAST_ECO_START) --reach $(SPARE_REACH) --buffer-reach $(SPARE_BUFFER_REACH) \
	    --max-fanout $(SPARE_MAX_FANOUT) \
	    --exclude $(FAST_ECO_DIR)/plan/excluded.txt --edits $(FAST_ECO_DIR)/plan/edits.txt \
	    --report $(FAST_ECO_DIR)/plan/spares.rpt || exit 1; \
	  $(SPARE_ENV) $(SPARE_LAYPNR) -log $(FAST_ECO_DIR)/edit/spare_edit.log flow/spare_edit.tcl > /dev/null 2>&1 \
	    || { tail -20 $(FAST_ECO_DIR)/edit/spare_edit.log; exit 1; }; \
	  status=0; keep=$$(python3 flow/spare_keep.py --released $(FAST_ECO_START) --edit $(FAST_ECO_DIR)/edit/$(TOP).def \
	    --touched $(FAST_ECO_DIR)/edit/touched.txt --tech-lef $(TECH_LEF) --frozen-layers $(SPARE_FROZEN_LAYERS) \
	    --pin-reach $(SPARE_PIN_REACH) --out $(FAST_ECO_DIR)/edit/$(TOP).keep.def \
	    --blanket $(FAST_ECO_DIR)/edit/blanket.txt --report $(FAST_ECO_DIR)/edit/keep.rpt) || status=$$?; \
	  echo "$$keep"; \
	  if [ $$status -ne 0 ]; then \
	    blocked=$$(echo "$$keep" | sed -n 's/^spare-keep: FAIL .*; leave out \(spare_[0-9]*_[0-9]*\)$$/\1/p' | head -1); \
	    if [ -z "$$blocked" ] || [ $$try -ge $(SPARE_TRIES) ]; then exit 1; fi; \
	    echo "$$blocked" >> $(FAST_ECO_DIR)/plan/excluded.txt; \
	    continue; \
	  fi; \
	  rm -f $(FAST_ECO_DIR)/route/antenna.rpt; \
	  $(SPARE_ENV) $(SPARE_LAYPNR) -log $(FAST_ECO_DIR)/route/spare_route.log flow/spare_route.tcl > /dev/null 2>&1 && break; \
	  blocked=$$(sed -n 's/.*DRT-0073\] No access point for \(spare_[0-9]*_[0-9]*\)\/.*/\1/p' \
	    $(FAST_ECO_DIR)/route/spare_route.log | head -1); \
	  if [ -z "$$blocked" ] && [ -s $(FAST_ECO_DIR)/route/antenna.rpt ]; then \
	    net=$$(sed -n 's/^Net: //p' $(FAST_ECO_DIR)/route/antenna.rpt | head -1 | tr -d '\\'); \
	    blocked=$$(tr -d '\\' < $(FAST_ECO_DIR)/plan/edits.txt | \
	      awk -v net="$$net" '$$1 == "connect" && $$4 == net && $$2 ~ /^spare_/ {print $$2; exit}'); \
	    test -z "$$blocked" || echo "spare route: antenna on $$net, which $$blocked joins"; \
	    if [ -n "$$blocked" ] && ! grep -qx "net $$net" $(FAST_ECO_DIR)/plan/excluded.txt; then blocked="net $$net"; fi; \
	  fi; \
	  if [ -z "$$blocked" ] || [ $$try -ge $(SPARE_TRIES) ]; then tail -20 $(FAST_ECO_DIR)/route/spare_route.log; exit 1; fi; \
	  grep -h 'DRT-0073' $(FAST_ECO_DIR)/route/spare_route.log | cut -c1-160; \
	  echo "$$blocked" >> $(FAST_ECO_DIR)/plan/excluded.txt; \
	done; \
	test -s $@ || { echo "spare route: nothing written"; exit 1; }; \
	python3 flow/spare_restore.py --kept $(FAST_ECO_DIR)/edit/$(TOP).keep.def --routed $@ \
	  --touched $(FAST_ECO_DIR)/edit/touched.txt --layers $(SPARE_FROZEN_LAYERS) || { rm -f $@; exit 1; }; \
	echo "spare route: $$try tries, $$(wc -l < $(FAST_ECO_DIR)/plan/excluded.txt) spares excluded, $$(( $$(date +%s) - start )) s" \
	  | tee $(FAST_ECO_DIR)/route/runtime.txt; \
	cat $(FAST_ECO_DIR)/route/route.rpt

fast-eco-plan: $(FAST_ECO_DIR)/route/$(TOP).def

# FINAL
spare_final_SCRIPT := flow/eco_finish.tcl
spare_final_RESULT := final/$(TOP).odb
spare_final_INPUTS  = flow/common.tcl flow/backend.tcl flow/eco_splice.tcl $(SDC) $(SHIFT_SDC) $(WIRE_RC) \
                      $(EXTRACTION_RULES) $(SLOW_LIBS) $(FAST_LIBS) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) \
                      $(FAST_ECO_DIR)/route/$(TOP).def
spare_final_VARS   := ROUTE_CORNERS

define spare_stage
$(FAST_ECO_DIR)/$(dir $($(1)_RESULT))inputs.sha256: $(filter $(FAST_ECO_DIR)/%,$($(1)_INPUTS)) fast-eco-inputs
	@mkdir -p $$(@D)
	@{ $(LAYPNR) -version; echo 'ROUTE_THREADS=$$(ROUTE_THREADS)'; \
	   $$(foreach name,$$($(1)_VARS),echo '$$(name)=$$($$(name))';) \
	   sha256sum $$($(1)_SCRIPT) $$($(1)_INPUTS); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FAST_ECO_DIR)/$($(1)_RESULT): $(FAST_ECO_DIR)/$(dir $($(1)_RESULT))inputs.sha256
	@rm -f $$@
	@start=$$$$(date +%s); \
	ECO_OUT=$(FAST_ECO_DIR) SPARE_START=$(FAST_ECO_START) SPARE_EDITS=$(FAST_ECO_DIR)/plan/edits.txt \
	  $(LAYPNR) -threads $$(ROUTE_THREADS) -no_splash -exit -log $(FAST_ECO_DIR)/$(dir $($(1)_RESULT))$(1).log \
	  $$($(1)_SCRIPT) > /dev/null 2>&1 || { tail -30 $(FAST_ECO_DIR)/$(dir $($(1)_RESULT))$(1).log; exit 1; }; \
	test -s $$@ || { echo "$(1): nothing written"; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" | tee $(FAST_ECO_DIR)/$(dir $($(1)_RESULT))runtime.txt
endef
$(eval $(call spare_stage,spare_final))

# GDS
# Merged as the other levels' are.
FAST_ECO_GDS_INPUTS = flow/gds.py $(FAST_ECO_DIR)/final/$(TOP).def $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) \
                      $(LAYER_MAP) $(CELL_GDS) $(MACRO_GDS)

$(FAST_ECO_DIR)/final/gds.sha256: $(FAST_ECO_DIR)/final/$(TOP).odb fast-eco-inputs
	@{ $(PYTHON) -c 'import klayout; print("klayout", klayout.__version__)'; sha256sum $(FAST_ECO_GDS_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FAST_ECO_DIR)/final/$(TOP).gds: $(FAST_ECO_DIR)/final/gds.sha256
	@rm -f $@
	$(PYTHON) flow/gds.py --def $(FAST_ECO_DIR)/final/$(TOP).def --top $(TOP) --map $(LAYER_MAP) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) --gds $(CELL_GDS) $(MACRO_GDS) --out $@ \
	  > $(FAST_ECO_DIR)/final/gds.log 2>&1 || { tail -30 $(FAST_ECO_DIR)/final/gds.log; exit 1; }
	@tail -3 $(FAST_ECO_DIR)/final/gds.log

fast-eco-inner-final: $(FAST_ECO_DIR)/final/$(TOP).gds

fast-eco-layout: fast-final
	@$(FAST_ECO_MAKE) fast-eco-inner-final

# SYNTHESIS
# The patched RTL through the top's own script with the speed grade's
# margins, as files.synth of the level.
FAST_ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FAST_ECO_SRC)/design.json"))["files"]))')
FAST_ECO_SYNTH_DIR := $(FAST_ECO_DIR)/synth

$(FAST_ECO_SYNTH_DIR)/inputs.sha256: $(FAST_ECO_SRC)/design.json synth-inputs
	@mkdir -p $(@D)
	@{ gatesyn --version && echo 'RECURRENCE_MARGIN=$(FAST_RECURRENCE_MARGIN) SETUP_MARGIN=$(FAST_SETUP_MARGIN)' && \
	   sha256sum $(FAST_ECO_RTL) tools/synth.tcl $(FAST_SDC) $(SYNTH_LIBS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FAST_ECO_SYNTH_DIR)/$(TOP).v: $(FAST_ECO_SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(FAST_ECO_SYNTH_DIR)/stages $(FAST_ECO_SYNTH_DIR)/reports
	RECURRENCE_MARGIN=$(FAST_RECURRENCE_MARGIN) SYNTH_SETUP_MARGIN=$(FAST_SETUP_MARGIN) gatesyn tools/synth.tcl $(FAST_ECO_SYNTH_DIR) \
	  $(TOP) $(FAST_SDC) $(FAST_ECO_RTL) > $(FAST_ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(FAST_ECO_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@cat $(FAST_ECO_SYNTH_DIR)/reports/summary.txt

.PHONY: fast-eco-synth
fast-eco-synth: $(FAST_ECO_SYNTH_DIR)/$(TOP).v

# EQUIVALENCE
# The routed netlist of the level against the patched RTL, in functional
# mode, by the speed grade's job.
.PHONY: fast-eco-equivalence fast-eco-equivalence-fault

fast-eco-equivalence: $(FAST_ECO_SRC)/design.json
	@test -s $(FAST_ECO_DIR)/final/$(TOP).v || { echo "fast-eco-equivalence: no $(FAST_ECO_DIR)/final/$(TOP).v"; exit 1; }
	@$(call fast-equivalence,$(FAST_ECO_DIR)/final/$(TOP).v,$(FAST_ECO_DIR)/eqcheck,$(FAST_ECO_RTL)); test $$status -eq 0

# The copy feeds the output register of band 0, I bit 0, from the released
# gate instead of the spare mux, which must be reported.
fast-eco-equivalence-fault: $(FAST_ECO_SRC)/design.json
	@test -s $(FAST_ECO_DIR)/final/$(TOP).v || { echo "fast-eco-equivalence-fault: no $(FAST_ECO_DIR)/final/$(TOP).v"; exit 1; }
	@mkdir -p $(FAST_ECO_DIR)/fault
	sed 's/\.D(sym_b0_i_bit0)/.D(\\u_band0.u_act._0022_ )/' $(FAST_ECO_DIR)/final/$(TOP).v > $(FAST_ECO_DIR)/fault/released_bit.v
	test "$$(diff $(FAST_ECO_DIR)/final/$(TOP).v $(FAST_ECO_DIR)/fault/released_bit.v | grep -c '^>')" = 1
	@$(call fast-equivalence,$(FAST_ECO_DIR)/fault/released_bit.v,$(FAST_ECO_DIR)/fault/eqcheck,$(FAST_ECO_RTL)); \
	if [ $$status -ne 1 ]; then echo "eqcheck: the released bit was not reported (exit $$status)"; exit 1; fi; \
	echo "eqcheck: the released bit reported"
