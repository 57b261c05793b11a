# LAYOUT
include flow/settings.mk

FLOW_OUT ?= $(BUILD)/flow
NETLIST  ?= $(BUILD)/flow/synth/$(TOP).v
SDC      ?= constraints/$(TOP)_func.sdc
LAYPNR   ?= laypnr
OPENROAD ?= openroad
PYTHON   ?= python3

export DESIGN := $(TOP)
export FLOW_OUT NETLIST SDC FLOW_THREADS
export TECH_LEF CELL_LEF MACRO_LEF SLOW_LIBS WIRE_RC TRACKS_INFO
export CORE_UTILIZATION CORE_WIDTH_RATIO DIE_MARGIN FIXED_CORE FIXED_DIE SITE_NAME MACRO_MASTER MACRO_GAP SPINE_GAP
export MACRO_HALO_PINS MACRO_HALO WEST_STRIP_MIN TIE_HIGH TIE_LOW TIE_FANOUT
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export SCAN_CHAINS SCAN_ENABLE_PORT SCAN_LOCKUP_CELL SCAN_OUT_BUFFER SCAN_HOP_BUFFER SCAN_HOP_LIMIT SCAN_SYNC SCAN_CHAIN_FILE SCAN_END_AVOID
export GRID_RAIL_WIDTH GRID_TOP_WIDTH GRID_TOP_PITCH GRID_TOP_OFFSET
export GRID_MACRO_WIDTH GRID_MACRO_PITCH GRID_MACRO_OFFSET
export PIN_LAYER_SIDES PIN_LAYER_ENDS PIN_ORDER
export DONT_USE PLACE_DENSITY PLACE_OVERFLOW PLACE_TIMING_DRIVEN PLACE_SEED PLACE_WEST_UNITS RESET_ROOT REGISTER_PULL REGISTER_SPLIT REGISTER_SPLIT_REACH REGISTER_SPLIT_CELL SPARE_CELLS SPARE_NEAR SPARE_BITS SPARE_WORDS SPARE_DENSITY SPARE_GRID
export PLACE_REPAIR_OPTIONS MAX_WIRE_LENGTH RECURRENCE_CLOCK RECURRENCE_ENDPOINTS RECURRENCE_SLACK_MIN
export RECURRENCE_STARTS RECURRENCE_START_REACH

# STAGES
# Each stage opens the database of the one before and saves its own. Its
# stamp holds the hashes of its inputs and settings and changes only when one
# of them does, so dates alone never start a run.
LAYOUT_COMMON := flow/common.tcl $(SLOW_LIBS)
LAYOUT_KIT    := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $(TRACKS_INFO)

floorplan_FROM  :=
floorplan_FILES := flow/floorplan.tcl $(NETLIST) $(LAYOUT_KIT)
floorplan_VARS  := CORE_UTILIZATION CORE_WIDTH_RATIO DIE_MARGIN FIXED_CORE FIXED_DIE SITE_NAME MACRO_MASTER MACRO_GAP \
                   SPINE_GAP MACRO_HALO_PINS MACRO_HALO WEST_STRIP_MIN TIE_HIGH TIE_LOW TIE_FANOUT \
                   MIN_ROUTING_LAYER MAX_ROUTING_LAYER

scan_FROM  := floorplan
scan_FILES := flow/scan.tcl
scan_VARS  := SCAN_ENABLE_PORT

grid_FROM  := scan
grid_FILES := flow/grid.tcl
grid_VARS  := GRID_RAIL_WIDTH GRID_TOP_WIDTH GRID_TOP_PITCH GRID_TOP_OFFSET GRID_MACRO_WIDTH \
              GRID_MACRO_PITCH GRID_MACRO_OFFSET

pins_FROM  := grid
pins_FILES := flow/pins.tcl $(PIN_ORDER)
pins_VARS  := PIN_LAYER_SIDES PIN_LAYER_ENDS PIN_ORDER

gplace_FROM  := pins
gplace_FILES := flow/global_place.tcl $(SDC) $(WIRE_RC)
gplace_VARS  := DONT_USE PLACE_DENSITY PLACE_OVERFLOW PLACE_TIMING_DRIVEN PLACE_SEED \
                PLACE_WEST_UNITS RESET_ROOT REGISTER_PULL REGISTER_SPLIT REGISTER_SPLIT_REACH REGISTER_SPLIT_CELL \
                MACRO_MASTER MACRO_HALO \
                RECURRENCE_CLOCK RECURRENCE_ENDPOINTS RECURRENCE_SLACK_MIN

stitch_FROM  := gplace
stitch_FILES := flow/stitch.tcl
stitch_VARS  := SCAN_CHAINS SCAN_LOCKUP_CELL SCAN_OUT_BUFFER SCAN_HOP_BUFFER SCAN_HOP_LIMIT SCAN_SYNC SCAN_CHAIN_FILE SCAN_END_AVOID SPARE_CELLS \
                SPARE_NEAR SPARE_BITS SPARE_WORDS SPARE_DENSITY SPARE_GRID TIE_FANOUT

place_FROM  := stitch
place_FILES := flow/detail_place.tcl $(SDC) $(WIRE_RC)
place_VARS  := DONT_USE PLACE_REPAIR_OPTIONS MAX_WIRE_LENGTH RECURRENCE_CLOCK RECURRENCE_ENDPOINTS RECURRENCE_SLACK_MIN \
               RECURRENCE_STARTS RECURRENCE_START_REACH REGISTER_SPLIT_CELL

LAYOUT_STAGES := floorplan scan grid pins gplace stitch place

