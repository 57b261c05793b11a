# BRIDGE PROOF
# The APB side of the bridge is proved with both synchronizer outputs free.
# A reset flag seen in APB_START or APB_WAIT must end the transfer with
# PSLVERR, whatever the acknowledge.
PROOF_DIR     := $(BUILD)/proof
PROOF_FILES   := tests/formal/bridge_flag.sby tests/formal/dpd_apb_bridge_props.sv
PROOF_SBY     := timeout 120 sby -j 1 -f
PROOF_FAULT   := tests/faults/bridge_ack_priority.patch
PROOF_FAILURE := bridge-proof: the reset flag does not end the transfer with PSLVERR

.PHONY: bridge-proof eco-bridge-proof fast-bridge-proof fast-eco-bridge-proof bridge-proof-fault

# Arguments: the RTL folder and the run folder.
# A counterexample to the flag property gives the failure line, and anything
# short of a PASS from both the base case and the induction fails.
define bridge-proof
rm -rf $(2) && mkdir -p $(2)/rtl && \
cp $(1)/dpd_apb_bridge.sv $(1)/dpd_sync.sv $(2)/rtl/ && cp $(PROOF_FILES) $(2)/ || exit 1; \
start=$$(date +%s%N); status=0; \
( cd $(2) && $(PROOF_SBY) -d work bridge_flag.sby ) > $(2)/sby.log 2>&1 || status=$$?; \
seconds=$$(( ($$(date +%s%N) - start) / 1000000 )); seconds=$$(printf '%d.%03d' $$((seconds / 1000)) $$((seconds % 1000))); \
result=$$(awk 'NR == 1 {print $$1}' $(2)/work/status 2>/dev/null); \
if [ $$status -eq 0 ] && [ "$$result" = PASS ] && grep -q 'successful proof by k-induction' $(2)/sby.log; then \
  echo "bridge-proof: PASS for $(1)/dpd_apb_bridge.sv by k-induction in $$seconds s"; \
elif [ $$status -eq 2 ] && [ "$$result" = FAIL ] && grep -q 'counterexample trace \[basecase\]' $(2)/sby.log; then \
  grep -E 'summary: +(counterexample trace|failed assertion)' $(2)/sby.log | sed 's/^.*summary: */  /'; \
  if grep -q 'failed assertion .*flag_ends_transfer' $(2)/sby.log; then \
    echo "$(PROOF_FAILURE)"; \
  else \
    echo "bridge-proof: req is set outside APB_WAIT"; \
  fi; \
  exit 1; \
else \
  tail -n 20 $(2)/sby.log; \
  echo "bridge-proof: no proof result for $(1)/dpd_apb_bridge.sv (sby exit $$status, status '$$result'), see $(2)/sby.log"; \
  exit 1; \
fi
endef

bridge-proof: rtl/dpd_apb_bridge.sv rtl/dpd_sync.sv $(PROOF_FILES)
	@$(call bridge-proof,rtl,$(PROOF_DIR)/base)

eco-bridge-proof: $(ECO_SRC)/design.json $(PROOF_FILES)
	@$(call bridge-proof,$(ECO_SRC)/rtl,$(PROOF_DIR)/eco)

fast-bridge-proof: $(FAST_SRC)/design.json $(PROOF_FILES)
	@$(call bridge-proof,$(FAST_SRC)/rtl,$(PROOF_DIR)/fast)

fast-eco-bridge-proof: $(FAST_ECO_SRC)/design.json $(PROOF_FILES)
	@$(call bridge-proof,$(FAST_ECO_SRC)/rtl,$(PROOF_DIR)/fast_eco)

# FAULT
# The released RTL with the acknowledge taken ahead of the reset flag must
# give the failure line.
bridge-proof-fault: rtl/dpd_apb_bridge.sv rtl/dpd_sync.sv $(PROOF_FILES) $(PROOF_FAULT)
	rm -rf $(PROOF_DIR)/fault && mkdir -p $(PROOF_DIR)/fault
	cp -r rtl $(PROOF_DIR)/fault/
	patch -p1 --batch --forward -d $(PROOF_DIR)/fault < $(PROOF_FAULT)
	@status=0; ( $(call bridge-proof,$(PROOF_DIR)/fault/rtl,$(PROOF_DIR)/fault/run) ) > $(PROOF_DIR)/fault/proof.log 2>&1 \
	  || status=$$?; \
	cat $(PROOF_DIR)/fault/proof.log; \
	if [ $$status -eq 0 ] || ! grep -qxF '$(PROOF_FAILURE)' $(PROOF_DIR)/fault/proof.log; then \
	  echo "bridge-proof-fault: the proof did not reject the acknowledge taken ahead of the reset flag (exit $$status)"; exit 1; \
	fi; \
	echo "bridge-proof-fault: the proof rejected the acknowledge taken ahead of the reset flag, as it must"
