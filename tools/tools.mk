SYNTHESIS = gatesyn
LAYOUT = laypnr
EQUIVALENCE = eqcheck

SYNTH_DIR = $(FLOW_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
FLOORPLAN_DB = $(FLOW_DIR)/floorplan/floorplan.odb
GLOBAL_DB = $(FLOW_DIR)/place/global.odb
DETAIL_DB = $(FLOW_DIR)/place/detail.odb
PLACE_REPORT = $(FLOW_DIR)/place/setup_ends.rpt
CTS_DB = $(FLOW_DIR)/cts/clock_tree.odb
GROUTE_DB = $(FLOW_DIR)/groute/groute.odb
ROUTE_DB = $(FLOW_DIR)/route/route.odb
ECO_DB = $(FLOW_DIR)/eco/eco.odb
FLOORPLAN_SCRIPTS = flow/open.tcl flow/floorplan.tcl flow/scan.tcl flow/grid.tcl

.PHONY: synth floorplan place cts groute route eco ci-flow eqcheck eqcheck-placed FORCE

# each stage waits on a stamp of its inputs' content and of the settings it reads;
# the stamp keeps its time while neither changes, so a touched file reruns nothing
STAMPS = $(FLOW_DIR)/stamps
$(shell mkdir -p $(STAMPS))
define stage_stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	$$(file >$$@.new,$$(foreach setting,$(3),$$(setting)=$$($$(setting))))
	@sha256sum $(2) >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

KIT_SETTINGS = PLATFORM_DIR TECH_LEF SC_LEF SRAM_CELL ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES SETRC_FILE \
               DONT_USE_CELLS NUM_CORES
$(eval $(call stage_stamp,synth,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl,$(KIT_SETTINGS) LANES RTL_FILES \
    SYNTH_DONT_USE_CELLS CLOCK_GATE_CELL))
$(eval $(call stage_stamp,floorplan,$(SYNTH_NETLIST) $(FLOORPLAN_SCRIPTS) $(SDC_FILE),$(KIT_SETTINGS) LANES \
    CORE_UTILIZATION CORE_ASPECT PLACE_GROWTH CORE_MARGIN MACRO_HALO COLUMN_GAP BACK_TO_BACK CORRIDOR_MIN \
    EAST_STRIP CHANNEL_MIN HISTORY_PATTERN CHANNEL_LANES LANE_PATTERN MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
    PORT_REGION_DEPTH PORT_REGION_REACH EAST_STRIP_UNITS EAST_STRIP_HEIGHT \
    CLOCK_GATE_CELL))
$(eval $(call stage_stamp,global,$(FLOORPLAN_DB) flow/open.tcl flow/global_place.tcl flow/scan.tcl $(SDC_FILE), \
    $(KIT_SETTINGS) PLACE_DENSITY SCAN_CHAINS SCAN_CLOCK))
$(eval $(call stage_stamp,detail,$(GLOBAL_DB) flow/open.tcl flow/detail_place.tcl $(SDC_FILE),$(KIT_SETTINGS)))
$(eval $(call stage_stamp,cts,$(DETAIL_DB) flow/open.tcl flow/clock_tree.tcl $(SDC_FILE),$(KIT_SETTINGS) \
    CLOCK_GATE_CELL LANE_PATTERN CLOCK_LEAD_BUFFER CLOCK_LEAD_STAGES CLOCK_MACRO_LEAD HOLD_SLACK_MARGIN))
$(eval $(call stage_stamp,groute,$(CTS_DB) flow/open.tcl flow/global_route.tcl $(SDC_FILE),$(KIT_SETTINGS) \
    MACRO_HALO ANTENNA_CELL ANTENNA_MARGIN ROUTING_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
    HOLD_SLACK_MARGIN FILL_CELLS))
$(eval $(call stage_stamp,route,$(GROUTE_DB) flow/open.tcl flow/route.tcl $(SDC_FILE),$(KIT_SETTINGS) \
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER))
$(eval $(call stage_stamp,eco,$(ROUTE_DB) flow/open.tcl flow/eco.tcl $(SDC_FILE),$(KIT_SETTINGS) \
    ANTENNA_CELL ANTENNA_MARGIN HOLD_SLACK_MARGIN ECO_SETUP_MARGIN FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER))

synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	mkdir -p $(SYNTH_DIR)
	RTL_FILES="$(RTL_FILES)" $(SYNTHESIS) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0

floorplan: $(FLOORPLAN_DB)
$(FLOORPLAN_DB): $(STAMPS)/floorplan.sha
	mkdir -p $(dir $@)
	$(LAYOUT) -exit flow/floorplan.tcl 2>&1 | tee $(dir $@)floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(GLOBAL_DB): $(STAMPS)/global.sha
	mkdir -p $(dir $@)
	$(LAYOUT) -exit flow/global_place.tcl 2>&1 | tee $(dir $@)global.log; test $${PIPESTATUS[0]} -eq 0

$(DETAIL_DB): $(STAMPS)/detail.sha
	$(LAYOUT) -exit flow/detail_place.tcl 2>&1 | tee $(dir $@)detail.log; test $${PIPESTATUS[0]} -eq 0

$(PLACE_REPORT): $(DETAIL_DB) flow/report_place.tcl
	$(LAYOUT) -exit flow/report_place.tcl 2>&1 | tee $(dir $@)report.log; test $${PIPESTATUS[0]} -eq 0
	python3 scripts/timing_by_unit.py $(dir $@)failing_registers.tsv | tee $(dir $@)units.txt

place: $(PLACE_REPORT)

cts: $(CTS_DB)
$(CTS_DB): $(STAMPS)/cts.sha
	mkdir -p $(dir $@)
	$(LAYOUT) -exit flow/clock_tree.tcl 2>&1 | tee $(dir $@)clock_tree.log; test $${PIPESTATUS[0]} -eq 0

groute: $(GROUTE_DB)
$(GROUTE_DB): $(STAMPS)/groute.sha
	mkdir -p $(dir $@)
	$(LAYOUT) -exit flow/global_route.tcl 2>&1 | tee $(dir $@)global_route.log; test $${PIPESTATUS[0]} -eq 0

route: $(ROUTE_DB)
$(ROUTE_DB): $(STAMPS)/route.sha
	mkdir -p $(dir $@)
	$(LAYOUT) -exit flow/route.tcl 2>&1 | tee $(dir $@)route.log; test $${PIPESTATUS[0]} -eq 0

eco: $(ECO_DB)
$(ECO_DB): $(STAMPS)/eco.sha
	mkdir -p $(dir $@)
	$(LAYOUT) -exit flow/eco.tcl 2>&1 | tee $(dir $@)eco.log; test $${PIPESTATUS[0]} -eq 0

# the CI flow ends at global placement; a constraint that matches nothing is only a
# warning to synthesis (SDC-002) and to the router (STA-0366 and its kin), so it fails here
ci-flow: $(GLOBAL_DB)
	! grep -H "SDC-002" $(SYNTH_DIR)/synth.log
	! grep -H "WARNING STA-[0-9]*\] .* not found" $(FLOW_DIR)/floorplan/floorplan.log $(FLOW_DIR)/place/global.log

# equivalence of the synthesized netlist with the RTL; the checker refuses inputs in its
# working folder and paths through links, so it runs in the real build folder
EQ_DIR = $(FLOW_DIR)/eqcheck
comma = ,
EQ_LIBS = $(subst ' ','$(comma) ',$(foreach lib,$(SLOW_LIB_FILES),'$(lib)'))
eqcheck: $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/inputs
	cp $(SYNTH_NETLIST) $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(EQ_DIR)/inputs/
	cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/inputs/
	sed -e 's|@TOP@|$(DESIGN_NAME)|g' -e "s|@LIBS@|$(EQ_LIBS)|" -e 's|@THREADS@|$(NUM_CORES)|' \
	    tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQUIVALENCE) --config job.yaml 2>&1 | tee eqcheck.log; test $${PIPESTATUS[0]} -eq 0

