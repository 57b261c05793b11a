# FROZEN GRID AND MACROS OF THE ECO
# The ECO's DEF against the base's: supply wiring and macro places.
FROZEN_GRID_CHECK = python3 scripts/check_frozen_grid.py --base $(BUILD)/flow/final/$(TOP).def \
                    --macro $(MACRO_MASTER)
FROZEN_GRID_FAULT = $(ECO_OUT)/fault/grid_moved.def

.PHONY: leakage-frozen-grid leakage-frozen-grid-fault

leakage-frozen-grid: leakage-layout
	$(FROZEN_GRID_CHECK) --eco $(ECO_OUT)/final/$(TOP).def

# A copy whose first TopMetal1 strap has moved by 1 um must fail.
leakage-frozen-grid-fault: leakage-layout
	@mkdir -p $(dir $(FROZEN_GRID_FAULT))
	awk '!done && /TopMetal1 [0-9]+ \+ SHAPE STRIPE \( [0-9]+ / { \
	       for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += 1000; break }; done = 1 } { print }' \
	  $(ECO_OUT)/final/$(TOP).def > $(FROZEN_GRID_FAULT)
	@! cmp -s $(ECO_OUT)/final/$(TOP).def $(FROZEN_GRID_FAULT) || { echo "leakage-frozen-grid-fault: no fault made"; exit 1; }
	@status=0; $(FROZEN_GRID_CHECK) --eco $(FROZEN_GRID_FAULT) > $(FROZEN_GRID_FAULT).log 2>&1 || status=$$?; \
	grep '^FAIL' $(FROZEN_GRID_FAULT).log || true; \
	if [ $$status -ne 1 ]; then echo "leakage-frozen-grid-fault: the moved strap was not found (exit $$status)"; exit 1; fi; \
	echo "leakage-frozen-grid-fault: the moved strap fails the check, as it should"
