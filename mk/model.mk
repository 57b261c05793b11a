# REFERENCE MODEL
MODEL_BUILD := $(BUILD)/model
MODEL_PYTHON := PYTHONPYCACHEPREFIX=$(abspath $(MODEL_BUILD))/pycache python3

.PHONY: cases model-test

cases:
	$(MODEL_PYTHON) model/gen_cases.py

model-test:
	$(MODEL_PYTHON) model/test_model.py