# a placed netlist carries scan: it is compared with scan_en held low, and without
# scan_out, which the RTL ties low; STAGE names the placement it comes from
STAGE ?= detail
EQ_PLACED_DIR = $(FLOW_DIR)/eqcheck_$(STAGE)
eqcheck-placed: $(FLOW_DIR)/place/$(STAGE).odb
	rm -rf $(EQ_PLACED_DIR) && mkdir -p $(EQ_PLACED_DIR)/inputs
	$(SYNTHESIS) ref --top $(DESIGN_NAME) -G LANES=$(LANES) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) \
	    --remove-port scan_out -o $(EQ_PLACED_DIR)/inputs/reference.v $(RTL_FILES)
	python3 scripts/drop_port.py $(FLOW_DIR)/place/$(STAGE).v $(EQ_PLACED_DIR)/inputs/$(DESIGN_NAME).v scan_out
	cp -r $(SYNTH_DIR)/hints $(EQ_PLACED_DIR)/inputs/
	sed -e 's|@TOP@|$(DESIGN_NAME)|g' -e "s|@LIBS@|$(EQ_LIBS)|" -e 's|@THREADS@|$(NUM_CORES)|' \
	    tools/eqcheck.yaml > $(EQ_PLACED_DIR)/job.yaml
	echo "constants: {scan_en: 0}" >> $(EQ_PLACED_DIR)/job.yaml
	cd $(EQ_PLACED_DIR) && $(EQUIVALENCE) --config job.yaml 2>&1 | tee eqcheck.log; test $${PIPESTATUS[0]} -eq 0

