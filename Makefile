SHELL = /bin/bash

include flow/config.mk
include tools/tools.mk

.PHONY: early check-floorplan check-floorplan-case

# constraints and taps of the placed design in every mode
early: $(DETAIL_DB)
	signoff run signoff/$(DESIGN_NAME).toml --early $(FLOW_DIR)/place/detail.def

check-floorplan: $(DETAIL_DB)
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/place/detail.def --settings flow/config.mk

# the check must refuse a floorplan whose lane 5 is turned with its pins away from its channel
check-floorplan-case:
	python3 scripts/check_floorplan.py --def tests/cases/floorplan_flipped_lane.def --settings flow/config.mk \
	    | tee $(FLOW_DIR)/check_floorplan_case.txt; test $${PIPESTATUS[0]} -eq 1
	grep -q "FAIL lanes: lane 5 is turned MX" $(FLOW_DIR)/check_floorplan_case.txt
