# STRUCTURAL AND TIMING CHECKS
CHECKS_BUILD    := $(BUILD)/checks
CHECKS_NETLIST  := $(BUILD)/flow/synth/$(TOP).v
CHECKS_PLACED   := $(BUILD)/flow/place/$(TOP).odb
CHECKS_DEF      := $(BUILD)/flow/place/$(TOP).def
CHECKS_CHAINS   := $(BUILD)/flow/scan_chains.tsv
CHECKS_SDC      := constraints/$(TOP)_func.sdc
CHECKS_PYTHON   := PYTHONDONTWRITEBYTECODE=1 timeout 120 python3
CHECKS_OPENROAD := timeout 120 openroad -threads 4 -no_splash -exit

# Kit files and limits come from the layout settings, which are read after
# this file, so they are expanded only in recipes.
CHECKS_KIT_ENV = DESIGN=$(TOP) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEF=$(MACRO_LEF) \
                 SLOW_LIBS="$(SLOW_LIBS)" WIRE_RC=$(WIRE_RC)

.PHONY: check-macro-enables check-reset-sync recurrence-slack recurrence-slack-placed \
        check-structure-faults recurrence-slack-fault

# RESET STRUCTURE
check-macro-enables check-reset-sync: check-%: $(CHECKS_NETLIST)
	@mkdir -p $(CHECKS_BUILD)/structure
	@$(CHECKS_PYTHON) scripts/check_reset_structure.py $* --netlist $< --top $(TOP) --liberty $(SLOW_LIBS) \
	  > $(CHECKS_BUILD)/structure/$*.log 2>&1; \
	status=$$?; cat $(CHECKS_BUILD)/structure/$*.log; exit $$status

# Each copy carries one fault that the checks must report: an asynchronous
# reset on a macro enable register, an asynchronous clear on the first stage
# of the clk reset synchronizer, the reset flag taken past the first stage of
# its pclk synchronizer and of its clk synchronizer, and the acknowledge
# cleared by the clk-domain reset.
CHECKS_FAULTS := $(CHECKS_BUILD)/structure/macro_enable_reset.v $(CHECKS_BUILD)/structure/clk_sync_clear.v \
                 $(CHECKS_BUILD)/structure/flag_bypass.v $(CHECKS_BUILD)/structure/open_bypass.v \
                 $(CHECKS_BUILD)/structure/ack_clk_reset.v

$(CHECKS_BUILD)/structure/macro_enable_reset.v: $(CHECKS_NETLIST)
	@mkdir -p $(@D)
	awk '/u_band0\.u_tap0\.macro_enable\$$/ {found = 1} \
	     found && /\.RESET_B\(/ {sub(/\.RESET_B\([^)]*\)/, ".RESET_B(rst_n)"); found = 0} {print}' $< > $@
	! cmp -s $< $@

$(CHECKS_BUILD)/structure/clk_sync_clear.v: $(CHECKS_NETLIST)
	@mkdir -p $(@D)
	awk '/u_clk_reset\.stage1\$$/ {found = 1} \
	     found && /\.RESET_B\(/ {sub(/\.RESET_B\([^)]*\)/, ".RESET_B(rst_n)"); found = 0} {print}' $< > $@
	! cmp -s $< $@

$(CHECKS_BUILD)/structure/flag_bypass.v: $(CHECKS_NETLIST)
	@mkdir -p $(@D)
	awk 'NR == FNR {if (/u_flag_sync\.meta\$$/) meta = 1; \
	                if (meta && match($$0, /\.D\(.*\)/)) {net = substr($$0, RSTART + 3, RLENGTH - 4); meta = 0}; next} \
	     /u_flag_sync\.q\$$/ {found = 1} \
	     found && match($$0, /\.D\(.*\)/) {$$0 = substr($$0, 1, RSTART - 1) ".D(" net ")" substr($$0, RSTART + RLENGTH); found = 0} \
	     {print}' $< $< > $@
	! cmp -s $< $@

$(CHECKS_BUILD)/structure/open_bypass.v: $(CHECKS_NETLIST)
	@mkdir -p $(@D)
	awk 'NR == FNR {if (/u_open_sync\.meta\$$/) meta = 1; \
	                if (meta && match($$0, /\.D\(.*\)/)) {net = substr($$0, RSTART + 3, RLENGTH - 4); meta = 0}; next} \
	     /u_open_sync\.q\$$/ {found = 1} \
	     found && match($$0, /\.D\(.*\)/) {$$0 = substr($$0, 1, RSTART - 1) ".D(" net ")" substr($$0, RSTART + RLENGTH); found = 0} \
	     {print}' $< $< > $@
	! cmp -s $< $@

# The acknowledge takes the clear of the request synchronizer, which is the
# clk-domain reset.
$(CHECKS_BUILD)/structure/ack_clk_reset.v: $(CHECKS_NETLIST)
	@mkdir -p $(@D)
	awk 'NR == FNR {if (/u_req_sync\.meta\$$/) meta = 1; \
	                if (meta && match($$0, /\.RESET_B\(.*\)/)) {net = substr($$0, RSTART + 9, RLENGTH - 10); meta = 0}; next} \
	     /u_bridge\.ack\$$/ {found = 1} \
	     found && match($$0, /\.RESET_B\(.*\)/) {$$0 = substr($$0, 1, RSTART - 1) ".RESET_B(" net ")" substr($$0, RSTART + RLENGTH); found = 0} \
	     {print}' $< $< > $@
	! cmp -s $< $@

