# METAL-ONLY REVISION, OWN CHECKS
# The level's layout against the released speed grade's, each check into the
# level's folder.
FAST_ECO_FINAL    = $(FAST_ECO_DIR)/final
FAST_ECO_RELEASED = $(FAST_DIR)/flow/final

# The pins that take the change's results, besides the spares and ties.
FAST_ECO_RECEIVING = u_band0.u_act.out_i[0]$$_DFF_PP0_/D u_band0.u_act.out_q[0]$$_DFF_PP0_/D \
                     u_band1.u_act.out_i[0]$$_DFF_PP0_/D u_band1.u_act.out_q[0]$$_DFF_PP0_/D \
                     u_regs.g_band[0].g_counter[0].u_count_gate._02_/A_N u_regs.g_band[1].g_counter[0].u_count_gate._02_/A \
                     u_bridge.read_hold[4]$$_DFF_P_/D
FAST_ECO_LAYERS    = Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4

# CELLS, CONNECTIONS AND WIRES
FAST_ECO_METAL_CHECK = python3 scripts/check_metal_only.py --released $(FAST_ECO_RELEASED)/$(TOP).def \
                       --may-change 'spare_*' --receiving $(foreach pin,$(FAST_ECO_RECEIVING),'$(pin)') --layers $(FAST_ECO_LAYERS)

.PHONY: fast-eco-metal-only fast-eco-metal-only-fault
fast-eco-metal-only:
	@test -s $(FAST_ECO_FINAL)/$(TOP).def || { echo "fast-eco-metal-only: no $(FAST_ECO_FINAL)/$(TOP).def"; exit 1; }
	@mkdir -p $(FAST_ECO_DIR)/checks
	@$(FAST_ECO_METAL_CHECK) --changed $(FAST_ECO_FINAL)/$(TOP).def > $(FAST_ECO_DIR)/checks/metal_only.rpt; \
	status=$$?; cat $(FAST_ECO_DIR)/checks/metal_only.rpt; exit $$status

# Two copies must fail: one with the first point of an untouched net's wire
# moved by one site, one with a released cell's input moved onto a spare's
# net.
fast-eco-metal-only-fault:
	@mkdir -p $(FAST_ECO_DIR)/fault
	@awk '/^NETS / {nets = 1} nets && !done && /^    - u_band0\.u_tap0\.u_acc\.select_/ {net = 1} net && !done && /\+ ROUTED / { \
	       match($$0, /\( [0-9]+ /); $$0 = substr($$0, 1, RSTART + 1) (substr($$0, RSTART + 2, RLENGTH - 3) + 480) \
	       substr($$0, RSTART + RLENGTH - 1); done = 1} {print}' $(FAST_ECO_FINAL)/$(TOP).def > $(FAST_ECO_DIR)/fault/wire_moved.def
	@awk '!done && /^    - sym_b0_i_zero0 / {sub(/ \) \+ USE SIGNAL/, " ) ( u_band0.u_act._0653_ A ) + USE SIGNAL"); done = 1} \
	     {print}' $(FAST_ECO_FINAL)/$(TOP).def > $(FAST_ECO_DIR)/fault/pin_moved.def
	@for fault in wire_moved pin_moved; do \
	  ! cmp -s $(FAST_ECO_FINAL)/$(TOP).def $(FAST_ECO_DIR)/fault/$$fault.def || { echo "fast-eco-metal-only-fault: no $$fault made"; exit 1; }; \
	  status=0; $(FAST_ECO_METAL_CHECK) --changed $(FAST_ECO_DIR)/fault/$$fault.def > $(FAST_ECO_DIR)/fault/$$fault.rpt 2>&1 || status=$$?; \
	  grep '^FAIL' $(FAST_ECO_DIR)/fault/$$fault.rpt | head -2; \
	  if [ $$status -ne 1 ]; then echo "fast-eco-metal-only-fault: the $$fault copy was not reported (exit $$status)"; exit 1; fi; \
	  echo "fast-eco-metal-only-fault: the $$fault copy fails the check, as it should"; \
	done

# CHANGED PATHS
# Worst setup and hold slack at each receiving pin, on the released and the
# changed layout, in the router's extraction, slow and fast corner.
FAST_ECO_PATHS = $(FAST_ECO_DIR)/paths

