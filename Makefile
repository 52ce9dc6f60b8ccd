SHELL = /bin/bash

include flow/config.mk
include tools/tools.mk

.PHONY: early check-floorplan check-floorplan-case

# constraints and taps of the placed design in every mode
early: $(DETAIL_DB)
	signoff run signoff/$(DESIGN_NAME).toml --early $(FLOW_DIR)/place/detail.def

check-floorplan: $(DETAIL_DB)
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/place/detail.def --settings flow/config.mk

# the check must refuse a layout with a lane macro turned the wrong way
check-floorplan-case:
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_flipped_lane.def --settings flow/config.mk
