# SIGN-OFF
# Rebuilds the four levels to GDS with their fill, the base, its
# functional ECO, the speed grade and its metal-only revision, runs the
# sign-off command on each in turn, then every own script on each layout,
# the timing with fill and the mask checks, and fails if any of them
# failed. SIGNOFF_ARGS takes --record.
SIGNOFF_OUT      ?= $(BUILD)/signoff/$(TOP)
SIGNOFF_ECO_OUT  ?= $(BUILD)/signoff/$(TOP)_eco
SIGNOFF_FAST_OUT ?= $(BUILD)/signoff/$(TOP)_fast
SIGNOFF_FAST_ECO_OUT ?= $(BUILD)/signoff/$(TOP)_fast_eco
SIGNOFF_ARGS     ?=

.PHONY: signoff signoff-scripts signoff-eco-scripts signoff-fast-scripts signoff-fast-eco-scripts

signoff: flow-final eco-src leakage-layout leakage-gds leakage-synth fast-final fill-base fill-eco fill-fast \
         fast-eco-src fast-eco-layout fast-eco-synth fill-fast-eco
	@status=0; \
	signoff run signoff/$(TOP).toml -j 8 --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/$(TOP)_eco.toml -j 8 --out $(SIGNOFF_ECO_OUT) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/$(TOP)_fast.toml -j 8 --out $(SIGNOFF_FAST_OUT) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/$(TOP)_fast_eco.toml -j 8 --out $(SIGNOFF_FAST_ECO_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k signoff-scripts signoff-eco-scripts signoff-fast-scripts signoff-fast-eco-scripts || status=1; \
	$(MAKE) --no-print-directory fill-timing-check FILL_TIMING_SIGNOFF_base=$(SIGNOFF_OUT) \
	  FILL_TIMING_SIGNOFF_eco=$(SIGNOFF_ECO_OUT) FILL_TIMING_SIGNOFF_fast=$(SIGNOFF_FAST_OUT) || status=1; \
	$(MAKE) --no-print-directory fill-timing-fast-eco-check FILL_TIMING_SIGNOFF_fast_eco=$(SIGNOFF_FAST_ECO_OUT) || status=1; \
	exit $$status

signoff-scripts: check-floorplan check-supplies checks checks-placed clock-report bridge-proof refusal-window \
                 bridge-stress

signoff-eco-scripts: leakage-equivalence leakage-clock-report leakage-clock-wires leakage-frozen-grid leakage-recurrence \
                     leakage-scan-shift eco-bridge-proof

signoff-fast-scripts: fast-scripts fast-bridge-proof

signoff-fast-eco-scripts: fast-eco-scripts fast-digests-check fast-eco-xor fill-repeat fast-eco-bridge-proof \
                          survivors

# The power feeds follow the TopMetal1 straps of the routed layout. Run this
# after a change of outline or grid, and commit the result.
.PHONY: power-sources
power-sources: flow-final
	python3 scripts/power_sources.py --def $(BUILD)/flow/final/$(TOP).def --out signoff/$(TOP).power.toml

# SIGN-OFF EXCERPTS FOR THE HAND-OFF
# Each revision's hand-off folder gets its sign-off report and a summary of
# its verdict, checks and figures. Without a sign-off run this fails.
.PHONY: handoff-reports
handoff-reports:
	@for level in base:$(SIGNOFF_OUT) eco:$(SIGNOFF_ECO_OUT) fast:$(SIGNOFF_FAST_OUT) fast_eco:$(SIGNOFF_FAST_ECO_OUT); do \
	  folder=$(BUILD)/handoff/$${level%%:*}; report=$${level#*:}/report.json; \
	  test -s $$report || { echo "handoff-reports: no $$report"; exit 1; }; \
	  test -d $$folder || { echo "handoff-reports: no $$folder, run make handoff first"; exit 1; }; \
	  cp $$report $$folder/signoff_report.json; \
	  python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); \
	    print("name", r["name"]); print("verdict", r["verdict"]); \
	    [print("check", name, check["status"]) for name, check in r["checks"].items()]; \
	    [print("figure", name, value) for name, value in r["figures"].items()]' \
	    $$report > $$folder/signoff_summary.txt || exit 1; \
	  echo "handoff-reports: $$folder/signoff_summary.txt ($$(sed -n 2p $$folder/signoff_summary.txt))"; \
	done
