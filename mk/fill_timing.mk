# TIMING WITH FILL
# Sign-off extracts the DEF without its fill, so its slack is taken without
# fill and the fill's cost is measured here in sign-off's own scale. Each
# revision is extracted with and without the grounded fill, timed in every
# mode and corner, and its figures without fill must repeat sign-off's.
FILL_TIMING_DIR      ?= $(BUILD)/fill_timing
FILL_TIMING_MODES    ?= func shift
FILL_TIMING_CORNERS  ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FILL_TIMING_JOBS      = 4
FILL_TIMING_THREADS   = 1
FILL_TIMING_OPENROAD  = timeout 1800 openroad -threads $(FILL_TIMING_THREADS) -no_splash -exit

# Sign-off writes one raw extraction and gives each corner its capacitance
# unit. The table step holds these to the headers of sign-off's own SPEFs.
FILL_TIMING_UNIT_slow_1p08V_125C = 1.12
FILL_TIMING_UNIT_typ_1p20V_25C   = 1
FILL_TIMING_UNIT_fast_1p32V_m40C = 0.88

# Sign-off's figures are given to 5 digits, which is 0.5 ps at 10 ns. The
# sessions here repeat them to 1 fs on the same SPEF.
FILL_TIMING_TOLERANCE = 0.001

# Layouts and sign-off runs of each revision
FILL_TIMING_UNFILLED_base ?= $(BUILD)/flow/final/$(TOP).def
FILL_TIMING_GROUNDED_base ?= $(BUILD)/fill/base/grounded.def
FILL_TIMING_SIGNOFF_base  ?= $(BUILD)/signoff/$(TOP)
FILL_TIMING_UNFILLED_eco  ?= $(BUILD)/eco/final/$(TOP).def
FILL_TIMING_GROUNDED_eco  ?= $(BUILD)/fill/eco/grounded.def
FILL_TIMING_SIGNOFF_eco   ?= $(BUILD)/signoff/$(TOP)_eco
FILL_TIMING_UNFILLED_fast ?= $(FAST_DIR)/flow/final/$(TOP).def
FILL_TIMING_GROUNDED_fast ?= $(BUILD)/fill/fast/grounded.def
FILL_TIMING_SIGNOFF_fast  ?= $(BUILD)/signoff/$(TOP)_fast

# Sign-off reads the platform's copy of the cell Liberty and the kit's
# SRAM view. Its fast corner pairs the cells at -40 C with the SRAM at -55 C.
FILL_TIMING_SRAM_LIB              = $(KIT_REF)/sg13g2_sram/lib/$(MACRO_MASTER)
FILL_TIMING_LIBS_slow_1p08V_125C  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                                    $(FILL_TIMING_SRAM_LIB)_slow_1p08V_125C.lib
FILL_TIMING_LIBS_typ_1p20V_25C    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                                    $(FILL_TIMING_SRAM_LIB)_typ_1p20V_25C.lib
FILL_TIMING_LIBS_fast_1p32V_m40C  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                                    $(FILL_TIMING_SRAM_LIB)_fast_1p32V_m55C.lib
FILL_TIMING_LIBS_slow             = $(SLOW_LIBS)
FILL_TIMING_LIBS_fast             = $(FAST_LIBS)
FILL_TIMING_SDC_func              = $(SDC)
FILL_TIMING_SDC_func_fast         = $(FAST_SDC)
FILL_TIMING_SDC_shift             = $(SHIFT_SDC)

# The flow's slow and fast Liberty are compared with sign-off's at its slow
# and fast corners.
FILL_TIMING_FLOW_CORNERS = slow:slow_1p08V_125C fast:fast_1p32V_m40C

FILL_TIMING_ENV = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEF=$(MACRO_LEF) \
                  EXTRACTION_RULES=$(EXTRACTION_RULES) FILL_TIMING_THREADS=$(FILL_TIMING_THREADS) \
                  FILL_TIMING_ROOT=$(CURDIR) RECURRENCE_ENDPOINTS='$(RECURRENCE_ENDPOINTS)' \
                  RECURRENCE_REGISTERS=$(RECURRENCE_REGISTERS)

