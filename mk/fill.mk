# FILL TRIAL
# Metal fill on a copy of the final layout, timed with and without it. Run
# by hand with make fill-trial. It belongs to neither make ci nor make
# signoff, and the block is still handed off without fill.
FILL_OUT       ?= $(BUILD)/fill_trial
FILL_THREADS    = 4
FILL_LAYERS     = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
FILL_CORNERS    = slow fast
FILL_MODES      = func shift
FILL_PLATFORM   = $(PLATFORM_DIR)/fill.json
FILL_KIT_DRC    = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
FILL_FINAL     ?= $(FLOW_OUT)/final/$(TOP)
FILL_COPY       = $(FILL_OUT)/final/$(TOP)
FILL_OPENROAD   = timeout 1800 openroad -threads $(FILL_THREADS) -no_splash -exit

# The kit's metal fill rules MFil.b and MFil.c, in place of the platform's
# 1.2 um and 1.0 um, which leave Metal2 to Metal5 under 35%. The square
# and the narrow bar take the gaps that the platform's bar does not fit;
# 1.0 um is the kit's minimum fill width.
FILL_METAL_SPACE   = 0.6
FILL_METAL_KEEPOUT = 0.42
FILL_METAL_SQUARE  = 2.0
FILL_METAL_NARROW  = 1.0

# Settings and kit files come from the layout settings, which are read
# after this file, so they are expanded only in recipes.
FILL_ENV = DESIGN=$(TOP) FILL_OUT=$(FILL_OUT) FILL_THREADS=$(FILL_THREADS) FILL_LAYERS='$(FILL_LAYERS)' \
           FILL_CORNERS='$(FILL_CORNERS)' FILL_DEF=$(FILL_COPY).def FILL_RULES=$(FILL_OUT)/fill_rules.json \
           TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEF=$(MACRO_LEF) \
           SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' EXTRACTION_RULES=$(EXTRACTION_RULES) \
           FUNC_SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) \
           RECURRENCE_ENDPOINTS='$(RECURRENCE_ENDPOINTS)' RECURRENCE_REGISTERS=$(RECURRENCE_REGISTERS)

FILL_INPUTS = flow/fill_trial.tcl flow/fill_rules.py flow/fill_gds.py scripts/check_fill_density.py \
              $(FILL_FINAL).def $(FILL_FINAL).gds $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) \
              $(SLOW_LIBS) $(FAST_LIBS) $(EXTRACTION_RULES) $(FILL_PLATFORM) $(SDC) $(SHIFT_SDC) \
              /opt/signoff/sdc.tcl $(FILL_KIT_DRC)/run_drc.py $(FILL_KIT_DRC)/rule_decks/density.drc \
              $(FILL_KIT_DRC)/rule_decks/sg13g2_tech_default.json

.PHONY: fill-trial fill-trial-fault fill-inputs
fill-inputs:

# STAMP
$(FILL_OUT)/inputs.sha256: fill-inputs
	@mkdir -p $(@D)
	@{ openroad -version; klayout -v; \
	   echo 'FILL_LAYERS=$(FILL_LAYERS) FILL_CORNERS=$(FILL_CORNERS) FILL_MODES=$(FILL_MODES) FILL_THREADS=$(FILL_THREADS)'; \
	   echo 'FILL_METAL_SPACE=$(FILL_METAL_SPACE) FILL_METAL_KEEPOUT=$(FILL_METAL_KEEPOUT) FILL_METAL_SQUARE=$(FILL_METAL_SQUARE) FILL_METAL_NARROW=$(FILL_METAL_NARROW)'; \
	   echo 'RECURRENCE_ENDPOINTS=$(RECURRENCE_ENDPOINTS) RECURRENCE_REGISTERS=$(RECURRENCE_REGISTERS)'; \
	   sha256sum $(FILL_INPUTS); \
	 } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# FILL AND EXTRACTION