check-structure-faults: $(CHECKS_FAULTS)
	@set -e; \
	for item in macro-enables:macro_enable_reset reset-sync:clk_sync_clear reset-sync:flag_bypass \
	            reset-sync:open_bypass reset-sync:ack_clk_reset; do \
	  check=$${item%%:*}; name=$${item#*:}; log=$(CHECKS_BUILD)/structure/$$name.log; \
	  status=0; \
	  $(CHECKS_PYTHON) scripts/check_reset_structure.py $$check --netlist $(CHECKS_BUILD)/structure/$$name.v \
	    --top $(TOP) --liberty $(SLOW_LIBS) > $$log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL ' $$log; then \
	    cat $$log; echo "$$name: the $$check check did not report the fault (exit $$status)"; exit 1; \
	  fi; \
	  echo "$$name: reported by the $$check check"; grep '^FAIL ' $$log; \
	done

# RECURRENCE SLACK
# Four accumulators of 32-bit write data.
RECURRENCE_REGISTERS := 128

# Arguments: the design variable, the SDC and the name of the log and report.
recurrence-command = $(CHECKS_KIT_ENV) $(1) SDC=$(2) REPORT=$(CHECKS_BUILD)/recurrence/$(3).rpt \
  RECURRENCE_ENDPOINTS='$(RECURRENCE_ENDPOINTS)' RECURRENCE_REGISTERS=$(RECURRENCE_REGISTERS) \
  RECURRENCE_SLACK_MIN=$(RECURRENCE_SLACK_MIN) \
  $(CHECKS_OPENROAD) scripts/recurrence_slack.tcl > $(CHECKS_BUILD)/recurrence/$(3).log 2>&1

recurrence-slack: $(CHECKS_NETLIST)
	@mkdir -p $(CHECKS_BUILD)/recurrence
	@$(call recurrence-command,NETLIST=$<,$(CHECKS_SDC),synth); \
	status=$$?; grep -v '^\[INFO' $(CHECKS_BUILD)/recurrence/synth.log; exit $$status

recurrence-slack-placed: $(CHECKS_PLACED)
	@mkdir -p $(CHECKS_BUILD)/recurrence
	@test -s $(CHECKS_DEF) || { echo "recurrence-slack-placed: no $(CHECKS_DEF)"; exit 1; }
	@$(call recurrence-command,PLACED_DEF=$(CHECKS_DEF),$(CHECKS_SDC),placed); \
	status=$$?; grep -v '^\[INFO' $(CHECKS_BUILD)/recurrence/placed.log; exit $$status

# The same netlist with a 5 ns clock must miss the 2.5 ns margin.
$(CHECKS_BUILD)/recurrence/fast_clock.sdc: $(CHECKS_SDC)
	@mkdir -p $(@D)
	sed 's/^\(create_clock -name clk -period\) 7\.2727 /\1 5.0 /' $< > $@
	! cmp -s $< $@

recurrence-slack-fault: $(CHECKS_NETLIST) $(CHECKS_BUILD)/recurrence/fast_clock.sdc
	@status=0; \
	$(call recurrence-command,NETLIST=$<,$(CHECKS_BUILD)/recurrence/fast_clock.sdc,fast_clock) || status=$$?; \
	grep -v '^\[INFO' $(CHECKS_BUILD)/recurrence/fast_clock.log; \
	if [ $$status -ne 1 ] || ! grep -q '^recurrence-slack: FAIL$$' $(CHECKS_BUILD)/recurrence/fast_clock.log; then \
	  echo "recurrence-slack: the 5 ns clock was not reported (exit $$status)"; exit 1; \
	fi; \
	echo "recurrence-slack: 5 ns clock reported"

# PLACED NETLIST
# The layout is passed as DEF, and the netlist for simulation is written from it.
$(CHECKS_BUILD)/scan/$(TOP).v: $(CHECKS_PLACED)
	@mkdir -p $(@D)
	@test -s $(CHECKS_DEF) || { echo "no $(CHECKS_DEF)"; exit 1; }
	@$(CHECKS_KIT_ENV) PLACED_DEF=$(CHECKS_DEF) PLACED_NETLIST=$@ \
	  $(CHECKS_OPENROAD) scripts/placed_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -20 $(@D)/netlist.log; rm -f $@; exit 1; }

# The scan input of the flip-flop at chain 3, position 100 is tied low.
$(CHECKS_BUILD)/scan/fault/$(TOP).v: $(CHECKS_BUILD)/scan/$(TOP).v $(CHECKS_CHAINS)
	@mkdir -p $(@D)
	@name=$$(awk -F'\t' '$$1 == 3 && $$2 == 100 {gsub(/\\/, "", $$3); print $$3}' $(CHECKS_CHAINS)); \
	test -n "$$name" || { echo "no flip-flop at chain 3, position 100"; exit 1; }; \
	echo "breaking the scan input of $$name"; \
	name="$$name" awk '$$2 == "\\" ENVIRON["name"] {found = 1} \
	  found && /\.SCD\(/ {sub(/\.SCD\([^)]*\)/, ".SCD(1\047b0)"); found = 0} {print}' $< > $@
	! cmp -s $< $@

# GROUPS
.PHONY: checks checks-placed checks-faults
checks: xcheck xcheck-netlist check-macro-enables check-reset-sync recurrence-slack
checks-placed: scan-shift xcheck-placed recurrence-slack-placed
checks-faults: xcheck-fault check-structure-faults recurrence-slack-fault scan-shift-fault
