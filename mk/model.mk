# =============================================================================
# model.mk   Reference model: coefficients, test cases, self-checks
# =============================================================================

MODEL_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../model)
MODEL_LOGS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../build/model)
PYTHON     ?= python3

# Keep compiled caches out of the checkout.
export PYTHONDONTWRITEBYTECODE = 1

.PHONY: cases model-test coefficients

cases:
	cd $(MODEL_DIR) && $(PYTHON) gen_cases.py

model-test:
	cd $(MODEL_DIR) && $(PYTHON) test_model.py

coefficients:
	mkdir -p $(MODEL_LOGS)
	cd $(MODEL_DIR) && $(PYTHON) design_coefficients.py | tee $(MODEL_LOGS)/design_coefficients.log
