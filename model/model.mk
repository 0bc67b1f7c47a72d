# ----------------------------------------------------------------------------
# model/model.mk
# Reference model checks and bench case generation
# ----------------------------------------------------------------------------

PYTHON      ?= python3
MODEL_BUILD := $(BUILD)/model

# NumPy stays on one thread so that runs repeat exactly
MODEL_ENV   := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1

cases:
	mkdir -p $(MODEL_BUILD)
	rm -rf tests/cases
	$(MODEL_ENV) $(PYTHON) model/gen_cases.py --out tests/cases --report $(MODEL_BUILD)/cases.txt

model-test:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_ENV) $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

.PHONY: cases model-test