# The layout is copied first, so that a rebuild of the final layout
# during the trial cannot mix two layouts.
$(FILL_OUT)/capacitance.rpt: $(FILL_OUT)/inputs.sha256
	@rm -f $@
	@mkdir -p $(dir $(FILL_COPY))
	@cp $(FILL_FINAL).def $(FILL_COPY).def && cp $(FILL_FINAL).gds $(FILL_COPY).gds
	@cd $(dir $(FILL_COPY)) && sha256sum $(TOP).def $(TOP).gds | tee layout.sha256
	@grep -q "$$(sha256sum $(FILL_COPY).def | cut -d' ' -f1)" $< || { echo "fill-trial: the final DEF changed after the stamp"; exit 1; }
	@$(PYTHON) flow/fill_rules.py --platform $(FILL_PLATFORM) --layers $(FILL_LAYERS) \
	  --metal-space $(FILL_METAL_SPACE) --metal-keepout $(FILL_METAL_KEEPOUT) --metal-square $(FILL_METAL_SQUARE) \
	  --metal-narrow $(FILL_METAL_NARROW) \
	  --out $(FILL_OUT)/fill_rules.json
	@$(FILL_ENV) FILL_STEP=fill FILL_AS_WIRES=1 $(FILL_OPENROAD) -log $(FILL_OUT)/fill.log flow/fill_trial.tcl \
	  > /dev/null 2>&1 || { tail -20 $(FILL_OUT)/fill.log; rm -f $@; exit 1; }
	@test -s $@ -a -s $(FILL_OUT)/fill_area.rpt || { echo "fill-trial: no capacitance or fill report"; exit 1; }

# TIMING
# One corner and one mode a session, as sign-off times them. Each session
# gives six lines, and the functional one at the slow corner the
# recurrence as well.
$(FILL_OUT)/timing.rpt: $(FILL_OUT)/capacitance.rpt
	@rm -f $@
	@for state in before after; do for mode in $(FILL_MODES); do for corner in $(FILL_CORNERS); do \
	  name=$${state}_$${mode}_$${corner}; \
	  $(FILL_ENV) FILL_STEP=timing FILL_STATE=$$state FILL_MODE=$$mode FILL_CORNER=$$corner \
	    $(FILL_OPENROAD) -log $(FILL_OUT)/$$name.log flow/fill_trial.tcl > /dev/null 2>&1 \
	    || { tail -20 $(FILL_OUT)/$$name.log; exit 1; }; \
	  test -s $(FILL_OUT)/$$name.rpt || { echo "fill-trial: no timing report $$name"; exit 1; }; \
	done; done; done
	@for state in before after; do for mode in $(FILL_MODES); do for corner in $(FILL_CORNERS); do \
	  cat $(FILL_OUT)/$${state}_$${mode}_$${corner}.rpt; \
	done; done; done > $@.new
	@test $$(wc -l < $@.new) -eq 50 || { echo "fill-trial: $$(wc -l < $@.new) timing lines, expected 50"; exit 1; }
	@mv $@.new $@

