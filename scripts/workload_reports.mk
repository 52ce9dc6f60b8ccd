# power by group and rail and the static drop of each workload run, for the hand-off
POWER_HANDOFF ?= $(GRADE_DIR)/handoff/power
REPORT_WORK = $(TARGETS_DIR)/reports/$(LAYOUT_STAGE)
REPORT_COMMIT = $(shell git describe --always --dirty --abbrev=8)
PHYSICAL_CELLS = $(FILL_CELLS) $(ANTENNA_CELL)
REPORTS = $(WORKLOADS:%=$(POWER_HANDOFF)/%.rpt)

.PHONY: workload-reports workload-reports-cases

$(REPORT_WORK)/%/memories.tsv: $(POWER_DIR)/%/window.saif scripts/memory_power_table.py scripts/sram_power.py
	mkdir -p $(dir $@)
	python3 scripts/memory_power_table.py $(SRAM_POWER) $(dir $<) $@

# the target's extraction rule writes TARGET_SPEF when it lies in TARGETS_DIR
$(REPORT_WORK)/%/analysis.log: $(REPORT_WORK)/%/memories.tsv $(POWER_DIR)/%/window.saif $(FEED_POINTS) \
                               $(TARGET_DEF) $(filter $(TARGETS_DIR)/%,$(TARGET_SPEF)) scripts/workload_reports.tcl
	TARGET_DEF=$(TARGET_DEF) SPEF_FILE=$(TARGET_SPEF) KIT=$(KIT) SAIF_FILE=$(POWER_DIR)/$*/window.saif \
	    SAIF_SCOPE=harlane_ec_tb/dut SOURCES_DIR=$(POWER_DIR) MEMORY_TABLE=$< OUT_DIR=$(dir $@) \
	    openroad -exit -no_init -threads 4 scripts/workload_reports.tcl > $@.part 2>&1
	mv $@.part $@

$(POWER_HANDOFF)/%.rpt: $(REPORT_WORK)/%/analysis.log scripts/workload_report.py scripts/drop_map.py
	mkdir -p $(dir $@)
	python3 scripts/workload_report.py --run $* --work $(dir $<) --memories $(dir $<)memories.tsv \
	    --window $(POWER_DIR)/$*/window.txt --def $(TARGET_DEF) --spef $(TARGET_SPEF) --commit $(REPORT_COMMIT) \
	    --physical $(PHYSICAL_CELLS) --output $@.part
	python3 scripts/drop_map.py --voltages $(dir $<)VDD.voltage.csv --def $(TARGET_DEF) --supply 1.2 \
	    --sources $(POWER_DIR)/VDD.sources $(POWER_HANDOFF)/$*_VDD.png
	python3 scripts/drop_map.py --voltages $(dir $<)VSS.voltage.csv --def $(TARGET_DEF) --supply 0 \
	    --sources $(POWER_DIR)/VSS.sources $(POWER_HANDOFF)/$*_VSS.png
	mv $@.part $@

.SECONDARY: $(WORKLOADS:%=$(REPORT_WORK)/%/memories.tsv) $(WORKLOADS:%=$(REPORT_WORK)/%/analysis.log)

# the power target's own analysis of the same window is the reference
workload-reports: $(REPORTS) $(POWER_LOGS)
	set -o pipefail; python3 scripts/check_power_report.py --folder $(POWER_HANDOFF) \
	    --reference $(POWER_DIR) --def $(TARGET_DEF) $(WORKLOADS) | tee $(POWER_HANDOFF)/check.log

# the check must refuse a report whose groups miss the total and one that lacks a rail
REPORT_CASES = tests/cases/power_reports
workload-reports-cases:
	mkdir -p $(TARGETS_DIR) && rm -f $(TARGETS_DIR)/report_cases.log
	python3 scripts/check_power_report.py --folder $(REPORT_CASES)/groups --reference $(REPORT_CASES) \
	    --def $(REPORT_CASES)/die.def workload >> $(TARGETS_DIR)/report_cases.log 2>&1; test $$? -eq 1
	grep -q "check_power_report: workload: the groups' total power adds up to" $(TARGETS_DIR)/report_cases.log
	python3 scripts/check_power_report.py --folder $(REPORT_CASES)/rail --reference $(REPORT_CASES) \
	    --def $(REPORT_CASES)/die.def workload >> $(TARGETS_DIR)/report_cases.log 2>&1; test $$? -eq 2
	grep -q "check_power_report: cannot check: .* has no rail VSS" $(TARGETS_DIR)/report_cases.log
