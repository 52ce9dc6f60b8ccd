# target figures of the placed and the final design
TARGETS_DIR = $(GRADE_DIR)/targets
PLACED_DEF = $(FLOW_DIR)/place/detail.def
FINAL_LAYOUT = $(RELEASE_LAYOUT)/eco.def
FINAL_NETLIST = $(RELEASE_LAYOUT)/eco.v
TARGET_LEFS = $(SC_LEF) $(ADDITIONAL_LEFS)

# each target can be pointed at an earlier stage
UTILIZATION_DEF ?= $(PLACED_DEF)
TARGET_DEF ?= $(FINAL_LAYOUT)
TARGET_NETLIST ?= $(FINAL_NETLIST)
LAYOUT_STAGE = $(notdir $(basename $(TARGET_DEF)))
NETLIST_STAGE = $(notdir $(basename $(TARGET_NETLIST)))

TARGET_NAMES = utilization clock-gating hold-buffers clock-skew port-skew power clock-power ir-drop scan-shift reset-x
RUN_TARGET = mkdir -p $(TARGETS_DIR); set -o pipefail;

.PHONY: targets targets-cases targets-scan-shift-case targets-scan-memory-case targets-reset-x-memory-case \
        $(TARGET_NAMES:%=targets-%)

# every target on the final design after the ECO stage; a miss passes only while
# signoff/pending lists it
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
	    --fast tests/cases/targets/arrivals_no_macros.tsv --parasitics tests/cases/targets/parasitics_typical.tsv \
	    --macro $(SRAM_CELL) >> $(CASE_LOG) 2>&1; test $$? -eq 2
	grep -q "clock_skew: cannot measure: no lane macro among the clock sinks" $(CASE_LOG)
	python3 scripts/power_budget.py tests/cases/targets/power_cut $(SRAM_POWER) >> $(CASE_LOG) 2>&1; test $$? -eq 2
	grep -q "power_budget: cannot measure: .* has no Macro row" $(CASE_LOG)
	python3 scripts/power_budget.py tests/cases/targets/sram_uncounted $(SRAM_POWER) >> $(CASE_LOG) 2>&1; \
	    test $$? -eq 2
	grep -q "power_budget: cannot measure: .*/workload/gate.log has no memory access count" $(CASE_LOG)
	python3 scripts/clock_power.py tests/cases/targets/clock_power_cut --release-clock $(RELEASE_CLOCK_MW) \
	    --release-cells $(RELEASE_CELLS_MW) >> $(CASE_LOG) 2>&1; test $$? -eq 2
	grep -q "clock_power: cannot measure: .*/log has no Clock row" $(CASE_LOG)
	python3 scripts/clock_power.py tests/cases/targets/clock_power_listed_met --release-clock 1.2 \
	    --release-cells $(RELEASE_CELLS_MW) >> $(CASE_LOG) 2>&1; test $$? -eq 1
	grep -q "clock_power: clock-tree power .* against at most 75%: FAIL$$" $(CASE_LOG)
	python3 scripts/clock_power.py tests/cases/targets/clock_power_listed_met --release-clock $(RELEASE_CLOCK_MW) \
	    --release-cells $(RELEASE_CELLS_MW) --listed-miss clock-tree=9.438 >> $(CASE_LOG) 2>&1; test $$? -eq 1
	grep -q "clock_power: clock-tree power .*: PASS, so it must leave the list of misses" $(CASE_LOG)
	python3 scripts/clock_power.py tests/cases/targets/clock_power_listed_worse --release-clock $(RELEASE_CLOCK_MW) \
	    --release-cells $(RELEASE_CELLS_MW) --listed-miss clock-tree=9.438 >> $(CASE_LOG) 2>&1; test $$? -eq 1
	grep -q "clock_power: clock-tree power at full load is 9.773 mW, .*: FAIL, a miss listed open in the README at 9.438 mW, and worse than that figure" $(CASE_LOG)
	python3 scripts/ir_drop.py tests/cases/targets/power_cut >> $(CASE_LOG) 2>&1; test $$? -eq 2
	grep -q "ir_drop: cannot measure: .* has no drop report for VDD" $(CASE_LOG)
	python3 scripts/port_skew.py --corner slow tests/cases/targets/port_skew_late.tsv --macro $(SRAM_CELL) \
	    --clock-gate $(CLOCK_GATE_CELL) --width 2590.56 >> $(CASE_LOG) 2>&1; test $$? -eq 1
	grep -q "port_skew: slow east: .* +0.310 ns against 0.300: FAIL" $(CASE_LOG)
	python3 scripts/port_skew.py --corner slow tests/cases/targets/port_skew_late.tsv \
	    --corner fast tests/cases/targets/port_skew_missing.tsv --macro $(SRAM_CELL) \
	    --clock-gate $(CLOCK_GATE_CELL) --width 2590.56 >> $(CASE_LOG) 2>&1; test $$? -eq 2
	grep -q "port_skew: cannot measure: cannot read tests/cases/targets/port_skew_missing.tsv" $(CASE_LOG)

