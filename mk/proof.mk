# BRIDGE PROOF
# The APB side of the bridge is proved with both synchronizer outputs free.
# An acknowledge seen in APB_WAIT ends the transfer with the held error,
# whatever the reset flag. A transfer is refused only from APB_START or, one
# edge after the flag, from APB_FLAG.
PROOF_DIR     := $(BUILD)/proof
PROOF_FILES   := tests/formal/bridge_flag.sby tests/formal/dpd_apb_bridge_props.sv
PROOF_SBY     := timeout 120 sby -j 1 -f
PROOF_FAULT   := tests/faults/bridge_flag_priority.patch
PROOF_FAILURE := bridge-proof: a transfer is refused outside APB_START and APB_FLAG

.PHONY: bridge-proof eco-bridge-proof fast-bridge-proof fast-eco-bridge-proof bridge-proof-fault

# Arguments: the RTL folder and the run folder.
# Each failed assertion prints its own line, and anything short of a PASS
# from both the base case and the induction fails.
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
  names=$$(sed -n 's/^.*summary: *failed assertion .*\.\([a-z_]*\) at .*$$/\1/p' $(2)/sby.log | awk '!seen[$$0]++'); \
  test -n "$$names" || echo "bridge-proof: a counterexample without a named assertion, see $(2)/sby.log"; \
  for name in $$names; do \
    case $$name in \
      ack_ends_wait) echo "bridge-proof: an acknowledge seen in APB_WAIT does not end the transfer with the held error" ;; \
      flag_in_wait_holds_request) echo "bridge-proof: a reset flag seen alone in APB_WAIT does not hold the request into APB_FLAG" ;; \
      flag_state_ends_transfer) echo "bridge-proof: APB_FLAG does not end the transfer at its next edge" ;; \
      flag_refuses_start) echo "bridge-proof: a reset flag seen in APB_START does not refuse the transfer" ;; \
      refusal_only_from_start_or_flag_state) echo "$(PROOF_FAILURE)" ;; \
      req_only_in_wait_or_flag) echo "bridge-proof: req is set outside APB_WAIT and APB_FLAG" ;; \
      flag_released_with_request_low) echo "bridge-proof: the reset flag is released while req is high" ;; \
      *) echo "bridge-proof: $$name fails" ;; \
    esac; \
  done; \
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
# A copy whose APB_WAIT refuses on the reset flag ahead of the acknowledge,
# as the released bridge did, must give the failure line.
bridge-proof-fault: rtl/dpd_apb_bridge.sv rtl/dpd_sync.sv $(PROOF_FILES) $(PROOF_FAULT)
	rm -rf $(PROOF_DIR)/fault && mkdir -p $(PROOF_DIR)/fault
	cp -r rtl $(PROOF_DIR)/fault/
	patch -p1 --batch --forward -d $(PROOF_DIR)/fault < $(PROOF_FAULT)
	@status=0; ( $(call bridge-proof,$(PROOF_DIR)/fault/rtl,$(PROOF_DIR)/fault/run) ) > $(PROOF_DIR)/fault/proof.log 2>&1 \
	  || status=$$?; \
	cat $(PROOF_DIR)/fault/proof.log; \
	if [ $$status -eq 0 ] || ! grep -qxF '$(PROOF_FAILURE)' $(PROOF_DIR)/fault/proof.log; then \
	  echo "bridge-proof-fault: the proof did not reject the reset flag taken ahead of the acknowledge (exit $$status)"; exit 1; \
	fi; \
	echo "bridge-proof-fault: the proof rejected the reset flag taken ahead of the acknowledge, as it must"
