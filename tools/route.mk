# BACK END
include flow/settings.mk
include flow/backend.mk

FLOW_OUT  ?= $(BUILD)/flow
LAYPNR    ?= laypnr
OPENROAD  ?= openroad
PYTHON    ?= python3
SDC       ?= constraints/$(TOP)_func.sdc
SHIFT_SDC ?= constraints/$(TOP)_shift.sdc

# The router's own commands and options, kept here so that the flow scripts
# stay with OpenROAD's. Noise cures are off because no limit asks for them
# and they fill the channels with buffers. The macro lead is built into the
# tree only with -latency_as_skew.
ROUTER_SETUP  = set_signoff_parts -noise_cures 0
CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW) -latency_as_skew
REPAIR_TOOL_ARGS ?=
DRT_TOOL_ARGS = -droute_time_limit $(DRT_TIME_LIMIT)

export DESIGN := $(TOP)
export FLOW_OUT SDC SHIFT_SDC ROUTE_THREADS ROUTE_CORNERS SLOW_LIBS FAST_LIBS TYP_LIBS EXTRACTION_RULES
export TECH_LEF CELL_LEF MACRO_LEF WIRE_RC MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE
export PORT_BUFFER MACRO_MASTER MACRO_CLOCK_PINS MACRO_CLOCK_LEAD CLOCK_ROOT_CELL CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CLOCK_TRUNK_LAYERS
export CLOCK_GATE_CELL CLOCK_GATE_INPUT CLOCK_GATE_OUTPUT
export GATE_LIFT_LIMIT GATE_LIFT_STEP GATE_LIFT_LEVELS GATE_LIFT_PASSES GATE_LIFT_MACRO_RISE
export GATE_LIFT_SKEW_GROWTH GATE_COMP_LIMIT CLOCK_ECO_EARLY CLOCK_ECO_CELL CLOCK_ECO_BESIDE CLOCK_ECO_PASSES CLOCK_ECO_CELL_FOR CLOCK_ECO_GATED_LEAVES CLOCK_ECO_REFERENCE CLOCK_ECO_AFTER_CELL CLOCK_ECO_AFTER_STEP CLOCK_ECO_LATE CLOCK_ECO_CORNERS
export CLOCK_ROOT_TARGET BALANCE_REFERENCE BALANCE_CLOCKS BALANCE_BUFFER BALANCE_TOLERANCE BALANCE_MAX_BUFFERS
export SETUP_MARGIN SETUP_UNCERTAINTY RECURRENCE_SLACK_MIN RECURRENCE_ENDPOINTS
export HOLD_UNCERTAINTY HOLD_MARGIN MACRO_HOLD_MARGIN SHIFT_HOLD_MARGIN
export GRT_ADJUSTMENTS ANTENNA_CELL ANTENNA_MARGIN DRT_END_ITER DRT_SEED FILL_CELLS
export ROUTER_SETUP CTS_TOOL_ARGS REPAIR_TOOL_ARGS DRT_TOOL_ARGS

# STAGES
# As in the placement flow, a stamp of hashes decides whether a stage runs.
ROUTE_COMMON := flow/common.tcl flow/backend.tcl $(SLOW_LIBS) $(FAST_LIBS)

REPAIR_VARS := REPAIR_TOOL_ARGS SETUP_MARGIN SETUP_UNCERTAINTY RECURRENCE_SLACK_MIN RECURRENCE_ENDPOINTS HOLD_UNCERTAINTY \
               HOLD_MARGIN MACRO_HOLD_MARGIN MACRO_CLOCK_PINS RECURRENCE_STARTS RECURRENCE_START_REACH REGISTER_SPLIT_CELL

cts_DIR   := cts
cts_FROM  := place
cts_FILES := flow/cts.tcl $(SDC) $(WIRE_RC)
cts_VARS  := DONT_USE PORT_BUFFER MACRO_CLOCK_LEAD CLOCK_ROOT_CELL CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_TOOL_ARGS \
             CLOCK_GATE_CELL CLOCK_GATE_INPUT CLOCK_GATE_OUTPUT \
             GATE_LIFT_LIMIT GATE_LIFT_PASSES GATE_LIFT_LEVELS GATE_LIFT_STEP GATE_LIFT_MACRO_RISE \
             GATE_LIFT_SKEW_GROWTH GATE_COMP_LIMIT GRT_ADJUSTMENTS \
             CLOCK_ROOT_TARGET BALANCE_REFERENCE BALANCE_CLOCKS BALANCE_BUFFER BALANCE_TOLERANCE BALANCE_MAX_BUFFERS \
             $(REPAIR_VARS)

