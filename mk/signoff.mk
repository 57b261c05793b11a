# SIGN-OFF
# Rebuilds both revisions to GDS, the base and its functional ECO, runs the
# sign-off command on each in turn and then every own script on both
# layouts, and fails if any of them failed. SIGNOFF_ARGS takes --record.
SIGNOFF_OUT     ?= $(BUILD)/signoff/$(TOP)
SIGNOFF_ECO_OUT ?= $(BUILD)/signoff/$(TOP)_eco
SIGNOFF_ARGS    ?=

.PHONY: signoff signoff-scripts signoff-eco-scripts

signoff: flow-final eco-src leakage-layout leakage-gds leakage-synth
	@status=0; \
	signoff run signoff/$(TOP).toml -j 8 --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/$(TOP)_eco.toml -j 8 --out $(SIGNOFF_ECO_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k signoff-scripts signoff-eco-scripts || status=1; \
	exit $$status

signoff-scripts: check-floorplan check-supplies checks checks-placed clock-report

signoff-eco-scripts: leakage-equivalence leakage-clock-report leakage-clock-wires leakage-frozen-grid leakage-recurrence \
                     leakage-scan-shift

# The power feeds follow the TopMetal1 straps of the routed layout. Run this
# after a change of outline or grid, and commit the result.
.PHONY: power-sources
power-sources: flow-final
	python3 scripts/power_sources.py --def $(BUILD)/flow/final/$(TOP).def --out signoff/$(TOP).power.toml