# four-state simulation of a netlist from X, with the kit's cell models without their
# specify blocks and the kit's memory model
SIMULATION = poppy
KIT_CELL_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
RESET_X_RUN = $(SIMULATION) sim -nospecify +define+FUNCTIONAL --threads 4 --top reset_x_tb \
    tests/gate/reset_x_tb.sv $(GATE_NETLIST) $(foreach file,$(KIT_CELL_MODELS),-v $(file)) \
    -v $(KIT)/sg13g2_sram/verilog/$(SRAM_CELL).v \
    -v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: targets-reset-x targets-reset-x-case

targets-reset-x:
	-$(MAKE) $(GATE_NETLIST)
	$(RUN_TARGET) python3 scripts/run_bench.py --name reset_x --pass-line "RESET X PASS" -- $(RESET_X_RUN) \
	    | tee $(TARGETS_DIR)/reset-x.log

# the check must see the unknown outputs of a netlist whose resets are never asserted
targets-reset-x-case:
	$(MAKE) $(GATE_NETLIST)
	-$(RESET_X_RUN) +no_reset > $(TARGETS_DIR)/reset-x-case.log 2>&1
	grep -q "^RESET X FAIL" $(TARGETS_DIR)/reset-x-case.log
	grep -q "reset x: cycle 0 after release: unknown" $(TARGETS_DIR)/reset-x-case.log

# the testbench in the simulator, four-state, each run built and run from the project's root;
# a run passes on exit 0 with BENCH PASS
SIMULATOR = poppy
BENCH_SIM_DIR = $(BENCH_DIR)/poppy

.PHONY: bench-poppy

