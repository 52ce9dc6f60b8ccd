# reference model and the testbench cases it writes

PYTHON ?= python3

.PHONY: cases cases-check model-test

cases:
	$(PYTHON) -m model.cases

cases-check:
	@scratch=$$(mktemp -d) && \
	$(PYTHON) -m model.cases --output $$scratch > /dev/null && \
	diff -r -x README.rst $$scratch tests/cases; \
	status=$$?; rm -rf $$scratch; exit $$status

model-test:
	$(PYTHON) -m pytest -q model