shift_DIR   := cts/shift
shift_FROM  := cts
shift_FILES := flow/shift_hold.tcl $(SHIFT_SDC) $(WIRE_RC)
shift_VARS  := DONT_USE SHIFT_HOLD_MARGIN

groute_DIR   := route/global
groute_FROM  := cts/shift
groute_FILES := flow/global_route.tcl $(SDC) $(WIRE_RC)
groute_VARS  := DONT_USE GRT_ADJUSTMENTS ANTENNA_CELL ANTENNA_MARGIN $(REPAIR_VARS)

droute_DIR   := route/detail
droute_FROM  := route/global
droute_FILES := flow/detail_route.tcl $(SDC) $(WIRE_RC)
droute_VARS  := DRT_END_ITER DRT_SEED DRT_TOOL_ARGS ANTENNA_CELL ANTENNA_MARGIN

ceco_DIR   := route/clock
ceco_FROM  := route/detail
ceco_FILES := flow/clock_eco.tcl $(SDC) $(WIRE_RC) $(EXTRACTION_RULES)
ceco_VARS  := DONT_USE CLOCK_ECO_EARLY CLOCK_ECO_CELL CLOCK_ECO_BESIDE CLOCK_ECO_PASSES CLOCK_ECO_CELL_FOR CLOCK_ECO_GATED_LEAVES CLOCK_ECO_REFERENCE CLOCK_ECO_AFTER_CELL CLOCK_ECO_AFTER_STEP CLOCK_ECO_LATE CLOCK_ECO_CORNERS CTS_CLUSTER_SIZE CLOCK_GATE_CELL CLOCK_GATE_INPUT \
              DRT_END_ITER DRT_SEED DRT_TOOL_ARGS ANTENNA_CELL ANTENNA_MARGIN

eco_DIR   := route/shift
eco_FROM  := route/clock
eco_FILES := flow/shift_eco.tcl $(SHIFT_SDC) $(WIRE_RC) $(EXTRACTION_RULES)
eco_VARS  := DONT_USE SHIFT_HOLD_MARGIN DRT_END_ITER DRT_SEED DRT_TOOL_ARGS

finish_DIR   := final
finish_FROM  := route/shift
finish_FILES := flow/finish.tcl $(SDC) $(WIRE_RC) $(EXTRACTION_RULES)
finish_VARS  := FILL_CELLS

ROUTE_STAGES := cts shift groute droute ceco eco finish

define route_stage
$(FLOW_OUT)/$($(1)_DIR)/inputs.sha256: $(FLOW_OUT)/$($(1)_FROM)/$(TOP).odb route-inputs
	@mkdir -p $$(@D)
	@{ $(LAYPNR) -version; \
	   echo 'ROUTE_THREADS=$$(ROUTE_THREADS) ROUTE_CORNERS=$$(ROUTE_CORNERS) ROUTER_SETUP=$$(ROUTER_SETUP) CLOCK_TRUNK_LAYERS=$$(CLOCK_TRUNK_LAYERS)'; \
	   $$(foreach name,$$($(1)_VARS),echo '$$(name)=$$($$(name))';) \
	   sha256sum $$(ROUTE_COMMON) $$($(1)_FILES) $(FLOW_OUT)/$($(1)_FROM)/$(TOP).odb; \
	 } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_OUT)/$($(1)_DIR)/$(TOP).odb: $(FLOW_OUT)/$($(1)_DIR)/inputs.sha256
	@rm -f $$@
	@start=$$$$(date +%s); \
	$(LAYPNR) -threads $$(ROUTE_THREADS) -no_splash -exit -log $(FLOW_OUT)/$($(1)_DIR)/$(1).log \
	  $$(firstword $$($(1)_FILES)) > /dev/null 2>&1 || { tail -30 $(FLOW_OUT)/$($(1)_DIR)/$(1).log; exit 1; }; \
	test -s $$@ || { echo "$(1): no database written"; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" | tee $(FLOW_OUT)/$($(1)_DIR)/runtime.txt
endef
$(foreach stage,$(ROUTE_STAGES),$(eval $(call route_stage,$(stage))))

.PHONY: route-inputs cts shift groute droute ceco eco finish gds flow-final clock-report route-pictures
route-inputs:

cts: $(FLOW_OUT)/cts/$(TOP).odb
shift: $(FLOW_OUT)/cts/shift/$(TOP).odb
groute: $(FLOW_OUT)/route/global/$(TOP).odb
droute: $(FLOW_OUT)/route/detail/$(TOP).odb
ceco: $(FLOW_OUT)/route/clock/$(TOP).odb
eco: $(FLOW_OUT)/route/shift/$(TOP).odb
finish: $(FLOW_OUT)/final/$(TOP).odb
gds: $(FLOW_OUT)/final/$(TOP).gds
flow-final: gds

# GDS
GDS_INPUTS := flow/gds.py $(FLOW_OUT)/final/$(TOP).def $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) \
              $(LAYER_MAP) $(CELL_GDS) $(MACRO_GDS)

