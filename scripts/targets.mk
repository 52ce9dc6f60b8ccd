# target figures of the placed and routed design
TARGETS_DIR = $(abspath $(FLOW_DIR)/../targets)
PLACED_DEF = $(FLOW_DIR)/place/detail.def
ROUTED_DEF = $(FLOW_DIR)/route/route.def
ROUTED_NETLIST = $(FLOW_DIR)/route/route.v
TARGET_LEFS = $(SC_LEF) $(ADDITIONAL_LEFS)

# each target can be pointed at an earlier stage
UTILIZATION_DEF ?= $(PLACED_DEF)
TARGET_DEF ?= $(ROUTED_DEF)
TARGET_NETLIST ?= $(ROUTED_NETLIST)

TARGET_NAMES = utilization clock-gating hold-buffers
RUN_TARGET = mkdir -p $(TARGETS_DIR); set -o pipefail;

.PHONY: targets targets-cases $(TARGET_NAMES:%=targets-%)

# every target on the routed design; a miss passes only while signoff/pending lists it
targets:
	rm -f $(TARGET_NAMES:%=$(TARGETS_DIR)/%.log)
	-$(MAKE) -k $(TARGET_NAMES:%=targets-%)
	python3 scripts/targets_summary.py --logs $(TARGETS_DIR) --pending signoff/pending $(TARGET_NAMES)

targets-utilization:
	$(RUN_TARGET) python3 scripts/utilization.py --def $(UTILIZATION_DEF) --settings flow/config.mk \
	    | tee $(TARGETS_DIR)/utilization.log

targets-clock-gating:
	$(RUN_TARGET) python3 scripts/clock_gating.py --netlist $(TARGET_NETLIST) --lef $(TARGET_LEFS) \
	    | tee $(TARGETS_DIR)/clock-gating.log

targets-hold-buffers:
	$(RUN_TARGET) python3 scripts/hold_buffers.py --def $(TARGET_DEF) --settings flow/config.mk \
	    | tee $(TARGETS_DIR)/hold-buffers.log

# each script must refuse its broken input
CASE_LOG = $(TARGETS_DIR)/cases.log
targets-cases:
	mkdir -p $(TARGETS_DIR) && rm -f $(CASE_LOG)
	python3 scripts/utilization.py --def tests/cases/targets/no_components.def --settings flow/config.mk \
	    >> $(CASE_LOG) 2>&1; test $$? -eq 2
	grep -q "utilization: cannot measure: the DEF has no COMPONENTS section" $(CASE_LOG)
	python3 scripts/clock_gating.py --netlist tests/cases/targets/no_flops.v --lef $(TARGET_LEFS) \
	    >> $(CASE_LOG) 2>&1; test $$? -eq 2
	grep -q "clock_gating: cannot count: the netlist has no flops" $(CASE_LOG)
	python3 scripts/hold_buffers.py --def tests/cases/targets/no_hold.def --settings flow/config.mk \
	    >> $(CASE_LOG) 2>&1; test $$? -eq 2
	grep -q "hold_buffers: cannot measure: no cell is named holdN" $(CASE_LOG)
