# REFERENCE MODEL
MODEL_BUILD := $(BUILD)/model
MODEL_PYTHON := PYTHONPYCACHEPREFIX=$(abspath $(MODEL_BUILD))/pycache python3

.PHONY: cases model-test

cases:
	$(MODEL_PYTHON) model/gen_cases.py

model-test:
	$(MODEL_PYTHON) model/test_model.py

# REFUSAL WINDOW
# The capture edges that the interface specification gives for transfers
# around a clk-domain reset, against the model at both clk periods.
.PHONY: refusal-window refusal-window-fault

refusal-window:
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) model/refusal_window.py --jobs 4 > $(MODEL_BUILD)/refusal_window.log 2>&1 \
	  || { tail -n 15 $(MODEL_BUILD)/refusal_window.log; exit 1; }
	@tail -n 2 $(MODEL_BUILD)/refusal_window.log

# A window that ends one edge late must be rejected.
refusal-window-fault:
	@mkdir -p $(MODEL_BUILD)
	@if $(MODEL_PYTHON) model/refusal_window.py --jobs 4 --shift 1 > $(MODEL_BUILD)/refusal_window_fault.log 2>&1; then \
	  tail -n 2 $(MODEL_BUILD)/refusal_window_fault.log; echo "refusal-window-fault: the late window was accepted"; exit 1; \
	fi; \
	grep -q '^refusal-window: FAIL$$' $(MODEL_BUILD)/refusal_window_fault.log \
	  || { tail -n 5 $(MODEL_BUILD)/refusal_window_fault.log; echo "refusal-window-fault: failed for another reason"; exit 1; }; \
	grep '^refusal-window: ' $(MODEL_BUILD)/refusal_window_fault.log | head -n 2; \
	echo "refusal-window-fault: the late window was rejected"
