# SIGN-OFF
# Rebuilds the layout to GDS, runs the sign-off command and then every own
# script, and fails if any of them failed. SIGNOFF_ARGS takes --record.
SIGNOFF_OUT  ?= $(BUILD)/signoff/$(TOP)
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-scripts

signoff: flow-final
	@status=0; \
	signoff run signoff/$(TOP).toml -j 8 --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k signoff-scripts || status=1; \
	exit $$status

signoff-scripts: check-floorplan check-supplies checks checks-placed clock-report

# The power feeds follow the TopMetal1 straps of the routed layout. Run this
# after a change of outline or grid, and commit the result.
.PHONY: power-sources
power-sources: flow-final
	python3 scripts/power_sources.py --def $(BUILD)/flow/final/$(TOP).def --out signoff/$(TOP).power.toml
