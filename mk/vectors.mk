# Test cases and testbench vectors from the reference model

PYTHON ?= python3
VECTORS_BUILD := build/model
VECTORS_ENV := PYTHONDONTWRITEBYTECODE=1

.PHONY: cases vectors model-test displacement-rates

cases:
	$(VECTORS_ENV) $(PYTHON) tests/cases/gen_cases.py

vectors:
	mkdir -p $(VECTORS_BUILD)
	$(VECTORS_ENV) $(PYTHON) -m model.vectors --summary $(VECTORS_BUILD)/vectors_summary.txt

model-test:
	$(VECTORS_ENV) $(PYTHON) -m pytest -q -p no:cacheprovider tests/model

displacement-rates:
	mkdir -p $(VECTORS_BUILD)
	$(VECTORS_ENV) $(PYTHON) -m model.driver | tee $(VECTORS_BUILD)/displacement_rates.txt
