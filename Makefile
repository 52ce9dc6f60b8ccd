SHELL = /bin/bash

include flow/config.mk
include tools/tools.mk
include model/cases.mk
include tb/bench.mk
include scripts/targets.mk

SIGNOFF_CONFIG = signoff/$(DESIGN_NAME).toml
SIGNOFF_OUT = $(FLOW_DIR)/../signoff

.PHONY: ci function early early-global check-floorplan check-floorplan-global check-floorplan-case

# the landing check: model, bench and mutants, then the flow through global placement
ci: model-test cases-check function ci-flow
	$(MAKE) eqcheck-placed STAGE=global
	$(MAKE) early-global
	$(MAKE) check-floorplan-global
	$(MAKE) check-floorplan-case

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

# constraints and taps of a placed design in every mode
early: $(DETAIL_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place/detail.def --out $(SIGNOFF_OUT)/early

early-global: $(GLOBAL_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place/global.def --out $(SIGNOFF_OUT)/early_global

check-floorplan: $(DETAIL_DB)
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/place/detail.def --settings flow/config.mk

check-floorplan-global: $(GLOBAL_DB)
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/place/global.def --settings flow/config.mk

# the check must refuse a layout with a lane macro turned the wrong way
check-floorplan-case:
	mkdir -p $(FLOW_DIR)
	python3 scripts/check_floorplan.py --def tests/cases/floorplan_flipped_lane.def --settings flow/config.mk \
	    > $(FLOW_DIR)/check_floorplan_case.log 2>&1; test $$? -eq 1
	grep "FAIL lanes: lane 5 is turned MX" $(FLOW_DIR)/check_floorplan_case.log