bench-poppy:
	@mkdir -p $(BENCH_SIM_DIR); passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	    $(SIMULATOR) sim --cache $(BENCH_SIM_DIR)/cache --top harlane_ec_tb --timescale 1ns/1ps \
	        -DFUNCTIONAL -DUNIT_DELAY= --threads 1 --build-threads $(BENCH_JOBS) $(BENCH_SOURCES) \
	        +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_SIM_DIR)/$$run.log 2>&1; status=$$?; \
	    verdict=$$(grep -e '^BENCH PASS' -e '^BENCH FAIL' $(BENCH_SIM_DIR)/$$run.log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	        echo "PASS $$run"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL $$run exit $$status: $$(grep -m1 -e '^ERROR' $(BENCH_SIM_DIR)/$$run.log)"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# hand-off views of the routed block. One session a corner extracts the parasitics and
# writes the timing model, one writes the abstract and the netlist, and one session a
# mode and corner the constraints; a fresh session then reads them all back against the
# netlist. The pin tables come from the routed DEF and must equal the integration notes' copy,
# so that a pin that moves stops the hand-off
HANDOFF_DIR = $(abspath $(FLOW_DIR)/../handoff)
HANDOFF_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
HANDOFF_CORNERS = slow fast
HANDOFF_MODES = func shift mbist
HANDOFF_MODELS = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN_NAME).%.lib)
HANDOFF_SDCS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_MODES:%=$(HANDOFF_DIR)/$(DESIGN_NAME).%.$(corner).sdc))
HANDOFF_INPUT = $(HANDOFF_DIR)/input
HANDOFF_RUN = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_INPUT)/eco.odb HANDOFF_RULES=$(HANDOFF_RULES)
HANDOFF_CHECK = openroad -exit -no_init scripts/check_handoff.tcl

.PHONY: handoff handoff-case

# every session reads one copy of the routed database, taken whole while the flow may be
# writing a new one: the copy must equal its source, the DEF must be the one that the ECO
# log names, and the GDS must be newer than the database
$(HANDOFF_INPUT)/eco.odb: $(ECO_DB)
	rm -rf $(HANDOFF_INPUT) && mkdir -p $(HANDOFF_INPUT)
	cp -p $(ECO_DB) $(FINAL_DEF) $(FLOW_DIR)/eco/eco.log $(GDS) $(HANDOFF_INPUT)/
	cmp $(ECO_DB) $(HANDOFF_INPUT)/eco.odb && cmp $(FINAL_DEF) $(HANDOFF_INPUT)/eco.def
	grep -q "^wrote .*/eco.def sha256=$$(sha256sum < $(HANDOFF_INPUT)/eco.def | cut -d' ' -f1)" $(HANDOFF_INPUT)/eco.log
	test $(HANDOFF_INPUT)/$(DESIGN_NAME).gds -nt $(HANDOFF_INPUT)/eco.odb

$(HANDOFF_DIR)/$(DESIGN_NAME).%.lib: $(HANDOFF_INPUT)/eco.odb flow/handoff.tcl constraints/func.sdc
	$(HANDOFF_RUN) HANDOFF_CORNER=$* $(LAYOUT) -exit flow/handoff.tcl 2>&1 | tee $(HANDOFF_DIR)/$*.log; \
	    test $${PIPESTATUS[0]} -eq 0

$(HANDOFF_DIR)/$(DESIGN_NAME).lef: $(HANDOFF_INPUT)/eco.odb flow/handoff_abstract.tcl
	$(HANDOFF_RUN) $(LAYOUT) -exit flow/handoff_abstract.tcl 2>&1 | tee $(HANDOFF_DIR)/abstract.log; \
	    test $${PIPESTATUS[0]} -eq 0

$(HANDOFF_DIR)/$(DESIGN_NAME).%.slow.sdc: $(HANDOFF_DIR)/$(DESIGN_NAME).slow.lib flow/handoff_sdc.tcl constraints/%.sdc
	$(HANDOFF_RUN) HANDOFF_CORNER=slow HANDOFF_MODE=$* $(LAYOUT) -exit flow/handoff_sdc.tcl \
	    > $(HANDOFF_DIR)/$*.slow.log 2>&1

$(HANDOFF_DIR)/$(DESIGN_NAME).%.fast.sdc: $(HANDOFF_DIR)/$(DESIGN_NAME).fast.lib flow/handoff_sdc.tcl constraints/%.sdc
	$(HANDOFF_RUN) HANDOFF_CORNER=fast HANDOFF_MODE=$* $(LAYOUT) -exit flow/handoff_sdc.tcl \
	    > $(HANDOFF_DIR)/$*.fast.log 2>&1

