# ----------------------------------------------------------------------------
# cases.mk  Test vector generation from the reference model
# ----------------------------------------------------------------------------

K         ?= 4
CASES_DIR ?= tests/cases
PYTHON    ?= python3

.PHONY: cases model-check

cases:
	$(PYTHON) model/gen_cases.py --k $(K) --out $(CASES_DIR)

model-check:
	$(PYTHON) model/check_model.py --k $(K)