$(FLOW_OUT)/final/gds.sha256: $(FLOW_OUT)/final/$(TOP).odb route-inputs
	@{ $(PYTHON) -c 'import klayout; print("klayout", klayout.__version__)'; sha256sum $(GDS_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_OUT)/final/$(TOP).gds: $(FLOW_OUT)/final/gds.sha256
	@rm -f $@
	$(PYTHON) flow/gds.py --def $(FLOW_OUT)/final/$(TOP).def --top $(TOP) --map $(LAYER_MAP) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) --gds $(CELL_GDS) $(MACRO_GDS) --out $@ \
	  > $(FLOW_OUT)/final/gds.log 2>&1 || { tail -30 $(FLOW_OUT)/final/gds.log; exit 1; }
	@tail -3 $(FLOW_OUT)/final/gds.log

# CLOCK REPORT
# One session a corner, as sign-off times them. CLOCK_DB and CLOCK_SPEF pick
# another layout. Without a SPEF the wires are estimated from the global
# routes, or from the placement where there are none.
CLOCK_DB   ?= $(FLOW_OUT)/final/$(TOP).odb
CLOCK_SPEF ?= $(FLOW_OUT)/final/$(TOP).spef
CLOCK_OUT  ?= $(FLOW_OUT)/final/clocks

clock-report:
	@mkdir -p $(CLOCK_OUT)
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SKEW_BUDGET=$(CLOCK_SKEW_BUDGET) \
	  MACRO_LEAD_RANGE='$(MACRO_LEAD_RANGE)' CLOCK_REPORT=$(CLOCK_OUT)/$$corner.rpt \
	  $(LAYPNR) -threads $(ROUTE_THREADS) -no_splash -exit -log $(CLOCK_OUT)/$$corner.log scripts/clock_report.tcl \
	    > /dev/null 2>&1 || status=1; \
	  if [ -s $(CLOCK_OUT)/$$corner.rpt ]; then cat $(CLOCK_OUT)/$$corner.rpt; else tail -5 $(CLOCK_OUT)/$$corner.log; fi; \
	done; exit $$status

# PICTURES
# openroad draws them from the DEF, since it cannot read the router's database.
PICTURE_ENV = QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEF=$(MACRO_LEF)

route-pictures: $(FLOW_OUT)/final/$(TOP).odb
	@mkdir -p doc/images
	$(PICTURE_ENV) PICTURE_DEF=$(FLOW_OUT)/cts/$(TOP).def PICTURE=doc/images/congestion.png \
	  $(OPENROAD) -gui -threads $(ROUTE_THREADS) -no_splash -exit -log $(FLOW_OUT)/route/global/picture.log \
	  flow/congestion_picture.tcl
	$(PICTURE_ENV) PICTURE_DEF=$(FLOW_OUT)/final/$(TOP).def PICTURE=doc/images/routed.png \
	  $(OPENROAD) -gui -threads $(ROUTE_THREADS) -no_splash -exit -log $(FLOW_OUT)/final/picture.log \
	  flow/routed_picture.tcl
	@test -s doc/images/congestion.png -a -s doc/images/routed.png || { echo "route-pictures: picture missing"; exit 1; }
