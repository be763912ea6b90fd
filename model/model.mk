# ============================================================================
# model.mk
# Reference model targets: bench cases and model tests
# ============================================================================

MODEL_BUILD := $(BUILD)/model

.PHONY: cases model-test

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases
	$(PYTHON) model/review_cases.py --out tests/cases
	rm -rf $(MODEL_BUILD)/cases_again
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) model/gen_cases.py --out $(MODEL_BUILD)/cases_again --quiet
	$(PYTHON) model/review_cases.py --out $(MODEL_BUILD)/cases_again
	diff -r -q -x README.rst tests/cases $(MODEL_BUILD)/cases_again

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_lrp_model.py