# parasitics of the routed layout at the typical corner
TARGET_SPEF ?= $(TARGETS_DIR)/extract/$(LAYOUT_STAGE).spef
$(TARGETS_DIR)/extract/$(LAYOUT_STAGE).spef: $(TARGET_DEF) scripts/extract.tcl
	mkdir -p $(dir $@)
	TARGET_DEF=$(TARGET_DEF) SPEF_FILE=$@ openroad -exit -no_init scripts/extract.tcl > $(basename $@).log 2>&1

# clock arrivals at both corners, each on the sign-off's extraction of that corner when a
# sign-off run has read this very layout, else on the hand-off's corner extractions, else
# both on TARGET_SPEF, which the log then says; TARGET_SPEF= estimates wires on a layout
# that is not routed. On the flow's own layout the hand-off's slow and fast extractions are
# made first, so that a clean build, whose sign-off runs after the targets, times the slow
# corner on a slow extraction
SKEW_DIR = $(TARGETS_DIR)/skew
SKEW_CORNERS = $(SKEW_DIR)/parasitics.tsv
corner_name = $(patsubst sg13g2_stdcell_%.lib,%,$(notdir $(firstword $(1))))
SKEW_EXTRACTIONS = $(if $(filter $(FINAL_LAYOUT),$(TARGET_DEF)),$(HANDOFF_DIR)/$(DESIGN_NAME).slow.spef \
                     $(HANDOFF_DIR)/$(DESIGN_NAME).fast.spef)