# DENSITY
# The kit's density rules run on the final GDS and on its copy with the
# fill, side by side. The runner exits non-zero on any violation, and
# Activ and TopMetal2 stay unfilled, so only a finished run is asked of
# it. The check then reads its densities and markers.
$(FILL_OUT)/density.rpt: $(FILL_OUT)/capacitance.rpt
	@rm -f $@
	@$(PYTHON) flow/fill_gds.py --gds $(FILL_COPY).gds --top $(TOP) --shapes $(FILL_OUT)/fill_shapes.txt \
	  --rules $(FILL_OUT)/fill_rules.json --out $(FILL_OUT)/$(TOP)_filled.gds
	@rm -rf $(FILL_OUT)/density && mkdir -p $(FILL_OUT)/density/unfilled $(FILL_OUT)/density/filled
	@for item in unfilled:$(FILL_COPY).gds filled:$(FILL_OUT)/$(TOP)_filled.gds; do \
	  name=$${item%%:*}; gds=$${item#*:}; \
	  timeout 3600 $(PYTHON) $(FILL_KIT_DRC)/run_drc.py --path=$$gds --topcell=$(TOP) \
	    --run_dir=$(FILL_OUT)/density/$$name --density_only --density_thr=$(FILL_THREADS) \
	    > $(FILL_OUT)/density/$$name.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; for job in $$jobs; do wait $$job; done; \
	for name in unfilled filled; do \
	  grep -q 'Total DRC Run time' $(FILL_OUT)/density/$$name.log \
	    || { tail -n 5 $(FILL_OUT)/density/$$name.log; echo "fill-trial: density run $$name did not finish"; exit 1; }; \
	done
	@$(PYTHON) scripts/check_fill_density.py --run $(FILL_OUT)/density/filled --unfilled $(FILL_OUT)/density/unfilled \
	  --layers $(FILL_LAYERS) > $@.new; status=$$?; cat $@.new; \
	if [ $$status -eq 0 ]; then mv $@.new $@; else exit 1; fi

# SUMMARY
fill-trial: $(FILL_OUT)/timing.rpt $(FILL_OUT)/density.rpt
	@cat $(dir $(FILL_COPY))layout.sha256 $(FILL_OUT)/capacitance.rpt
	@awk '{value[$$1 " " $$2 " " $$3 " " $$4] = $$5} \
	  END {printf "%-6s %-6s %-20s %8s %8s %8s\n", "mode", "corner", "figure", "no fill", "fill", "change"; \
	       n = split("func slow setup_wns_ns|func slow setup_tns_ns|func slow recurrence_slack_ns|" \
	                 "func fast hold_wns_ns|func fast hold_tns_ns|shift slow setup_wns_ns|" \
	                 "shift fast hold_wns_ns|shift fast hold_tns_ns|shift fast hold_violators", rows, "|"); \
	       for (i = 1; i <= n; i++) { split(rows[i], key, " "); \
	         before = value["before " rows[i]]; after = value["after " rows[i]]; \
	         if (before == "" || after == "") {print "fill-trial: no figure for " rows[i]; failed = 1; continue}; \
	         form = key[3] ~ /violators/ ? "%-6s %-6s %-20s %8d %8d %+8d\n" : "%-6s %-6s %-20s %8.3f %8.3f %+8.3f\n"; \
	         printf form, key[1], key[2], key[3], before, after, after - before}; \
	       exit failed}' $(FILL_OUT)/timing.rpt
	@cat $(FILL_OUT)/density.rpt

# FAULTS
# Left as fill objects, the shapes are skipped by the extractor, and the
# check on the capacitance must fail. The density check must fail on the
# final GDS, which has no fill.
fill-trial-fault: $(FILL_OUT)/density.rpt
	@mkdir -p $(FILL_OUT)/fault
	@status=0; \
	$(FILL_ENV) FILL_OUT=$(FILL_OUT)/fault FILL_STEP=fill FILL_AS_WIRES=0 \
	  $(FILL_OPENROAD) -log $(FILL_OUT)/fault/fill.log flow/fill_trial.tcl > /dev/null 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^fill-trial: FAIL the extraction does not see the fill$$' $(FILL_OUT)/fault/fill.log; then \
	  tail -5 $(FILL_OUT)/fault/fill.log; echo "fill-trial-fault: fill left out of the extraction was not reported (exit $$status)"; exit 1; \
	fi; \
	grep -A1 '^before nets' $(FILL_OUT)/fault/fill.log; echo "fill-trial-fault: fill left out of the extraction reported"
	@status=0; \
	$(PYTHON) scripts/check_fill_density.py --run $(FILL_OUT)/density/unfilled --layers $(FILL_LAYERS) \
	  > $(FILL_OUT)/fault/density.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^check-fill-density: FAIL$$' $(FILL_OUT)/fault/density.log; then \
	  cat $(FILL_OUT)/fault/density.log; echo "fill-trial-fault: the unfilled GDS was not reported (exit $$status)"; exit 1; \
	fi; \
	grep '^FAIL' $(FILL_OUT)/fault/density.log | head -3; echo "fill-trial-fault: the unfilled GDS reported"
