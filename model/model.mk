# ============================================================================
# model.mk
# Reference model targets: bench cases and model tests
# ============================================================================

MODEL_BUILD := $(BUILD)/model

.PHONY: cases model-test review-r14-cases review-r14-rtl-cases review-wrap-cases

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
# source. The 1,025-column case is left out here because its files take
# some 72 MB, and review-wrap-cases writes it alone.
REVIEW_R14_DIR := $(BUILD)/review_r14

review-r14-cases:
	rm -rf $(REVIEW_R14_DIR)/cases
	mkdir -p $(REVIEW_R14_DIR)
	set -o pipefail; $(PYTHON) model/review_r14_cases.py --skip-wrap --out $(REVIEW_R14_DIR)/cases \
	  2>&1 | tee $(REVIEW_R14_DIR)/model.log
	grep -qx 'review_r14: 0 unexpected' $(REVIEW_R14_DIR)/model.log

# The cases that run on the settings bench: the two that change PRIOR_EN
# twice, and the 1,025-column frame
REVIEW_R14_RTL_DIR   := $(BUILD)/review_r14_rtl
REVIEW_R14_RTL_CASES := review_r14_prior_off_after review_r14_prior_off_offered
REVIEW_WRAP_DIR      := $(BUILD)/review_wrap
REVIEW_WRAP_CASE     := review_r14_wrap

review-r14-rtl-cases:
	rm -rf $(REVIEW_R14_RTL_DIR)/cases
	mkdir -p $(REVIEW_R14_RTL_DIR)
	set -o pipefail; $(PYTHON) model/review_r14_cases.py --skip-wrap --only $(REVIEW_R14_RTL_CASES) \
	  --out $(REVIEW_R14_RTL_DIR)/cases 2>&1 | tee $(REVIEW_R14_RTL_DIR)/model.log
	grep -qx 'review_r14: 0 unexpected' $(REVIEW_R14_RTL_DIR)/model.log

review-wrap-cases:
	rm -rf $(REVIEW_WRAP_DIR)/cases
	mkdir -p $(REVIEW_WRAP_DIR)
	set -o pipefail; $(PYTHON) model/review_r14_cases.py --only $(REVIEW_WRAP_CASE) \
	  --out $(REVIEW_WRAP_DIR)/cases 2>&1 | tee $(REVIEW_WRAP_DIR)/model.log
	grep -qx 'review_r14: 0 unexpected' $(REVIEW_WRAP_DIR)/model.log
