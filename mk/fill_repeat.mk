# REPEATED FILL
# One level's fill is made twice from the same layout, each time from its
# stamp on, and the two must agree shape for shape: the keep-out nets, the
# metal fill with and without the keep-out, and every fill shape of the GDS.
FILL_REPEAT_LEVEL ?= base
FILL_REPEAT_ROOT  ?= $(BUILD)/fill_repeat
FILL_REPEAT_FILES  = keepout_nets.txt open/metal_shapes.txt metal_shapes.txt fill_shapes.txt
FILL_REPEAT_FIRST  = $(FILL_REPEAT_ROOT)/first/$(FILL_REPEAT_LEVEL)
FILL_REPEAT_SECOND = $(FILL_REPEAT_ROOT)/second/$(FILL_REPEAT_LEVEL)
FILL_REPEAT_FAULT  = $(FILL_REPEAT_ROOT)/fault/$(FILL_REPEAT_LEVEL)

.PHONY: fill-repeat fill-repeat-fault

fill-repeat:
	@case " $(FILL_REVISIONS) " in *" $(FILL_REPEAT_LEVEL) "*) ;; \
	  *) echo "fill-repeat: no level $(FILL_REPEAT_LEVEL) among $(FILL_REVISIONS)"; exit 1;; esac
	@for run in first second; do \
	  rm -rf $(FILL_REPEAT_ROOT)/$$run/$(FILL_REPEAT_LEVEL); \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory FILL_ROOT=$(FILL_REPEAT_ROOT)/$$run \
	    $(FILL_REPEAT_ROOT)/$$run/$(FILL_REPEAT_LEVEL)/$(TOP).gds || exit 1; \
	  echo "fill-repeat: $$run fill of $(FILL_REPEAT_LEVEL) in $$(( $$(date +%s) - start )) s"; \
	done
	@cmp -s $(FILL_REPEAT_FIRST)/inputs.sha256 $(FILL_REPEAT_SECOND)/inputs.sha256 \
	  || { echo "fill-repeat: the inputs changed between the two fills, run again"; exit 1; }
	@status=0; \
	$(PYTHON) scripts/check_fill_repeat.py --first $(FILL_REPEAT_FIRST) --second $(FILL_REPEAT_SECOND) \
	  --files $(FILL_REPEAT_FILES) > $(FILL_REPEAT_ROOT)/$(FILL_REPEAT_LEVEL).rpt 2>&1 || status=$$?; \
	cat $(FILL_REPEAT_ROOT)/$(FILL_REPEAT_LEVEL).rpt; exit $$status

# FAULT
# The second fill with one metal fill shape moved by 0.2 um must fail.
fill-repeat-fault: fill-repeat
	@rm -rf $(FILL_REPEAT_FAULT) && mkdir -p $(FILL_REPEAT_FAULT)/open
	@for file in $(FILL_REPEAT_FILES); do cp $(FILL_REPEAT_SECOND)/$$file $(FILL_REPEAT_FAULT)/$$file || exit 1; done
	@awk 'NR == 2 {$$2 += 200; $$4 += 200} {print}' $(FILL_REPEAT_SECOND)/metal_shapes.txt > $(FILL_REPEAT_FAULT)/metal_shapes.txt
	@status=0; \
	$(PYTHON) scripts/check_fill_repeat.py --first $(FILL_REPEAT_FIRST) --second $(FILL_REPEAT_FAULT) \
	  --files $(FILL_REPEAT_FILES) > $(FILL_REPEAT_FAULT)/check.rpt 2>&1 || status=$$?; \
	cat $(FILL_REPEAT_FAULT)/check.rpt; \
	if [ $$status -ne 1 ] || ! grep -q '^metal_shapes.txt .* FAIL$$' $(FILL_REPEAT_FAULT)/check.rpt; then \
	  echo "fill-repeat-fault: a moved fill shape was not reported (exit $$status)"; exit 1; \
	fi; \
	echo "fill-repeat-fault: a moved fill shape reported"
