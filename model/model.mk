# ===========================================================================
# model.mk
# Reference model targets: vectors and self-checks
# ===========================================================================

PYTHON ?= python3

.PHONY: model model-check

model:
	$(PYTHON) -B model/gen_cases.py

model-check:
	$(PYTHON) -B model/selftest.py
