# ============================================================================
# model.mk
# Reference model targets: bench cases and model tests
# ============================================================================

MODEL_BUILD := $(BUILD)/model

.PHONY: cases model-test review-r14-cases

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

# ----------------------------------------------------------------------------
# Frame-tag review cases
# ----------------------------------------------------------------------------

# Written afresh on every run and never committed, so the generator is their
# source. The 1,025-column case is left out because its files take 85 MB.
REVIEW_R14_DIR := $(BUILD)/review_r14

review-r14-cases:
	rm -rf $(REVIEW_R14_DIR)/cases
	mkdir -p $(REVIEW_R14_DIR)
	set -o pipefail; $(PYTHON) model/review_r14_cases.py --skip-wrap --out $(REVIEW_R14_DIR)/cases \
	  2>&1 | tee $(REVIEW_R14_DIR)/model.log
	grep -qx 'review_r14: 0 unexpected' $(REVIEW_R14_DIR)/model.log