targets-clock-skew: $(filter $(TARGETS_DIR)/%,$(TARGET_SPEF)) $(SKEW_EXTRACTIONS)
	mkdir -p $(SKEW_DIR) && rm -f $(SKEW_DIR)/*.tsv
	-python3 scripts/corner_parasitics.py --def $(TARGET_DEF) --typical "$(TARGET_SPEF)" \
	    --slow-corner $(call corner_name,$(SLOW_LIB_FILES)) --fast-corner $(call corner_name,$(FAST_LIB_FILES)) \
	    --runs $(wildcard $(GRADE_DIR)/signoff/*) --flow $(FLOW_DIR) --handoff $(HANDOFF_DIR) > $(SKEW_CORNERS)
	-for corner in slow fast; do \
	    spef=$$(awk -F '\t' -v corner=$$corner '$$1 == corner {print $$2}' $(SKEW_CORNERS)); \
	    CORNER=$$corner TARGET_DEF=$(TARGET_DEF) SPEF_FILE=$$spef OUT_FILE=$(SKEW_DIR)/$$corner.tsv \
	    openroad -exit -no_init scripts/clock_arrivals.tcl > $(SKEW_DIR)/$$corner.log 2>&1; done
	$(RUN_TARGET) python3 scripts/clock_skew.py --slow $(SKEW_DIR)/slow.tsv --fast $(SKEW_DIR)/fast.tsv \
	    --parasitics $(SKEW_CORNERS) --macro $(SRAM_CELL) | tee $(TARGETS_DIR)/clock-skew.log

# port registers within 300 ps of the mean arrival at every corner: slow and fast on the
# extractions that the clock skew target finds, typical on the typical extraction
PORT_SKEW_DIR = $(TARGETS_DIR)/port_skew
DIE_WIDTH = $(shell awk '/^DIEAREA/ {print $$7 / 1000; exit}' $(TARGET_DEF) 2>/dev/null)
targets-port-skew: $(filter $(TARGETS_DIR)/%,$(TARGET_SPEF)) $(SKEW_EXTRACTIONS)
	mkdir -p $(PORT_SKEW_DIR) && rm -f $(PORT_SKEW_DIR)/*.tsv
	-python3 scripts/corner_parasitics.py --def $(TARGET_DEF) --typical "$(TARGET_SPEF)" \
	    --slow-corner $(call corner_name,$(SLOW_LIB_FILES)) --fast-corner $(call corner_name,$(FAST_LIB_FILES)) \
	    --runs $(wildcard $(GRADE_DIR)/signoff/*) --flow $(FLOW_DIR) --handoff $(HANDOFF_DIR) \
	    > $(PORT_SKEW_DIR)/parasitics.tsv
	-for corner in slow typ fast; do \
	    spef=$$(awk -F '\t' -v corner=$$corner '$$1 == corner {print $$2}' $(PORT_SKEW_DIR)/parasitics.tsv); \
	    test $$corner = typ && spef="$(TARGET_SPEF)"; \
	    CORNER=$$corner TARGET_DEF=$(TARGET_DEF) SPEF_FILE=$$spef OUT_FILE=$(PORT_SKEW_DIR)/$$corner.tsv \
	    openroad -exit -no_init scripts/clock_arrivals.tcl > $(PORT_SKEW_DIR)/$$corner.log 2>&1; done
	$(RUN_TARGET) { cat $(PORT_SKEW_DIR)/parasitics.tsv; python3 scripts/port_skew.py \
	    $(foreach corner,slow typ fast,--corner $(corner) $(PORT_SKEW_DIR)/$(corner).tsv) \
	    --macro $(SRAM_CELL) --clock-gate $(CLOCK_GATE_CELL) --width $(DIE_WIDTH); } | tee $(TARGETS_DIR)/port-skew.log

# gate-level simulation: cell models from the typical Liberty, the clock gate by hand,
# the kit's memory model
CELL_MODELS = $(TARGETS_DIR)/cells/cells.v
SIM_LIBRARIES = -v $(CELL_MODELS) -v tb/models/sg13g2_slgcp_1.v -v $(KIT)/sg13g2_sram/verilog/$(SRAM_CELL).v \
                -v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_THREADS = 4
$(CELL_MODELS): $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# the bench on the RTL gives each workload's power window
RTL_BENCH = $(TARGETS_DIR)/rtl/obj/bench
$(RTL_BENCH): $(RTL_FILES) tb/harlane_ec_tb.sv $(CELL_MODELS)
	mkdir -p $(dir $@)
	verilator --binary --timing -Wno-fatal -DFUNCTIONAL -j $(SIM_THREADS) --Mdir $(dir $@) -o bench \
	    --top-module harlane_ec_tb $(RTL_FILES) tb/harlane_ec_tb.sv $(SIM_LIBRARIES) > $(dir $@)../build.log 2>&1

# the bench on the netlist traces the window; the power window module is the second top,
# and a counter bound into every macro counts its accesses over the window
GATE_NETLIST = $(TARGETS_DIR)/gate/$(NETLIST_STAGE)/netlist.v
GATE_BENCH = $(TARGETS_DIR)/gate/$(NETLIST_STAGE)/obj/bench
GATE_SOURCES = tb/harlane_ec_tb.sv tests/gate/power_window.sv tests/gate/sram_accesses.sv
$(GATE_NETLIST): $(TARGET_NETLIST) scripts/sim_netlist.py
	mkdir -p $(dir $@)
	python3 scripts/sim_netlist.py $< $@

$(GATE_BENCH): $(GATE_NETLIST) $(CELL_MODELS) $(GATE_SOURCES)
	mkdir -p $(dir $@)
	verilator --binary --timing -Wno-fatal -DFUNCTIONAL --trace-saif --trace-underscore -j $(SIM_THREADS) \
	    --Mdir $(dir $@) -o bench $(GATE_SOURCES) $(GATE_NETLIST) $(SIM_LIBRARIES) > $(dir $@)../build.log 2>&1

# each workload from a zero start, because the bench on the RTL fails from a random one
WORKLOADS = workload idle two_ports
POWER_DIR = $(TARGETS_DIR)/power/$(NETLIST_STAGE)
SIM_START = +verilator+seed+1 +verilator+rand+reset+0
$(POWER_DIR)/%/window.txt: $(RTL_BENCH)
	mkdir -p $(dir $@)
	$(RTL_BENCH) $(SIM_START) +test=$* +period_ns=$(CLK_PERIOD) > $(dir $@)rtl.log 2>&1
	grep -q "^BENCH PASS" $(dir $@)rtl.log
	awk '$$1 == "FIGURE" && $$2 ~ /^power_(from|to)_ns$$/ {print $$2, $$3}' $(dir $@)rtl.log > $@
	test $$(wc -l < $@) -eq 2

$(POWER_DIR)/%/window.saif: $(POWER_DIR)/%/window.txt $(GATE_BENCH)
	from=$$(awk '$$1 == "power_from_ns" {print $$2}' $<) && to=$$(awk '$$1 == "power_to_ns" {print $$2}' $<) && \
	$(GATE_BENCH) $(SIM_START) +test=$* +period_ns=$(CLK_PERIOD) +power_from_ns=$$from +power_to_ns=$$to \
	    +power_saif=$(dir $@)trace.saif > $(dir $@)gate.log 2>&1 && \
	grep -q "^POWER WINDOW" $(dir $@)gate.log && ! grep -q "ERROR\|BENCH FAIL" $(dir $@)gate.log && \
	python3 scripts/saif_window.py --scope harlane_ec_tb/dut --from-ns $$from --to-ns $$to \
	    $(dir $@)trace.saif $@ && rm $(dir $@)trace.saif

FEED_POINTS = $(POWER_DIR)/VDD.sources
$(FEED_POINTS): signoff/harlane_ec.toml scripts/feed_points.py
	python3 scripts/feed_points.py $< $(dir $@)

$(POWER_DIR)/%/power.log: $(POWER_DIR)/%/window.saif $(FEED_POINTS) $(filter $(TARGETS_DIR)/%,$(TARGET_SPEF)) \
                          scripts/workload_power.tcl
	TARGET_DEF=$(TARGET_DEF) SPEF_FILE=$(TARGET_SPEF) KIT=$(KIT) SAIF_FILE=$< SAIF_SCOPE=harlane_ec_tb/dut \
	    SOURCES_DIR=$(POWER_DIR) OUT_DIR=$(dir $@) openroad -exit -no_init scripts/workload_power.tcl > $@.part 2>&1
	mv $@.part $@

# the windows and their traces stay for a later look and a rerun of the power analysis alone
.SECONDARY: $(WORKLOADS:%=$(POWER_DIR)/%/window.txt) $(WORKLOADS:%=$(POWER_DIR)/%/window.saif)

# the standard cells from the power analysis, the macros from their counted accesses,
# both at the typical corner
POWER_LOGS = $(WORKLOADS:%=$(POWER_DIR)/%/power.log)
SRAM_POWER = --liberty $(KIT)/sg13g2_sram/lib/$(SRAM_CELL)_typ_1p20V_25C.lib --cell $(SRAM_CELL)
targets-power:
	rm -f $(POWER_LOGS)
	-$(MAKE) -k $(POWER_LOGS)
	$(RUN_TARGET) python3 scripts/power_budget.py $(POWER_DIR) $(SRAM_POWER) | tee $(TARGETS_DIR)/power.log

# clock-tree and standard-cell power at full load against release 1.0, whose layout (run 12)
# gave 12.316 mW in the analysis's clock group and 64.009 mW of cells by this same method;
# each buffer of the clock network takes the activity at its input, and the insertion
# delays come from the clock-skew target's slow arrivals when it has run
RELEASE_CLOCK_MW = 12.316
RELEASE_CELLS_MW = 64.009
# goals of release 1.1 that the README lists as missed, each with the figure that the list
# gives: release 1.2.1's clock tree (run 23) spends 9.246 mW at full load, 75.1% of release
# 1.0's. A miss no worse than its listed figure is printed and not counted; a worse one fails,
# and so does the listing once the goal is met
CLOCK_POWER_LISTED_MISSES = clock-tree=9.246
# the 150 MHz grade has no power goal: its figures stand beside release 1.2's (run 18) and
# beside them scaled by 150/133.33
ifeq ($(GRADE),150)
CLOCK_POWER_GOALS = --beside "release 1.2" 9.438 60.234 --beside-scale 1.125
else
CLOCK_POWER_GOALS = --release-clock $(RELEASE_CLOCK_MW) --release-cells $(RELEASE_CELLS_MW) \
    $(CLOCK_POWER_LISTED_MISSES:%=--listed-miss %)
endif
CLOCK_POWER_DIR = $(TARGETS_DIR)/clock_power/$(LAYOUT_STAGE)
targets-clock-power: $(POWER_DIR)/workload/window.saif $(filter $(TARGETS_DIR)/%,$(TARGET_SPEF))
	mkdir -p $(CLOCK_POWER_DIR) && rm -f $(CLOCK_POWER_DIR)/*.tsv
	-CLOCK_ACTIVITY=propagate TARGET_DEF=$(TARGET_DEF) SPEF_FILE=$(TARGET_SPEF) KIT=$(KIT) \
	    SAIF_FILE=$(POWER_DIR)/workload/window.saif SAIF_SCOPE=harlane_ec_tb/dut OUT_DIR=$(CLOCK_POWER_DIR) \
	    openroad -exit -no_init -threads $(NUM_CORES) scripts/clock_power.tcl > $(CLOCK_POWER_DIR)/log 2>&1
	$(RUN_TARGET) python3 scripts/clock_power.py $(CLOCK_POWER_DIR) --macro $(SRAM_CELL) \
	    $(if $(wildcard $(SKEW_DIR)/slow.tsv),--arrivals $(SKEW_DIR)/slow.tsv) \
	    $(CLOCK_POWER_GOALS) | tee $(TARGETS_DIR)/clock-power.log

targets-ir-drop:
	-$(MAKE) -k $(POWER_LOGS)
	$(RUN_TARGET) python3 scripts/ir_drop.py $(POWER_DIR) | tee $(TARGETS_DIR)/ir-drop.log

# scan shift through every chain of the netlist, each checked bit by bit at scan_out, with
# every memory clock edge counted that has an enable high in shift or capture
SCAN_DIR = $(TARGETS_DIR)/scan/$(NETLIST_STAGE)
SCAN_BENCH = $(SCAN_DIR)/obj/bench
SCAN_SOURCES = tests/gate/scan_memories.sv tests/gate/scan_shift_tb.sv
SCAN_RUN = +verilator+seed+1 +verilator+rand+reset+2
$(SCAN_DIR)/scan_chains.svh: $(TARGET_NETLIST) scripts/scan_chains.py
	mkdir -p $(dir $@)
	python3 scripts/scan_chains.py --netlist $< --lef $(TARGET_LEFS) --memory $(SRAM_CELL) --include $@ \
	    > $(SCAN_DIR)/chains.log

$(SCAN_BENCH): $(SCAN_DIR)/scan_chains.svh $(GATE_NETLIST) $(CELL_MODELS) $(SCAN_SOURCES)
	mkdir -p $(dir $@)
	verilator --binary --timing -Wno-fatal -DFUNCTIONAL -j $(SIM_THREADS) --Mdir $(dir $@) -o bench \
	    -I$(SCAN_DIR) --top-module scan_shift_tb $(SCAN_SOURCES) $(GATE_NETLIST) \
	    $(SIM_LIBRARIES) > $(SCAN_DIR)/build.log 2>&1

targets-scan-shift:
	rm -f $(SCAN_DIR)/scan_chains.svh
	-$(MAKE) $(SCAN_BENCH)
	$(RUN_TARGET) { cat $(SCAN_DIR)/chains.log; python3 scripts/run_bench.py --name scan_shift \
	    --pass-line "SCAN SHIFT PASS" -- $(SCAN_BENCH) $(SCAN_RUN); } \
	    | tee $(TARGETS_DIR)/scan-shift.log

# the shift must fail with chain 3 cut at its middle flop
targets-scan-shift-case:
	$(MAKE) $(SCAN_BENCH)
	$(SCAN_BENCH) $(SCAN_RUN) +cut_chain > $(SCAN_DIR)/cut.log 2>&1
	grep -q "^SCAN SHIFT FAIL" $(SCAN_DIR)/cut.log
	grep -q "scan shift: chain 3, edge" $(SCAN_DIR)/cut.log

# the shift must see memory accesses on a netlist whose memory enables are not gated by
# test_mode, which the frozen RTL's routed netlist is; its bench is built apart from the target's
UNGATED_SCAN_DIR = $(TARGETS_DIR)/scan/ungated
targets-scan-memory-case:
	rm -f $(UNGATED_SCAN_DIR)/scan_chains.svh
	$(MAKE) TARGET_NETLIST=$(UNGATED_NETLIST) NETLIST_STAGE=ungated $(UNGATED_SCAN_DIR)/obj/bench
	$(UNGATED_SCAN_DIR)/obj/bench $(SCAN_RUN) > $(UNGATED_SCAN_DIR)/run.log 2>&1
	grep -q "^SCAN SHIFT FAIL" $(UNGATED_SCAN_DIR)/run.log
	grep -q "^scan shift: memory access in test mode at " $(UNGATED_SCAN_DIR)/run.log
	grep "^scan shift: memory accesses, all 14 memories: " $(UNGATED_SCAN_DIR)/run.log \
	    | grep -o ", [0-9]* in the whole run" | awk '{count = $$2} END {exit !(NR == 1 && count > 0)}'

# the exit from test mode must see unknown memory enables before the reset on the frozen RTL's
# netlist, while its reset check from X still passes
UNGATED_GATE_NETLIST = $(TARGETS_DIR)/gate/ungated/netlist.v
RESET_X_MEMORY_LOG = $(TARGETS_DIR)/reset-x-memory-case.log
targets-reset-x-memory-case: GATE_NETLIST = $(UNGATED_GATE_NETLIST)
targets-reset-x-memory-case:
	$(MAKE) TARGET_NETLIST=$(UNGATED_NETLIST) NETLIST_STAGE=ungated $(UNGATED_GATE_NETLIST)
	-$(RESET_X_RUN) > $(RESET_X_MEMORY_LOG) 2>&1
	grep -q "^RESET X FAIL" $(RESET_X_MEMORY_LOG)
	grep -q "^reset x: memory enable not 0 in test mode before the reset at " $(RESET_X_MEMORY_LOG)
	grep -q "^reset x: 0 of [0-9]* cycles with an unknown control output" $(RESET_X_MEMORY_LOG)