fill-timing-value = $(FILL_TIMING_$(1)_$(2))

.PRECIOUS: $(FILL_TIMING_DIR)/%/extract.sha256 $(FILL_TIMING_DIR)/%/timing.sha256 $(FILL_TIMING_DIR)/%/signoff.sha256 $(FILL_TIMING_DIR)/%/capacitance.rpt $(FILL_TIMING_DIR)/%/timing.done \
           $(FILL_TIMING_DIR)/%/fill_timing.csv
.PHONY: fill-timing fill-timing-base fill-timing-eco fill-timing-fast fill-timing-check fill-timing-fault fill-timing-inputs
fill-timing-inputs:

# STAMPS
# The extraction needs no sign-off run, so that the hand-off can take its
# corner SPEFs. Only the table reads sign-off's folder.
$(FILL_TIMING_DIR)/%/extract.sha256: fill-timing-inputs
	@mkdir -p $(@D)
	@test -n '$(call fill-timing-value,UNFILLED,$*)' || { echo "fill-timing: unknown revision $*"; exit 1; }
	@{ openroad -version; \
	   echo 'FILL_TIMING_CORNERS=$(FILL_TIMING_CORNERS)'; \
	   $(foreach corner,$(FILL_TIMING_CORNERS),echo '$(corner) unit $(FILL_TIMING_UNIT_$(corner))';) \
	   sha256sum mk/fill_timing.mk flow/fill_timing.tcl \
	     $(call fill-timing-value,UNFILLED,$*) $(call fill-timing-value,GROUNDED,$*) \
	     $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $(EXTRACTION_RULES); \
	 } > $@.new || { rm -f $@.new; echo "fill-timing: an input of $* is missing"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FILL_TIMING_DIR)/%/timing.sha256: fill-timing-inputs
	@mkdir -p $(@D)
	@{ echo 'FILL_TIMING_MODES=$(FILL_TIMING_MODES) FILL_TIMING_FLOW_CORNERS=$(FILL_TIMING_FLOW_CORNERS)'; \
	   echo 'RECURRENCE_ENDPOINTS=$(RECURRENCE_ENDPOINTS) RECURRENCE_REGISTERS=$(RECURRENCE_REGISTERS)'; \
	   sha256sum $(SDC) $(FAST_SDC) $(SHIFT_SDC) /opt/signoff/sdc.tcl \
	     $(sort $(foreach corner,$(FILL_TIMING_CORNERS) slow fast,$(FILL_TIMING_LIBS_$(corner)))); \
	 } > $@.new || { rm -f $@.new; echo "fill-timing: an input of $* is missing"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FILL_TIMING_DIR)/%/signoff.sha256: fill-timing-inputs
	@mkdir -p $(@D)
	@test -n '$(call fill-timing-value,SIGNOFF,$*)' || { echo "fill-timing: unknown revision $*"; exit 1; }
	@{ echo 'SIGNOFF=$(call fill-timing-value,SIGNOFF,$*) FILL_TIMING_TOLERANCE=$(FILL_TIMING_TOLERANCE)'; \
	   sha256sum $(call fill-timing-value,SIGNOFF,$*)/report.json $(call fill-timing-value,SIGNOFF,$*)/layout/final.def \
	     $(foreach corner,$(FILL_TIMING_CORNERS),$(call fill-timing-value,SIGNOFF,$*)/parasitics/$(corner).spef \
	       $(foreach mode,$(FILL_TIMING_MODES),$(call fill-timing-value,SIGNOFF,$*)/timing/$(mode)/$(corner)/sta.tsv)); \
	 } > $@.new || { rm -f $@.new; echo "fill-timing: no complete sign-off run of $* in $(call fill-timing-value,SIGNOFF,$*)"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# EXTRACTION
# Four extractions side by side: sign-off's convention and the flow's, each
# without and with the fill. The corner SPEFs are the raw one with the
# capacitance unit of that corner. The grounded DEF is copied first, so
# that a new fill during the run cannot mix two layouts.
$(FILL_TIMING_DIR)/%/capacitance.rpt: $(FILL_TIMING_DIR)/%/extract.sha256
	@rm -f $@ $(@D)/*.spef $(@D)/*.layout
	@cp $(call fill-timing-value,GROUNDED,$*) $(@D)/grounded.def
	@grep -q "^$$(sha256sum $(@D)/grounded.def | cut -d' ' -f1) " $< \
	  || { echo "fill-timing: the grounded DEF of $* changed after the stamp"; rm -f $(@D)/grounded.def; exit 1; }
	@start=$$(date +%s); \
	for item in signoff:before:$(call fill-timing-value,UNFILLED,$*) signoff:after:$(@D)/grounded.def \
	            flow:before:$(call fill-timing-value,UNFILLED,$*) flow:after:$(@D)/grounded.def; do \
	  scale=$${item%%:*}; rest=$${item#*:}; state=$${rest%%:*}; def=$${rest#*:}; \
	  $(FILL_TIMING_ENV) FILL_TIMING_STEP=extract FILL_TIMING_SCALE=$$scale FILL_TIMING_DEF=$$def \
	    FILL_TIMING_OUT=$(@D) FILL_TIMING_NAME=$${scale}_$$state \
	    $(FILL_TIMING_OPENROAD) -log $(@D)/$${scale}_$$state.log flow/fill_timing.tcl > /dev/null 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	status=0; for job in $$jobs; do wait $$job || status=1; done; \
	for name in signoff_before signoff_after flow_before flow_after; do \
	  test -s $(@D)/$$name.spef -a -s $(@D)/$$name.layout \
	    || { tail -n 20 $(@D)/$$name.log; echo "fill-timing: extraction $$name of $* failed"; exit 1; }; \
	done; \
	test $$status -eq 0 || { echo "fill-timing: an extraction of $* failed"; exit 1; }; \
	for corner in $(FILL_TIMING_CORNERS); do \
	  for pair in $(foreach corner,$(FILL_TIMING_CORNERS),$(corner):$(FILL_TIMING_UNIT_$(corner))); do \
	    test "$${pair%%:*}" = $$corner && unit=$${pair#*:}; \
	  done; \
	  test -n "$$unit" || { echo "fill-timing: no capacitance unit for $$corner"; exit 1; }; \
	  for state in before after; do \
	    sed '1,20s/^\*C_UNIT .*/*C_UNIT '"$$unit"' PF/' $(@D)/signoff_$$state.spef > $(@D)/$${state}_$$corner.spef; \
	    test "$$(grep -m 1 '^\*C_UNIT' $(@D)/$${state}_$$corner.spef)" = "*C_UNIT $$unit PF" \
	      || { echo "fill-timing: the $$corner unit was not written"; exit 1; }; \
	  done; \
	  unit=; \
	done; \
	for name in signoff_before signoff_after flow_before flow_after; do \
	  awk -v name=$$name '/^\*C_UNIT/ && $$2 != 1 {bad = 1} /^\*D_NET/ {total += $$3} \
	    END {if (bad || total == 0) exit 1; printf "%s_total_pf %.3f\n", name, total}' $(@D)/$$name.spef \
	    || { echo "fill-timing: no capacitance in $$name.spef"; exit 1; }; \
	done | sed 's/^signoff_//' > $@.new; \
	echo "extraction, 4 sessions: $$(( $$(date +%s) - start )) s" > $(@D)/runtime_extraction.txt; \
	mv $@.new $@

# TIMING
# Sign-off's scale in every mode and corner, and the flow's at its slow and
# fast corners, one session each and four at a time.
$(FILL_TIMING_DIR)/%/timing.done: $(FILL_TIMING_DIR)/%/capacitance.rpt $(FILL_TIMING_DIR)/%/timing.sha256
	@rm -f $@ $(@D)/*.tsv $(@D)/*_setup.rpt $(@D)/*_hold.rpt $(@D)/*_recurrence.rpt
	@start=$$(date +%s); \
	{ for state in before after; do for mode in $(FILL_TIMING_MODES); do \
	    for corner in $(FILL_TIMING_CORNERS); do \
	      echo "$${state}_$${mode}_$$corner $$mode $(@D)/$${state}_$$corner.spef $$corner"; \
	    done; \
	    for pair in $(FILL_TIMING_FLOW_CORNERS); do \
	      case " $(FILL_TIMING_CORNERS) " in *" $${pair#*:} "*) ;; *) continue;; esac; \
	      echo "flow_$${state}_$${mode}_$${pair%%:*} $$mode $(@D)/flow_$$state.spef $${pair%%:*}"; \
	    done; \
	  done; done; } > $(@D)/sessions.txt; \
	while read name mode spef corner; do \
	  case $$corner in \
	    slow_1p08V_125C) libs='$(FILL_TIMING_LIBS_slow_1p08V_125C)';; \
	    typ_1p20V_25C) libs='$(FILL_TIMING_LIBS_typ_1p20V_25C)';; \
	    fast_1p32V_m40C) libs='$(FILL_TIMING_LIBS_fast_1p32V_m40C)';; \
	    slow) libs='$(FILL_TIMING_LIBS_slow)';; \
	    fast) libs='$(FILL_TIMING_LIBS_fast)';; \
	    *) echo "fill-timing: no Liberty for $$corner" >&2; exit 1;; \
	  esac; \
	  case $$mode in func) sdc=$(or $(FILL_TIMING_SDC_func_$*),$(FILL_TIMING_SDC_func));; shift) sdc=$(FILL_TIMING_SDC_shift);; \
	    *) echo "fill-timing: no SDC for $$mode" >&2; exit 1;; esac; \
	  printf '%s\0' "$$name" "$$mode" "$$spef" "$$libs" "$$sdc"; \
	done < $(@D)/sessions.txt > $(@D)/sessions.args || exit 1; \
	export $(FILL_TIMING_ENV); \
	xargs -0 -n 5 -P $(FILL_TIMING_JOBS) sh -c 'FILL_TIMING_STEP=timing FILL_TIMING_OUT=$(@D) \
	  FILL_TIMING_DEF=$(call fill-timing-value,UNFILLED,$*) \
	  FILL_TIMING_NAME="$$0" FILL_TIMING_MODE="$$1" FILL_TIMING_SPEF="$$2" FILL_TIMING_LIBS="$$3" FILL_TIMING_SDC="$$4" \
	  $(FILL_TIMING_OPENROAD) -log $(@D)/$$0.log flow/fill_timing.tcl > /dev/null 2>&1 \
	  || { tail -n 20 $(@D)/$$0.log; echo "fill-timing: session $$0 of $* failed"; exit 1; }' < $(@D)/sessions.args; \
	status=$$?; \
	while read name rest; do \
	  test -s $(@D)/$$name.tsv || { echo "fill-timing: no figures from session $$name of $*"; status=1; }; \
	done < $(@D)/sessions.txt; \
	test $$status -eq 0 || exit 1; \
	echo "timing, $$(wc -l < $(@D)/sessions.txt) sessions: $$(( $$(date +%s) - start )) s" > $(@D)/runtime_timing.txt; \
	touch $@

# TABLE
# Sign-off's own SPEFs must carry the units used here, the figures without
# fill must repeat sign-off's, and the fill must cost something. The CSV is
# written only then. The table takes seconds, so it is made again on every
# call.
$(FILL_TIMING_DIR)/%/fill_timing.csv: $(FILL_TIMING_DIR)/%/timing.done $(FILL_TIMING_DIR)/%/signoff.sha256 fill-timing-inputs
	@rm -f $@ $(@D)/spef_match.rpt
	@for corner in $(FILL_TIMING_CORNERS); do \
	  signoff=$(call fill-timing-value,SIGNOFF,$*)/parasitics/$$corner.spef; \
	  theirs=$$(awk '/^\*C_UNIT/ {print $$2, $$3; exit}' $$signoff); \
	  ours=$$(awk '/^\*C_UNIT/ {print $$2, $$3; exit}' $(@D)/before_$$corner.spef); \
	  test -n "$$theirs" -a "$$theirs" = "$$ours" \
	    || { echo "fill-timing: $$corner has unit '$$ours' here and '$$theirs' in $$signoff"; exit 1; }; \
	  if [ "$$(grep -v '^\*DATE' $(@D)/before_$$corner.spef | sha256sum)" = "$$(grep -v '^\*DATE' $$signoff | sha256sum)" ]; then \
	    match=equal; else match=different; fi; \
	  echo "$$corner *C_UNIT $$theirs, $$match" >> $(@D)/spef_match.rpt; \
	done
	@python3 scripts/fill_timing_table.py table --dir $(@D) --revision $* \
	  --signoff $(call fill-timing-value,SIGNOFF,$*) --unfilled-def $(call fill-timing-value,UNFILLED,$*) \
	  --modes $(FILL_TIMING_MODES) --corners $(FILL_TIMING_CORNERS) \
	  --flow-corners $(foreach pair,$(FILL_TIMING_FLOW_CORNERS),$(lastword $(subst :, ,$(pair)))) \
	  --tolerance $(FILL_TIMING_TOLERANCE) --recurrence-endpoints '$(RECURRENCE_ENDPOINTS)' \
	  --recurrence-registers $(RECURRENCE_REGISTERS)
	@test -s $@

# The corner SPEFs with fill, for the hand-off's timing views
.PHONY: fill-extract-base fill-extract-eco fill-extract-fast
fill-extract-base fill-extract-eco fill-extract-fast: fill-extract-%: $(FILL_TIMING_DIR)/%/capacitance.rpt

fill-timing-base fill-timing-eco fill-timing-fast: fill-timing-%: $(FILL_TIMING_DIR)/%/fill_timing.csv
	@cat $(FILL_TIMING_DIR)/$*/spef_match.rpt | sed 's/^/SPEF without fill against sign-off, /'
	@cat $(FILL_TIMING_DIR)/$*/runtime_extraction.txt $(FILL_TIMING_DIR)/$*/runtime_timing.txt

fill-timing: fill-timing-base fill-timing-eco fill-timing-fast

fill-timing-check: fill-timing
	@python3 scripts/fill_timing_table.py check $(FILL_TIMING_DIR)/base/fill_timing.csv $(FILL_TIMING_DIR)/eco/fill_timing.csv \
	  $(FILL_TIMING_DIR)/fast/fill_timing.csv

# FAULTS
# Each bad input must fail its check: the grounded DEF without its fill net
# (timed in one mode and corner to save time), the base's figures against
# the ECO's sign-off run, a sign-off figure raised by 5 ps, and a table with
# one figure below zero.
FILL_TIMING_FAULT = $(FILL_TIMING_DIR)/fault

fill-timing-fault: $(FILL_TIMING_DIR)/base/fill_timing.csv
	@rm -rf $(FILL_TIMING_FAULT) && mkdir -p $(FILL_TIMING_FAULT)/unseen $(FILL_TIMING_FAULT)/copy
	@awk '/^SPECIALNETS [0-9]+ ;/ {$$2 = $$2 - 1} \
	      /^ *- fill_ground[ ;]/ {skip = 1} \
	      skip {if (/;[ ]*$$/) skip = 0; next} {print}' \
	  $(call fill-timing-value,GROUNDED,base) > $(FILL_TIMING_FAULT)/unseen/grounded.def
	@test $$(grep -c 'fill_ground' $(FILL_TIMING_FAULT)/unseen/grounded.def) -eq 0 \
	  -a $$(grep -c -- '- fill_ground' $(call fill-timing-value,GROUNDED,base)) -eq 1 \
	  || { echo "fill-timing-fault: no fill_ground net to take out"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory $(FILL_TIMING_FAULT)/unseen/base/fill_timing.csv FILL_TIMING_DIR=$(FILL_TIMING_FAULT)/unseen \
	  FILL_TIMING_GROUNDED_base=$(FILL_TIMING_FAULT)/unseen/grounded.def FILL_TIMING_MODES=func \
	  FILL_TIMING_CORNERS=slow_1p08V_125C > $(FILL_TIMING_FAULT)/unseen.log 2>&1 || status=$$?; \
	grep -e 'FAIL' -e 'does not see' $(FILL_TIMING_FAULT)/unseen.log; \
	if [ $$status -eq 0 ] || ! grep -q 'the extraction does not see the fill' $(FILL_TIMING_FAULT)/unseen.log; then \
	  tail -n 20 $(FILL_TIMING_FAULT)/unseen.log; echo "fill-timing-fault: fill that the extraction misses was not reported"; exit 1; \
	fi; \
	echo "fill-timing-fault: the grounded DEF without its fill net fails, as it should"; \
	rm -f $(FILL_TIMING_FAULT)/unseen/base/*.spef
	@cp $(FILL_TIMING_DIR)/base/*.tsv $(FILL_TIMING_DIR)/base/*.layout $(FILL_TIMING_DIR)/base/capacitance.rpt \
	  $(FILL_TIMING_FAULT)/copy/
	@mkdir -p $(FILL_TIMING_FAULT)/doctored
	@for part in layout parasitics timing; do \
	  ln -s $(abspath $(call fill-timing-value,SIGNOFF,base))/$$part $(FILL_TIMING_FAULT)/doctored/$$part; \
	done
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["figures"]["setup_slack_func_slow_1p08V_125C_ns"] += 0.005; \
	  json.dump(report, open(sys.argv[2], "w"))' \
	  $(call fill-timing-value,SIGNOFF,base)/report.json $(FILL_TIMING_FAULT)/doctored/report.json
	@for item in other:$(call fill-timing-value,SIGNOFF,eco) doctored:$(FILL_TIMING_FAULT)/doctored; do \
	  name=$${item%%:*}; folder=$${item#*:}; status=0; \
	  python3 scripts/fill_timing_table.py table --dir $(FILL_TIMING_FAULT)/copy --revision base --signoff $$folder \
	    --unfilled-def $(call fill-timing-value,UNFILLED,base) --modes $(FILL_TIMING_MODES) --corners $(FILL_TIMING_CORNERS) \
	    --flow-corners $(foreach pair,$(FILL_TIMING_FLOW_CORNERS),$(lastword $(subst :, ,$(pair)))) \
	    --tolerance $(FILL_TIMING_TOLERANCE) --recurrence-endpoints '$(RECURRENCE_ENDPOINTS)' \
	    --recurrence-registers $(RECURRENCE_REGISTERS) > $(FILL_TIMING_FAULT)/$$name.log 2>&1 || status=$$?; \
	  sed -n '/^fill-timing: FAIL/,$$p' $(FILL_TIMING_FAULT)/$$name.log | head -n 6; \
	  if [ $$status -ne 1 ] || ! grep -q 'does not reproduce sign-off' $(FILL_TIMING_FAULT)/$$name.log; then \
	    tail -n 5 $(FILL_TIMING_FAULT)/$$name.log; echo "fill-timing-fault: sign-off run $$name was not rejected"; exit 1; \
	  fi; \
	  echo "fill-timing-fault: the base's figures against sign-off run $$name fail, as they should"; \
	done
	@awk -F, 'NR == 2 {$$NF = "-0.010000"} {print}' OFS=, $(FILL_TIMING_DIR)/base/fill_timing.csv \
	  > $(FILL_TIMING_FAULT)/negative.csv
	@status=0; python3 scripts/fill_timing_table.py check $(FILL_TIMING_FAULT)/negative.csv \
	  > $(FILL_TIMING_FAULT)/negative.log 2>&1 || status=$$?; cat $(FILL_TIMING_FAULT)/negative.log; \
	if [ $$status -ne 1 ]; then echo "fill-timing-fault: a figure below zero was not reported"; exit 1; fi; \
	echo "fill-timing-fault: a figure below zero with fill fails, as it should"