.PHONY: fast-eco-paths
fast-eco-paths:
	@mkdir -p $(FAST_ECO_PATHS)
	@for layout in released:$(FAST_ECO_RELEASED) eco:$(FAST_ECO_FINAL); do \
	  for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs='$(SLOW_LIBS)'; else libs='$(FAST_LIBS)'; fi; \
	    $(CHECKS_KIT_ENV) PATH_LIBS="$$libs" PATH_DEF=$${layout#*:}/$(TOP).def PATH_SPEF=$${layout#*:}/$(TOP).spef \
	      SDC=$(FAST_SDC) PATH_PINS='$(subst [,\[,$(subst ],\],$(FAST_ECO_RECEIVING)))' \
	      PATH_REPORT=$(FAST_ECO_PATHS)/$${layout%%:*}_$$corner.txt PATH_PATHS=$(FAST_ECO_PATHS)/$${layout%%:*}_$$corner.rpt \
	      timeout 900 openroad -threads 4 -no_splash -exit scripts/changed_paths.tcl \
	      > $(FAST_ECO_PATHS)/$${layout%%:*}_$$corner.log 2>&1 \
	      || { tail -20 $(FAST_ECO_PATHS)/$${layout%%:*}_$$corner.log; exit 1; }; \
	    echo "$${layout%%:*} $$corner"; cat $(FAST_ECO_PATHS)/$${layout%%:*}_$$corner.txt; \
	  done; \
	done

# NETLIST CHECKS
# The chains are the speed grade's, so its chain file serves.
FAST_ECO_CHECK_VARS = CHECKS_BUILD=$(FAST_ECO_DIR)/checks CHECKS_CHAINS=$(FAST_DIR)/flow/scan_chains.tsv \
                      CHECKS_PLACED=$(FAST_ECO_FINAL)/$(TOP).odb CHECKS_DEF=$(FAST_ECO_FINAL)/$(TOP).def \
                      XCHECK_BUILD=$(FAST_ECO_DIR)/checks/xcheck XCHECK_RTL='$(FAST_ECO_RTL)'

.PHONY: fast-eco-scan-shift fast-eco-four-state fast-eco-clock-wires fast-eco-frozen-grid fast-eco-recurrence \
        fast-eco-insertion fast-eco-scripts fast-eco-faults

fast-eco-scan-shift:
	@$(MAKE) --no-print-directory scan-shift $(FAST_ECO_CHECK_VARS)

fast-eco-four-state:
	@$(MAKE) --no-print-directory xcheck-placed $(FAST_ECO_CHECK_VARS)

# Every clock net keeps its wiring.
fast-eco-clock-wires:
	@python3 scripts/check_clock_wires.py $(FAST_ECO_RELEASED)/$(TOP).def $(FAST_ECO_FINAL)/$(TOP).def

fast-eco-frozen-grid:
	$(FROZEN_GRID_CHECK) --eco $(FAST_ECO_FINAL)/$(TOP).def

fast-eco-recurrence:
	@mkdir -p $(FAST_ECO_DIR)/recurrence
	@status=0; \
	$(CHECKS_KIT_ENV) PLACED_DEF=$(FAST_ECO_FINAL)/$(TOP).def SDC=$(FAST_SDC) REPORT=$(FAST_ECO_DIR)/recurrence/final.rpt \
	  RECURRENCE_ENDPOINTS='$(RECURRENCE_ENDPOINTS)' RECURRENCE_REGISTERS=$(RECURRENCE_REGISTERS) RECURRENCE_SLACK_MIN=0 \
	  $(CHECKS_OPENROAD) scripts/recurrence_slack.tcl > $(FAST_ECO_DIR)/recurrence/final.log 2>&1 || status=1; \
	grep -v '^\[INFO' $(FAST_ECO_DIR)/recurrence/final.log; exit $$status

# The insertion delay stays within the speed grade's bound of the released
# base's at each corner.
fast-eco-insertion:
	@$(FAST_ECO_MAKE) clock-report CLOCK_DB=$(FAST_ECO_FINAL)/$(TOP).odb CLOCK_SPEF=$(FAST_ECO_FINAL)/$(TOP).spef \
	  CLOCK_OUT=$(FAST_ECO_FINAL)/clocks
	@test -s $(BUILD)/flow/final/clocks/slow.rpt || $(MAKE) --no-print-directory clock-report
	$(FAST_INSERTION_CHECK) --new $(FAST_ECO_FINAL)/clocks

fast-eco-scripts: fast-eco-layout fast-eco-metal-only fast-eco-equivalence fast-eco-scan-shift fast-eco-four-state \
                  fast-eco-clock-wires fast-eco-frozen-grid fast-eco-recurrence fast-eco-insertion fast-eco-paths \
                  fast-eco-bench

fast-eco-faults: fast-eco-metal-only-fault fast-eco-equivalence-fault fast-eco-bench-fault fast-eco-compare-fault

# PICTURE
# The changed nets' new routes (green) and the spares used over the released
# cells. The wires that the changed nets keep on the frozen layers are left
# out of the picture's copy of the DEF.
FAST_ECO_PICTURE_DROP = Via3 Metal4 Via4 Metal5

.PHONY: fast-eco-picture
fast-eco-picture:
	@test -s $(FAST_ECO_FINAL)/$(TOP).def || { echo "fast-eco-picture: no $(FAST_ECO_FINAL)/$(TOP).def"; exit 1; }
	@awk 'NR > 1 && $$3 ~ /^spare_/ {print $$3}' $(FAST_ECO_DIR)/plan/spares.rpt > $(FAST_ECO_DIR)/plan/spares_used.txt
	python3 flow/def_drop_layers.py --def $(FAST_ECO_FINAL)/$(TOP).def --nets $(FAST_ECO_DIR)/edit/touched.txt \
	  --layers $(FAST_ECO_PICTURE_DROP) --out $(FAST_ECO_FINAL)/picture.def
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEF=$(MACRO_LEF) \
	  PICTURE_DEF=$(FAST_ECO_FINAL)/picture.def PICTURE_NETS=$(FAST_ECO_DIR)/edit/touched.txt \
	  PICTURE_CELLS=$(FAST_ECO_DIR)/plan/spares_used.txt PICTURE=doc/images/change_fast_eco.png PICTURE_WIDTH=1000 \
	  timeout 600 openroad -gui -threads 4 -no_splash -exit -log $(FAST_ECO_FINAL)/picture.log flow/change_picture.tcl
	@test -s doc/images/change_fast_eco.png || { echo "fast-eco-picture: no picture written"; exit 1; }

# TIMING WITH FILL
# This file is read before the timing with fill, so the folder is set here
# as it is there, for the targets below.
FILL_TIMING_DIR ?= $(BUILD)/fill_timing
FILL_TIMING_UNFILLED_fast_eco = $(FAST_ECO_FINAL)/$(TOP).def
FILL_TIMING_GROUNDED_fast_eco = $(BUILD)/fill/fast_eco/grounded.def
FILL_TIMING_SIGNOFF_fast_eco ?= $(BUILD)/signoff/$(TOP)_fast_eco
FILL_TIMING_SDC_func_fast_eco = $(FAST_SDC)

.PHONY: fill-extract-fast_eco fill-timing-fast_eco fill-timing-fast-eco-check
fill-extract-fast_eco: $(FILL_TIMING_DIR)/fast_eco/capacitance.rpt

fill-timing-fast_eco: $(FILL_TIMING_DIR)/fast_eco/fill_timing.csv
	@cat $(FILL_TIMING_DIR)/fast_eco/spef_match.rpt | sed 's/^/SPEF without fill against sign-off, /'
	@cat $(FILL_TIMING_DIR)/fast_eco/runtime_extraction.txt $(FILL_TIMING_DIR)/fast_eco/runtime_timing.txt

fill-timing-fast-eco-check: fill-timing-fast_eco
	@python3 scripts/fill_timing_table.py check $(FILL_TIMING_DIR)/fast_eco/fill_timing.csv

# HAND-OFF
.PHONY: handoff-fast-eco
handoff: handoff-fast-eco
handoff-fast-eco: fast-eco-layout fill-fast-eco fill-extract-fast_eco
	@$(MAKE) --no-print-directory handoff-views HANDOFF_FROM=$(FAST_ECO_FINAL) HANDOFF_REVISION=fast_eco SDC=$(FAST_SDC)
