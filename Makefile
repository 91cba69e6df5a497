# Plumbago-FJC build and checks
SHELL := /bin/bash
PYTHON ?= python3
CASES := basic edges gaps

.PHONY: model
model:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'
	rm -rf build/model/cases
	$(PYTHON) model/gen_cases.py --out build/model/cases
	for name in $(CASES); do diff -r -q build/model/cases/$$name tests/cases/$$name || exit 1; done