define layout_stage
$(FLOW_OUT)/$(1)/inputs.sha256: $(if $($(1)_FROM),$(FLOW_OUT)/$($(1)_FROM)/$(TOP).odb) layout-inputs
	@mkdir -p $$(@D)
	@{ $(LAYPNR) -version; \
	   echo 'FLOW_THREADS=$$(FLOW_THREADS) SLOW_LIBS=$$(SLOW_LIBS) TECH_LEF=$$(TECH_LEF) SDC=$$(SDC)'; \
	   $$(foreach name,$$($(1)_VARS),echo '$$(name)=$$($$(name))';) \
	   sha256sum $$(LAYOUT_COMMON) $$($(1)_FILES) $(if $($(1)_FROM),$(FLOW_OUT)/$($(1)_FROM)/$(TOP).odb); \
	 } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_OUT)/$(1)/$(TOP).odb: $(FLOW_OUT)/$(1)/inputs.sha256
	@rm -f $$@
	@start=$$$$(date +%s); \
	$(LAYPNR) -threads $$(FLOW_THREADS) -no_splash -exit -log $(FLOW_OUT)/$(1)/$(1).log $$(firstword $$($(1)_FILES)) \
	  > /dev/null 2>&1 || { tail -30 $(FLOW_OUT)/$(1)/$(1).log; exit 1; }; \
	test -s $$@ || { echo "$(1): no database written"; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" | tee $(FLOW_OUT)/$(1)/runtime.txt
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

# The floorplan starts from the synthesized netlist.
$(FLOW_OUT)/floorplan/inputs.sha256: $(NETLIST)

# PIN ORDER
# Writes a new pin order from the plan's stretches on the grid stage. The
# committed order is then what the pins stage reads.
.PHONY: pin-order
pin-order: $(FLOW_OUT)/grid/$(TOP).odb
	@mkdir -p $(FLOW_OUT)/pins
	PIN_ORDER_WRITE=$(abspath $(PIN_ORDER)) $(LAYPNR) -threads $(FLOW_THREADS) -no_splash -exit \
	  -log $(FLOW_OUT)/pins/pin_order.log flow/pins.tcl > /dev/null 2>&1 \
	  || { tail -30 $(FLOW_OUT)/pins/pin_order.log; exit 1; }
	@grep -vc '^#' $(PIN_ORDER) | sed 's/$$/ pins written to $(subst /,\/,$(PIN_ORDER))/'

.PHONY: layout-inputs floorplan place flow-place check-floorplan check-floorplan-fault placement-picture early
layout-inputs:

floorplan: $(FLOW_OUT)/pins/$(TOP).odb

place flow-place: $(FLOW_OUT)/place/$(TOP).odb

# CHECKS
FLOORPLAN_SETTINGS ?= flow/settings.mk

check-floorplan: $(FLOW_OUT)/place/$(TOP).odb
	$(PYTHON) scripts/check_floorplan.py --settings $(FLOORPLAN_SETTINGS) \
	  --floorplan $(FLOW_OUT)/floorplan/$(TOP).def --placed $(FLOW_OUT)/place/$(TOP).def \
	  --chains $(SCAN_CHAIN_FILE) --pin-order $(PIN_ORDER) --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)

# The placed layout with the die of the RTL freeze (2424.00 x 1224.72 um,
# 1.979:1) must fail the die outline.
FLOORPLAN_FAULT := $(FLOW_OUT)/floorplan_fault
check-floorplan-fault: $(FLOW_OUT)/place/$(TOP).odb
	@mkdir -p $(FLOORPLAN_FAULT)
	sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 2424000 1224720 ) ;/' $(FLOW_OUT)/place/$(TOP).def > $(FLOORPLAN_FAULT)/$(TOP).def
	@! cmp -s $(FLOW_OUT)/place/$(TOP).def $(FLOORPLAN_FAULT)/$(TOP).def || { echo "check-floorplan-fault: the die did not change"; exit 1; }
	@status=0; \
	$(PYTHON) scripts/check_floorplan.py --settings $(FLOORPLAN_SETTINGS) \
	  --floorplan $(FLOW_OUT)/floorplan/$(TOP).def --placed $(FLOORPLAN_FAULT)/$(TOP).def \
	  --chains $(SCAN_CHAIN_FILE) --pin-order $(PIN_ORDER) --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) \
	  > $(FLOORPLAN_FAULT)/check.log 2>&1 || status=$$?; \
	grep '^FAIL die outline' $(FLOORPLAN_FAULT)/check.log || true; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL die outline' $(FLOORPLAN_FAULT)/check.log; then \
	  echo "check-floorplan-fault: the 1.979:1 die was not reported (exit $$status)"; exit 1; \
	fi; \
	echo "check-floorplan-fault: the 1.979:1 die fails the floorplan check, as it should"

early: $(FLOW_OUT)/place/$(TOP).odb
	signoff run signoff/$(TOP).toml --early $(FLOW_OUT)/place/$(TOP).def --out $(FLOW_OUT)/early_place

# PICTURE
# openroad draws the picture from the DEF, since it cannot read the router's database.
PICTURE ?= doc/images/placement.png

placement-picture: $(FLOW_OUT)/place/$(TOP).odb
	@mkdir -p $(dir $(PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_OUT)/place/$(TOP).def PICTURE=$(PICTURE) \
	  DENSITY_PICTURE=$(FLOW_OUT)/place/density.png \
	  $(OPENROAD) -gui -threads $(FLOW_THREADS) -no_splash -exit -log $(FLOW_OUT)/place/picture.log flow/picture.tcl
	@test -s $(PICTURE) || { echo "placement-picture: no picture written"; exit 1; }
