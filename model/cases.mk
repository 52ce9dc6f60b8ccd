# reference model and the testbench cases it writes

PYTHON ?= python3

.PHONY: cases cases-check model-test

cases:
	$(PYTHON) -m model.cases

# tests/cases also holds other checks' inputs, so only folders with a stimulus.hex are
# compared, and each must have a run that writes it
cases-check:
	@scratch=$$(mktemp -d); \
	$(PYTHON) -m model.cases --output $$scratch > /dev/null; status=$$?; \
	for file in tests/cases/*/stimulus.hex; do \
	    run=$$(basename $$(dirname $$file)); \
	    if [ ! -d $$scratch/$$run ]; then echo "tests/cases/$$run has no run in model/cases.py"; status=1; fi; \
	done; \
	for folder in $$scratch/*/; do \
	    diff -r $$folder tests/cases/$$(basename $$folder) || status=1; \
	done; \
	rm -rf $$scratch; exit $$status

model-test:
	$(PYTHON) -m pytest -q model