handoff: $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_MODELS) $(HANDOFF_SDCS)
	cp $(HANDOFF_INPUT)/$(DESIGN_NAME).gds $(HANDOFF_DIR)/
	CHECK_NETLIST=$(HANDOFF_DIR)/$(DESIGN_NAME).v CHECK_LEF=$(HANDOFF_DIR)/$(DESIGN_NAME).lef \
	    CHECK_LIBS="$(HANDOFF_MODELS)" CHECK_SPEFS="$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN_NAME).%.spef)" \
	    CHECK_SDCS="$(HANDOFF_SDCS)" $(HANDOFF_CHECK) 2>&1 | tee $(HANDOFF_DIR)/check.log; test $${PIPESTATUS[0]} -eq 0
	! grep -E "^\[(WARNING|ERROR)" $(HANDOFF_DIR)/check.log
	python3 scripts/pin_table.py --def $(HANDOFF_INPUT)/eco.def --lef $(HANDOFF_DIR)/$(DESIGN_NAME).lef \
	    --feeds $(SIGNOFF_CONFIG) --rst $(HANDOFF_DIR)/pins.rst --source build/flow/eco/eco.def \
	    | tee $(HANDOFF_DIR)/pins.log; test $${PIPESTATUS[0]} -eq 0
	diff -u doc/integration_pins.rst $(HANDOFF_DIR)/pins.rst

# the read-back must refuse views that disagree with the netlist or the mode, and the pin
# check an abstract whose pins stand elsewhere than in the DEF and a feed point off its rail
handoff-case:
	mkdir -p $(HANDOFF_DIR)
	-CHECK_NETLIST=tests/cases/handoff_ports.v CHECK_LEF=tests/cases/handoff_turned_pin.lef \
	    CHECK_LIBS=tests/cases/handoff_missing_pin.lib CHECK_SPEFS=tests/cases/handoff_ports.spef \
	    CHECK_SDCS=tests/cases/handoff_ports.shift.sdc \
	    $(HANDOFF_CHECK) > $(HANDOFF_DIR)/case.log 2>&1
	grep -q "^handoff check: FAIL abstract .* turns 1 pins: {eq_res_valid input}" $(HANDOFF_DIR)/case.log
	grep -q "^handoff check: FAIL abstract blocks TopMetal2" $(HANDOFF_DIR)/case.log
	grep -q "^handoff check: FAIL model .* lacks 1 ports of the netlist: tdr_tdo" $(HANDOFF_DIR)/case.log
	grep -q "^handoff check: FAIL .*spef leaves 3 loaded drivers without parasitics" $(HANDOFF_DIR)/case.log
	grep -q "^handoff check: FAIL .*sdc gives clk a period of 7.5.* ns, not 40" $(HANDOFF_DIR)/case.log
	grep -q "^handoff check: FAIL .*sdc defines no clock tck" $(HANDOFF_DIR)/case.log
	grep -q "^handoff check: FAIL, 6 faults" $(HANDOFF_DIR)/case.log
	python3 scripts/pin_table.py --def tests/cases/handoff_ports.def --lef tests/cases/handoff_turned_pin.lef \
	    > $(HANDOFF_DIR)/case_pins.log; test $$? -eq 1
	grep -q "^pin table: FAIL .*: pin eq_freeze has shapes" $(HANDOFF_DIR)/case_pins.log
	grep -q "^pin table: FAIL .*: pin eq_res_valid is input, not output" $(HANDOFF_DIR)/case_pins.log
	python3 scripts/pin_table.py --def tests/cases/handoff_ports.def --feeds tests/cases/handoff_feeds.toml \
	    > $(HANDOFF_DIR)/case_feeds.log; test $$? -eq 1
	grep -q "^pin table: FAIL feed point VSS (40.0, 50.0) on TopMetal1 meets no pin shape of VSS" \
	    $(HANDOFF_DIR)/case_feeds.log
