# CONTINUOUS INTEGRATION
# The test command of the README. Each step stops the run on failure.
CI_OUT := $(BUILD)/ci

.PHONY: ci ci-function ci-eco-function ci-fast-function ci-fast-eco-function ci-fill check-supplies

# The hand-off steps build both released revisions to GDS and fill them,
# two fill stages side by side, and then write and check their hand-off
# views, once on the real folder and once on a broken copy.
# The speed grade goes through placement, its floorplan check and the early
# sign-off on its placed design.
CI_STEPS := ci-function ci-eco-function ci-fast-function ci-fast-eco-function refusal-window refusal-window-fault \
            bridge-proof bridge-proof-fault bridge-stress bridge-stress-fault survivors survivors-fault unit flow-place check-floorplan check-floorplan-fault check-supplies \
            equivalence early checks checks-placed fast-place fast-check-floorplan fast-early \
            ci-fill handoff-released check-handoff-fault

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants,faults -j 8 --out $(CI_OUT)/function

ci-eco-function: eco-src
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench,coverage,mutants,faults -j 8 --out $(CI_OUT)/eco_function

ci-fast-function: fast-src
	signoff run signoff/$(TOP)_fast.toml --only lock,design,bench,coverage,mutants,faults -j 8 --out $(CI_OUT)/fast_function

ci-fast-eco-function: fast-eco-src
	signoff run signoff/$(TOP)_fast_eco.toml --only lock,design,bench,coverage,mutants,faults -j 8 --out $(CI_OUT)/fast_eco_function

check-supplies: $(BUILD)/flow/place/$(TOP).odb
	python3 scripts/check_supplies.py --def $(BUILD)/flow/place/$(TOP).def --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)

ci-fill: flow-final leakage-layout leakage-gds
	$(MAKE) --no-print-directory -j 2 fill-base fill-eco
