# MASKS OF THE SPEED GRADE'S METAL-ONLY REVISION
# The released speed grade's filled GDS is held by per-layer digests that
# are committed, and the metal-only revision is compared with it layer by
# layer. Only the masks that the new routes use, Metal1 to Metal3 and Via1
# and Via2, may differ; the changed nets keep their released wires on Via3
# to Metal5, and every other layer must come out as released.
MASKS_DIR      ?= $(BUILD)/masks
MASKS_RELEASED ?= $(FILL_ROOT)/fast/$(TOP).gds
MASKS_NEW      ?= $(FILL_ROOT)/fast_eco/$(TOP).gds
MASKS_DIGESTS   = fast_eco/released_fast.digests
MASKS_NAMES     = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASKS_FREE      = Metal1 Via1 Metal2 Via2 Metal3
MASKS_THREADS   = 4
MASKS_PYTHON    = timeout 1800 $(PYTHON)
MASKS_FAULT     = $(MASKS_DIR)/fault

# A GDS is read only once its fill stage has finished.
masks-ready = test -s $(1) && test -f $(dir $(1))fill.rpt \
  || { echo "masks: $(1) is missing or its fill has not finished"; exit 1; }

MASKS_DIGEST = $(MASKS_PYTHON) scripts/gds_digest.py --top $(TOP) --layer-names $(MASKS_NAMES)
MASKS_XOR    = $(MASKS_PYTHON) scripts/mask_xor.py --top $(TOP) --layer-names $(MASKS_NAMES) \
               --free $(MASKS_FREE) --threads $(MASKS_THREADS)

.PHONY: fast-digests fast-digests-check fast-digests-fault fast-eco-xor fast-eco-xor-fault

# DIGESTS
# The committed file is written again only when the speed grade is released
# anew.
fast-digests:
	@$(call masks-ready,$(MASKS_RELEASED))
	@start=$$(date +%s); \
	$(MASKS_DIGEST) --gds $(MASKS_RELEASED) --generator 'make fast-digests (scripts/gds_digest.py) from $(MASKS_RELEASED)' \
	  --out $(MASKS_DIGESTS).new || { rm -f $(MASKS_DIGESTS).new; exit 1; }; \
	mv $(MASKS_DIGESTS).new $(MASKS_DIGESTS); \
	echo "fast-digests: $(MASKS_DIGESTS) in $$(( $$(date +%s) - start )) s"

fast-digests-check:
	@$(call masks-ready,$(MASKS_RELEASED))
	@mkdir -p $(MASKS_DIR)
	@status=0; \
	$(MASKS_DIGEST) --gds $(MASKS_RELEASED) --check $(MASKS_DIGESTS) > $(MASKS_DIR)/digests.rpt 2>&1 || status=$$?; \
	cat $(MASKS_DIR)/digests.rpt; exit $$status

# XOR
fast-eco-xor:
	@$(call masks-ready,$(MASKS_RELEASED))
	@$(call masks-ready,$(MASKS_NEW))
	@mkdir -p $(MASKS_DIR)
	$(MASKS_XOR) --released $(MASKS_RELEASED) --new $(MASKS_NEW) --report $(MASKS_DIR)/fast_eco_xor.rpt

# FAULTS
# Copies of the released GDS with shapes of the top cell moved by 0.2 um.
# One Metal3 wire moved must fail the digest check on Metal3 alone. One Activ
# fill square, one Metal4 wire and one TopMetal1 strap moved must fail the XOR
# on all three, while the moved Metal3 wire alone passes it as a change of the
# free stack.
masks-moved = $(MASKS_PYTHON) scripts/gds_move_shape.py --gds $(MASKS_RELEASED) --top $(TOP) $(2) --out $(1) > /dev/null

fast-digests-fault:
	@$(call masks-ready,$(MASKS_RELEASED))
	@rm -rf $(MASKS_FAULT)/digests && mkdir -p $(MASKS_FAULT)/digests
	@$(call masks-moved,$(MASKS_FAULT)/digests/metal3.gds,--move 30 0 0.2 0)
	@status=0; \
	$(MASKS_DIGEST) --gds $(MASKS_FAULT)/digests/metal3.gds --check $(MASKS_DIGESTS) \
	  > $(MASKS_FAULT)/digests/check.rpt 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || [ "$$(grep -c 'FAIL differs$$' $(MASKS_FAULT)/digests/check.rpt)" != 1 ] \
	   || ! grep -q '^30/0 .* FAIL differs$$' $(MASKS_FAULT)/digests/check.rpt; then \
	  cat $(MASKS_FAULT)/digests/check.rpt; \
	  echo "fast-digests-fault: the moved Metal3 wire was not reported alone (exit $$status)"; exit 1; \
	fi; \
	grep 'FAIL' $(MASKS_FAULT)/digests/check.rpt; echo "fast-digests-fault: the moved Metal3 wire reported"
	@rm -f $(MASKS_FAULT)/digests/metal3.gds

fast-eco-xor-fault:
	@$(call masks-ready,$(MASKS_RELEASED))
	@rm -rf $(MASKS_FAULT)/xor && mkdir -p $(MASKS_FAULT)/xor
	@$(call masks-moved,$(MASKS_FAULT)/xor/frozen.gds,--move 1 22 0.2 0 --move 50 0 0.2 0 --move 126 0 0.2 0)
	@status=0; \
	$(MASKS_XOR) --released $(MASKS_RELEASED) --new $(MASKS_FAULT)/xor/frozen.gds \
	  --report $(MASKS_FAULT)/xor/frozen.rpt > /dev/null 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^1/22 .* FAIL$$' $(MASKS_FAULT)/xor/frozen.rpt \
	   || ! grep -q '^50/0 .* FAIL$$' $(MASKS_FAULT)/xor/frozen.rpt \
	   || ! grep -q '^126/0 .* FAIL$$' $(MASKS_FAULT)/xor/frozen.rpt; then \
	  cat $(MASKS_FAULT)/xor/frozen.rpt; \
	  echo "fast-eco-xor-fault: the moved Activ, Metal4 and TopMetal1 shapes were not all reported (exit $$status)"; exit 1; \
	fi; \
	grep ' differs: \|^mask-xor' $(MASKS_FAULT)/xor/frozen.rpt; \
	echo "fast-eco-xor-fault: the moved Activ, Metal4 and TopMetal1 shapes reported"
	@$(call masks-moved,$(MASKS_FAULT)/xor/metal3.gds,--move 30 0 0.2 0)
	@status=0; \
	$(MASKS_XOR) --released $(MASKS_RELEASED) --new $(MASKS_FAULT)/xor/metal3.gds \
	  --report $(MASKS_FAULT)/xor/metal3.rpt > /dev/null 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^30/0 .* differs$$' $(MASKS_FAULT)/xor/metal3.rpt; then \
	  cat $(MASKS_FAULT)/xor/metal3.rpt; \
	  echo "fast-eco-xor-fault: the moved Metal3 wire did not pass as a change of the free stack (exit $$status)"; exit 1; \
	fi; \
	grep ' differs: \|^mask-xor' $(MASKS_FAULT)/xor/metal3.rpt; \
	echo "fast-eco-xor-fault: the moved Metal3 wire passes as a change of the free stack"
	@rm -f $(MASKS_FAULT)/xor/frozen.gds $(MASKS_FAULT)/xor/metal3.gds
