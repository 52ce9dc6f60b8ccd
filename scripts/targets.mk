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

TARGET_NAMES = utilization clock-gating hold-buffers clock-skew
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
	python3 scripts/clock_skew.py --slow tests/cases/targets/arrivals_no_macros.tsv \
	    --fast tests/cases/targets/arrivals_no_macros.tsv --macro $(SRAM_CELL) >> $(CASE_LOG) 2>&1; test $$? -eq 2
	grep -q "clock_skew: cannot measure: no lane macro among the clock sinks" $(CASE_LOG)

# parasitics of the routed layout at the typical corner
TARGET_SPEF ?= $(TARGETS_DIR)/extract/typical.spef
$(TARGETS_DIR)/extract/typical.spef: $(TARGET_DEF) scripts/extract.tcl
	mkdir -p $(dir $@)
	TARGET_DEF=$(TARGET_DEF) SPEF_FILE=$@ openroad -exit -no_init scripts/extract.tcl > $(dir $@)extract.log 2>&1

# clock arrivals at both corners; TARGET_SPEF= estimates wires on a layout that is not routed
SKEW_DIR = $(TARGETS_DIR)/skew
targets-clock-skew: $(filter $(TARGETS_DIR)/%,$(TARGET_SPEF))
	mkdir -p $(SKEW_DIR) && rm -f $(SKEW_DIR)/*.tsv
	-for corner in slow fast; do \
	    CORNER=$$corner TARGET_DEF=$(TARGET_DEF) SPEF_FILE=$(TARGET_SPEF) OUT_FILE=$(SKEW_DIR)/$$corner.tsv \
	    openroad -exit -no_init scripts/clock_arrivals.tcl > $(SKEW_DIR)/$$corner.log 2>&1; done
	$(RUN_TARGET) python3 scripts/clock_skew.py --slow $(SKEW_DIR)/slow.tsv --fast $(SKEW_DIR)/fast.tsv \
	    --macro $(SRAM_CELL) | tee $(TARGETS_DIR)/clock-skew.log
