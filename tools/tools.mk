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
# each make writes its own draft of a stamp, since the hand-off steps may run beside each other
STAMP_DRAFT := new.$(shell echo $$PPID)
define stage_stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	$$(file >$$@.$(STAMP_DRAFT),$$(foreach setting,$(3),$$(setting)=$$($$(setting))))
	@sha256sum $(2) >> $$@.$(STAMP_DRAFT)
	@if cmp -s $$@.$(STAMP_DRAFT) $$@; then rm $$@.$(STAMP_DRAFT); else mv $$@.$(STAMP_DRAFT) $$@; fi
endef

KIT_SETTINGS = PLATFORM_DIR TECH_LEF SC_LEF SRAM_CELL ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES SETRC_FILE \
               DONT_USE_CELLS NUM_CORES FLOW_PERIOD
$(eval $(call stage_stamp,synth,$(SYNTH_RTL_FILES) $(SDC_FILE) tools/synth.tcl,$(KIT_SETTINGS) LANES SYNTH_RTL_FILES \
    SYNTH_DONT_USE_CELLS CLOCK_GATE_CELL))
$(eval $(call stage_stamp,floorplan,$(SYNTH_NETLIST) $(FLOORPLAN_SCRIPTS) $(SDC_FILE),$(KIT_SETTINGS) LANES \
    CORE_UTILIZATION CORE_ASPECT PLACE_GROWTH CORE_MARGIN MACRO_HALO COLUMN_GAP BACK_TO_BACK CORRIDOR_MIN \
    EAST_STRIP CHANNEL_MIN HISTORY_PATTERN CHANNEL_LANES LANE_PATTERN MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
    PORT_REGION_DEPTH PORT_REGION_REACH EAST_STRIP_UNITS EAST_STRIP_HEIGHT CONFIGURATION_UNITS CONFIGURATION_HEIGHT \
    CLOCK_GATE_CELL))
$(eval $(call stage_stamp,global,$(FLOORPLAN_DB) flow/open.tcl flow/global_place.tcl flow/scan.tcl $(SDC_FILE), \
    $(KIT_SETTINGS) PLACE_DENSITY PLACE_AREA_PER_POWER SCAN_CHAINS SCAN_CLOCK))
$(eval $(call stage_stamp,detail,$(GLOBAL_DB) flow/open.tcl flow/detail_place.tcl $(SDC_FILE),$(KIT_SETTINGS)))
$(eval $(call stage_stamp,cts,$(DETAIL_DB) flow/open.tcl flow/clock_tree.tcl $(SDC_FILE),$(KIT_SETTINGS) \
    CLOCK_GATE_CELL LANE_PATTERN CLOCK_LEAD_BUFFER CLOCK_LEAD_STAGES CLOCK_MACRO_LEAD CLOCK_PORT_AIM CLOCK_LOAD_RATIO CLOCK_PIN_SLEW \
    CLOCK_CLUSTER_DIAMETER CLOCK_TREE_CELLS HOLD_SLACK_MARGIN))
$(eval $(call stage_stamp,groute,$(CTS_DB) flow/open.tcl flow/global_route.tcl $(SDC_FILE),$(KIT_SETTINGS) \
    MACRO_HALO ANTENNA_CELL ANTENNA_MARGIN ROUTING_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
    HOLD_SLACK_MARGIN FILL_CELLS))
$(eval $(call stage_stamp,route,$(GROUTE_DB) flow/open.tcl flow/route.tcl $(SDC_FILE),$(KIT_SETTINGS) \
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER))
$(eval $(call stage_stamp,eco,$(ROUTE_DB) flow/open.tcl flow/eco.tcl scripts/scale_spef.py $(SDC_FILE),$(KIT_SETTINGS) \
    ANTENNA_CELL ANTENNA_MARGIN HOLD_SLACK_MARGIN SHIFT_HOLD_MARGIN ECO_SETUP_MARGIN ECO_ELECTRICAL_MARGIN FILL_CELLS \
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_PIN_SLEW ECO_CORNER_CAP))

# the 133.33 MHz grade's clock-power ECO on the routed layout of the 150 MHz flow
CLOCK_ECO_DIR = $(BUILD_DIR)/grade133/eco
CLOCK_ECO_DB = $(CLOCK_ECO_DIR)/eco.odb
$(eval $(call stage_stamp,clock_power_eco,$(ECO_DB) flow/open.tcl flow/eco.tcl flow/clock_power_eco.tcl \
    scripts/scale_spef.py $(SDC_FILE),$(KIT_SETTINGS) ANTENNA_CELL ANTENNA_MARGIN HOLD_SLACK_MARGIN SHIFT_HOLD_MARGIN \
    ECO_SETUP_MARGIN ECO_ELECTRICAL_MARGIN FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_POWER_PIN_SLEW CLOCK_ECO_PORT_AIM CLOCK_LEAD_BUFFER ECO_CORNER_CAP))

# the flow's stages time clk at the layout's period, whatever the grade
$(SYNTH_NETLIST) $(FLOORPLAN_DB) $(GLOBAL_DB) $(DETAIL_DB) $(PLACE_REPORT) $(CTS_DB) $(GROUTE_DB) $(ROUTE_DB) \
    $(ECO_DB): export CLK_PERIOD = $(FLOW_PERIOD)

synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	mkdir -p $(SYNTH_DIR)
	RTL_FILES="$(SYNTH_RTL_FILES)" $(SYNTHESIS) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0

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

.PHONY: clock-power-eco
clock-power-eco: $(CLOCK_ECO_DB)
$(CLOCK_ECO_DB): export CLK_PERIOD = 7.5
$(CLOCK_ECO_DB): $(STAMPS)/clock_power_eco.sha
	mkdir -p $(dir $@)
	CLOCK_ECO_DIR=$(CLOCK_ECO_DIR) $(LAYOUT) -exit flow/clock_power_eco.tcl 2>&1 | tee $(dir $@)eco.log; \
	    test $${PIPESTATUS[0]} -eq 0

# worst slack at every memory enable and BIST enable pin of the release layout, on the
# router's extraction
.PHONY: enable-paths
enable-paths: $(RELEASE_DB)
	PATHS_DB=$< $(LAYOUT) -exit scripts/enable_paths.tcl 2>&1 | tee $(GRADE_DIR)/enable_paths.log; \
	    test $${PIPESTATUS[0]} -eq 0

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
eqcheck-placed: $(FLOW_DIR)/place/$(STAGE).odb $(SYNTH_RTL_FILES)
	rm -rf $(EQ_PLACED_DIR) && mkdir -p $(EQ_PLACED_DIR)/inputs
	$(SYNTHESIS) ref --top $(DESIGN_NAME) -G LANES=$(LANES) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) \
	    --remove-port scan_out -o $(EQ_PLACED_DIR)/inputs/reference.v $(SYNTH_RTL_FILES)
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

# hand-off views of the routed block, each written from one copy of the routed layout.
# One session extracts the parasitics, which are then scaled to each corner; one session
# a corner writes the timing model, one the abstract and the netlist, and one a mode and
# corner the constraints. A fresh session reads them all back against the netlist, and the
# pin tables of the DEF must equal the integration notes' copy, so a moved pin stops it
HANDOFF_DIR = $(GRADE_DIR)/handoff
HANDOFF_SOURCE = $(RELEASE_LAYOUT)
HANDOFF_INPUT = $(HANDOFF_DIR)/input
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift mbist
HANDOFF_NEIGHBOURS = front_end equalizer controller
export TYP_LIB_FILES ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(KIT)/sg13g2_sram/lib/$(SRAM_CELL)_typ_1p20V_25C.lib
HANDOFF_LIBS_slow = $(SLOW_LIB_FILES)
HANDOFF_LIBS_typ = $(TYP_LIB_FILES)
HANDOFF_LIBS_fast = $(FAST_LIB_FILES)
handoff_corner_name = $(patsubst sg13g2_stdcell_%.lib,%,$(notdir $(firstword $(HANDOFF_LIBS_$(1)))))

# the flow's rules, as sign-off extracts them; they hold one nominal model, and sign-off
# times the slow corner with 1.12 times its capacitance and the fast corner with 0.88
HANDOFF_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
HANDOFF_SCALE_slow = 1.12
HANDOFF_SCALE_typ = 1.0
HANDOFF_SCALE_fast = 0.88

# the router's own extraction of these rules read 1.8% more capacitance than sign-off's
# and 27 ps more setup slack at the slow corner, so OpenROAD's extractor, which sign-off
# runs, reads the DEF instead
HANDOFF_EXTRACTOR = openroad -no_init -threads $(NUM_CORES) -exit
HANDOFF_TIMER = openroad -no_init -threads 1 -exit
HANDOFF_CHECK = openroad -exit -no_init scripts/check_handoff.tcl

HANDOFF_MODELS = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN_NAME).%.lib)
HANDOFF_CLOCKS = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN_NAME).clocks.%.txt)
HANDOFF_SPEFS = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(DESIGN_NAME).%.spef)
HANDOFF_SDCS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_MODES:%=$(HANDOFF_DIR)/$(DESIGN_NAME).%.$(corner).sdc))
HANDOFF_PINS = $(HANDOFF_NEIGHBOURS:%=$(HANDOFF_DIR)/pins_%.csv)
HANDOFF_STAMP = $(HANDOFF_INPUT)/source.txt
HANDOFF_RUN = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_INPUT)/eco.odb

.PHONY: handoff handoff-case handoff-parasitics handoff-parasitics-case handoff-model handoff-model-case

# every session reads one copy of the routed layout, taken whole while the flow may be
# writing a new one: the copy must equal its source, the DEF must be the one that the ECO
# log names, and the GDS must be newer than the database. The flow's ECO stage and GDS are
# rebuilt first unless HANDOFF_SOURCE names another folder
ifeq ($(HANDOFF_SOURCE),$(RELEASE_LAYOUT))
HANDOFF_SOURCE_FILES = $(RELEASE_DB) $(GDS)
else
HANDOFF_SOURCE_FILES = $(addprefix $(HANDOFF_SOURCE)/,eco.odb eco.def eco.log $(DESIGN_NAME).gds)
endif
$(HANDOFF_STAMP): $(HANDOFF_SOURCE_FILES)
	rm -rf $(HANDOFF_INPUT) && mkdir -p $(HANDOFF_INPUT)
	cd $(HANDOFF_SOURCE) && cp -p eco.odb eco.def eco.log $(DESIGN_NAME).gds $(HANDOFF_INPUT)/
	for file in eco.odb eco.def $(DESIGN_NAME).gds; do cmp $(HANDOFF_SOURCE)/$$file $(HANDOFF_INPUT)/$$file || exit 1; done
	grep -q "^wrote .*/eco.def sha256=$$(sha256sum < $(HANDOFF_INPUT)/eco.def | cut -d' ' -f1)" $(HANDOFF_INPUT)/eco.log
	test $(HANDOFF_INPUT)/$(DESIGN_NAME).gds -nt $(HANDOFF_INPUT)/eco.odb
	cd $(HANDOFF_INPUT) && sha256sum eco.odb eco.def $(DESIGN_NAME).gds > source.txt

# parasitics: one nominal extraction of the DEF, scaled to each corner
$(HANDOFF_DIR)/work/nominal.spef: $(HANDOFF_STAMP) flow/handoff_extract.tcl
	mkdir -p $(dir $@)
	HANDOFF_DEF=$(HANDOFF_INPUT)/eco.def HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_SPEF=$@ \
	    $(HANDOFF_EXTRACTOR) flow/handoff_extract.tcl 2>&1 | tee $(HANDOFF_DIR)/extract.log; \
	    test $${PIPESTATUS[0]} -eq 0

$(HANDOFF_DIR)/$(DESIGN_NAME).%.spef: $(HANDOFF_DIR)/work/nominal.spef scripts/scale_spef.py
	python3 scripts/scale_spef.py --scale $(HANDOFF_SCALE_$*) $< $@

# timing models, one corner a session, which also writes the clock reference of that corner
$(HANDOFF_DIR)/$(DESIGN_NAME).%.lib $(HANDOFF_DIR)/$(DESIGN_NAME).clocks.%.txt: $(HANDOFF_DIR)/$(DESIGN_NAME).%.spef \
        flow/handoff.tcl constraints/func.sdc
	$(HANDOFF_RUN) HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" $(LAYOUT) -exit flow/handoff.tcl 2>&1 \
	    | tee $(HANDOFF_DIR)/$*.log; test $${PIPESTATUS[0]} -eq 0

$(HANDOFF_DIR)/$(DESIGN_NAME).lef: $(HANDOFF_STAMP) flow/handoff_abstract.tcl
	$(HANDOFF_RUN) $(LAYOUT) -exit flow/handoff_abstract.tcl 2>&1 | tee $(HANDOFF_DIR)/abstract.log; \
	    test $${PIPESTATUS[0]} -eq 0

$(HANDOFF_DIR)/$(DESIGN_NAME).v: $(HANDOFF_DIR)/$(DESIGN_NAME).lef

# constraints, one mode and corner a session
define handoff_sdc_rule
$(HANDOFF_DIR)/$(DESIGN_NAME).%.$(1).sdc: $(HANDOFF_DIR)/$(DESIGN_NAME).$(1).spef flow/handoff_sdc.tcl constraints/%.sdc
	$$(HANDOFF_RUN) HANDOFF_CORNER=$(1) HANDOFF_LIBS="$$(HANDOFF_LIBS_$(1))" HANDOFF_MODE=$$* \
	    $$(LAYOUT) -exit flow/handoff_sdc.tcl > $$(HANDOFF_DIR)/$$*.$(1).log 2>&1
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(corner))))

handoff: $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_MODELS) $(HANDOFF_CLOCKS) $(HANDOFF_SDCS)
	cp $(HANDOFF_INPUT)/$(DESIGN_NAME).gds $(HANDOFF_DIR)/
	CHECK_NETLIST=$(HANDOFF_DIR)/$(DESIGN_NAME).v CHECK_LEF=$(HANDOFF_DIR)/$(DESIGN_NAME).lef \
	    CHECK_LIBS="$(HANDOFF_MODELS)" CHECK_SPEFS="$(HANDOFF_SPEFS)" CHECK_SDCS="$(HANDOFF_SDCS)" \
	    CHECK_CLOCKS="$(HANDOFF_CLOCKS)" \
	    CHECK_CORNERS="$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(firstword $(HANDOFF_LIBS_$(corner))))" \
	    $(HANDOFF_CHECK) 2>&1 | tee $(HANDOFF_DIR)/check.log; test $${PIPESTATUS[0]} -eq 0
	! grep -E "^\[(WARNING|ERROR)" $(HANDOFF_DIR)/check.log
	python3 scripts/pin_table.py --def $(HANDOFF_INPUT)/eco.def --lef $(HANDOFF_DIR)/$(DESIGN_NAME).lef \
	    --feeds $(SIGNOFF_CONFIG) --rst $(HANDOFF_DIR)/pins.rst --csv $(HANDOFF_DIR) \
	    | tee $(HANDOFF_DIR)/pins.log; test $${PIPESTATUS[0]} -eq 0
	python3 scripts/pin_table.py --def $(HANDOFF_INPUT)/eco.def --lef $(HANDOFF_DIR)/$(DESIGN_NAME).lef \
	    --check-csv $(HANDOFF_PINS) | tee -a $(HANDOFF_DIR)/pins.log; test $${PIPESTATUS[0]} -eq 0
	diff -u doc/integration_pins.rst $(HANDOFF_DIR)/pins.rst

# the read-back must refuse views that disagree with the netlist, the mode or the corner,
# a clock file that is missing, out of order or unlike its model, constraints that count
# from another register than their corner's clock file, and the pin check an
# abstract whose pins stand elsewhere than in the DEF, a neighbour's pin file out of order
# and a feed point off its rail
handoff-case:
	mkdir -p $(HANDOFF_DIR)
	-CHECK_NETLIST=tests/cases/handoff_ports.v CHECK_LEF=tests/cases/handoff_turned_pin.lef \
	    CHECK_LIBS="tests/cases/handoff_missing_pin.lib tests/cases/handoff_typ_at_slow.lib tests/cases/handoff_clock_tree.lib" \
	    CHECK_SPEFS=tests/cases/handoff_ports.spef \
	    CHECK_SDCS="tests/cases/handoff_ports.shift.sdc tests/cases/handoff_ports.func.fast.sdc" \
	    CHECK_CLOCKS="tests/cases/handoff_clocks.slow.txt tests/cases/handoff_clocks.typ.txt tests/cases/handoff_clocks.fast.txt" \
	    CHECK_CORNERS="$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(firstword $(HANDOFF_LIBS_$(corner))))" \
	    $(HANDOFF_CHECK) > $(HANDOFF_DIR)/case.log 2>&1
	grep -q "^handoff check: FAIL abstract .* turns 1 pins: {eq_res_valid input}" $(HANDOFF_DIR)/case.log
	grep -q "^handoff check: FAIL abstract blocks TopMetal2" $(HANDOFF_DIR)/case.log
	grep -q "^handoff check: FAIL abstract leaves Metal2 Metal3 Metal4 Metal5 open over the die" $(HANDOFF_DIR)/case.log
	grep -q "^handoff check: FAIL abstract has no blockage on TopMetal1" $(HANDOFF_DIR)/case.log
	grep -q "^handoff check: FAIL model .*handoff_missing_pin.lib lacks 1 ports of the netlist: tdr_tdo" \
	    $(HANDOFF_DIR)/case.log
	grep -q "^handoff check: FAIL model .*handoff_typ_at_slow.lib is at 1.08 V and 125 C, not at the typ corner's 1.2 V and 25 C" \
	    $(HANDOFF_DIR)/case.log
	grep -q "^handoff check: FAIL .*spef leaves 3 loaded drivers without parasitics" $(HANDOFF_DIR)/case.log
	grep -q "^handoff check: FAIL .*sdc gives clk a period of 7.5.* ns, not 40" $(HANDOFF_DIR)/case.log
	grep -q "^handoff check: FAIL .*sdc defines no clock tck" $(HANDOFF_DIR)/case.log
	grep -q "^handoff check: FAIL clock file .*handoff_clocks.typ.txt puts the clk reference at 2.600 ns .* outside its sinks" \
	    $(HANDOFF_DIR)/case.log
	grep -q "^handoff check: FAIL model .*handoff_typ_at_slow.lib gives no clock insertion on clk" $(HANDOFF_DIR)/case.log
	grep -q "^handoff check: FAIL clock file .*handoff_clocks.typ.txt line 3 is not a row of the typ corner" $(HANDOFF_DIR)/case.log
	grep -q "^handoff check: FAIL clock file .*handoff_clocks.typ.txt has no row for tck" $(HANDOFF_DIR)/case.log
	grep -q "^handoff check: FAIL clock file .*handoff_clocks.slow.txt is missing" $(HANDOFF_DIR)/case.log
	grep -q "^handoff check: FAIL clock file .*handoff_clocks.fast.txt gives clk sinks from 0.922 to 3.483 ns, the model 0.92218 to 2.75663 ns" \
	    $(HANDOFF_DIR)/case.log
	grep -q "^handoff check: FAIL .*handoff_ports.shift.sdc names no corner of the clock files" $(HANDOFF_DIR)/case.log
	grep -q "^handoff check: FAIL .*handoff_ports.func.fast.sdc counts the port delays of clk from {u_freeze/A}, not from the fast clock file's reference" \
	    $(HANDOFF_DIR)/case.log
	grep -q "^handoff check: FAIL .*handoff_ports.func.fast.sdc counts the port delays of tck from {none}" $(HANDOFF_DIR)/case.log
	grep -q "^handoff check: FAIL, 18 faults" $(HANDOFF_DIR)/case.log
	python3 scripts/pin_table.py --def tests/cases/handoff_ports.def --lef tests/cases/handoff_turned_pin.lef \
	    > $(HANDOFF_DIR)/case_pins.log; test $$? -eq 1
	grep -q "^pin table: FAIL .*: pin eq_freeze has shapes" $(HANDOFF_DIR)/case_pins.log
	grep -q "^pin table: FAIL .*: pin eq_res_valid is input, not output" $(HANDOFF_DIR)/case_pins.log
	python3 scripts/pin_table.py --def tests/cases/handoff_ports.def --check-csv tests/cases/handoff_pins_equalizer.csv \
	    > $(HANDOFF_DIR)/case_csv.log; test $$? -eq 1
	grep -q "^pin table: FAIL .*handoff_pins_equalizer.csv: row 1 is eq_res_valid at 42.84 um, the DEF has eq_freeze at 37.8 um" \
	    $(HANDOFF_DIR)/case_csv.log
	python3 scripts/pin_table.py --def tests/cases/handoff_ports.def --feeds tests/cases/handoff_feeds.toml \
	    > $(HANDOFF_DIR)/case_feeds.log; test $$? -eq 1
	grep -q "^pin table: FAIL feed point VSS (40.0, 50.0) on TopMetal1 meets no pin shape of VSS" \
	    $(HANDOFF_DIR)/case_feeds.log

# the hand-off parasitics against sign-off's extraction of the same DEF: total capacitance
# and worst slack in func at each corner, each file timed in a session of its own
HANDOFF_SIGNOFF = $(GRADE_DIR)/signoff/full
HANDOFF_SIGNOFF_SPEFS = $(HANDOFF_SIGNOFF)/parasitics
HANDOFF_SIGNOFF_REPORT = $(HANDOFF_SIGNOFF)/report.json
HANDOFF_COMPARE = $(HANDOFF_DIR)/compare
HANDOFF_SLACK_RUN = SLACK_NETLIST=$(HANDOFF_DIR)/$(DESIGN_NAME).v SLACK_SDC=constraints/func.sdc SLACK_THREADS=1
handoff_slack = $(HANDOFF_SLACK_RUN) SLACK_LIBS="$(HANDOFF_LIBS_$(1))" SLACK_SPEF=$(2) \
    $(HANDOFF_TIMER) scripts/corner_slack.tcl > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }

define handoff_compare_rule
$(HANDOFF_COMPARE)/handoff.$(1).log: $(HANDOFF_DIR)/$(DESIGN_NAME).$(1).spef $(HANDOFF_DIR)/$(DESIGN_NAME).v scripts/corner_slack.tcl
	mkdir -p $$(dir $$@)
	$$(call handoff_slack,$(1),$$<,$$@)

$(HANDOFF_COMPARE)/signoff.$(1).log: $(HANDOFF_DIR)/$(DESIGN_NAME).v scripts/corner_slack.tcl
	mkdir -p $$(dir $$@)
	$$(call handoff_slack,$(1),$$(HANDOFF_SIGNOFF_SPEFS)/$$(call handoff_corner_name,$(1)).spef,$$@)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_compare_rule,$(corner))))

handoff_compare_args = --signoff-report $(HANDOFF_SIGNOFF_REPORT) --def $(HANDOFF_INPUT)/eco.def \
    $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF_SIGNOFF_SPEFS)/$(call handoff_corner_name,$(corner)).spef \
    $(HANDOFF_COMPARE)/signoff.$(corner).log)

handoff-parasitics: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_COMPARE)/handoff.$(corner).log $(HANDOFF_COMPARE)/signoff.$(corner).log)
	python3 scripts/compare_parasitics.py $(handoff_compare_args) \
	    $(foreach corner,$(HANDOFF_CORNERS),--handoff $(corner) $(HANDOFF_DIR)/$(DESIGN_NAME).$(corner).spef \
	    $(HANDOFF_COMPARE)/handoff.$(corner).log) --rst $(HANDOFF_COMPARE)/table.rst | tee $(HANDOFF_COMPARE)/compare.log; \
	    test $${PIPESTATUS[0]} -eq 0

# the comparison must refuse the nominal extraction offered as the slow corner's
$(HANDOFF_COMPARE)/nominal.slow.log: $(HANDOFF_DIR)/work/nominal.spef $(HANDOFF_DIR)/$(DESIGN_NAME).v scripts/corner_slack.tcl
	mkdir -p $(dir $@)
	$(call handoff_slack,slow,$<,$@)

handoff-parasitics-case: $(HANDOFF_COMPARE)/nominal.slow.log $(HANDOFF_COMPARE)/signoff.slow.log
	python3 scripts/compare_parasitics.py --signoff-report $(HANDOFF_SIGNOFF_REPORT) --def $(HANDOFF_INPUT)/eco.def \
	    --corner slow $(HANDOFF_SIGNOFF_SPEFS)/$(call handoff_corner_name,slow).spef $(HANDOFF_COMPARE)/signoff.slow.log \
	    --handoff slow $(HANDOFF_DIR)/work/nominal.spef $< > $(HANDOFF_COMPARE)/case.log 2>&1; test $$? -eq 1
	grep -q "^compare parasitics: FAIL slow total capacitance" $(HANDOFF_COMPARE)/case.log
	grep -q "^compare parasitics: FAIL slow setup slack" $(HANDOFF_COMPARE)/case.log

# the timing models against flat timing of the hand-off netlist and parasitics, port by
# port, under the constraints that each model was written from; the table goes to the
# runs, and the check must refuse a model with one arc changed
HANDOFF_MODEL_DIR = $(HANDOFF_DIR)/model_vs_flat
HANDOFF_MODEL_CORNERS = $(HANDOFF_CORNERS)
HANDOFF_MODEL_TABLE = runs/model_vs_flat_$(GRADE).rst
HANDOFF_WRAPPER = $(HANDOFF_MODEL_DIR)/$(DESIGN_NAME)_model.v
port_timing = PORT_LEFS="$(1)" PORT_LIBS="$(2)" PORT_NETLIST=$(3) PORT_TOP=$(4) PORT_SPEF=$(5) \
    PORT_SDC=$(HANDOFF_DIR)/work/$(6)/func_model.sdc PORT_OUT=$(7) \
    $(HANDOFF_TIMER) scripts/port_timing.tcl > $(basename $(7)).log 2>&1 || { tail -n 20 $(basename $(7)).log; exit 1; }

$(HANDOFF_WRAPPER): $(HANDOFF_DIR)/$(DESIGN_NAME).v scripts/model_vs_flat.py
	mkdir -p $(dir $@)
	python3 scripts/model_vs_flat.py wrapper --design $(DESIGN_NAME) $< $@

$(HANDOFF_MODEL_DIR)/flat.%.tsv: $(HANDOFF_DIR)/$(DESIGN_NAME).%.lib scripts/port_timing.tcl
	mkdir -p $(dir $@)
	$(call port_timing,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),$(HANDOFF_LIBS_$*),$(HANDOFF_DIR)/$(DESIGN_NAME).v,$(DESIGN_NAME),$(HANDOFF_DIR)/$(DESIGN_NAME).$*.spef,$*,$@)

$(HANDOFF_MODEL_DIR)/model.%.tsv: $(HANDOFF_DIR)/$(DESIGN_NAME).%.lib $(HANDOFF_WRAPPER) scripts/port_timing.tcl
	$(call port_timing,$(TECH_LEF) $(HANDOFF_DIR)/$(DESIGN_NAME).lef,$<,$(HANDOFF_WRAPPER),$(DESIGN_NAME)_model,,$*,$@)

handoff-model: $(foreach corner,$(HANDOFF_MODEL_CORNERS),$(HANDOFF_MODEL_DIR)/flat.$(corner).tsv $(HANDOFF_MODEL_DIR)/model.$(corner).tsv)
	python3 scripts/model_vs_flat.py compare --rst $(HANDOFF_MODEL_TABLE) \
	    --source "The layout is the routed eco.def of sha256 $$(sha256sum < $(HANDOFF_INPUT)/eco.def | cut -c1-16),\
	    and the views were written by the scripts of commit $$(git rev-parse --short HEAD)." \
	    $(foreach corner,$(HANDOFF_MODEL_CORNERS),--corner $(corner) $(HANDOFF_MODEL_DIR)/flat.$(corner).tsv \
	    $(HANDOFF_MODEL_DIR)/model.$(corner).tsv) | tee $(HANDOFF_MODEL_DIR)/compare.log; test $${PIPESTATUS[0]} -eq 0

# one clock-to-output arc of the slow model made 10% slower
$(HANDOFF_MODEL_DIR)/changed/$(DESIGN_NAME).slow.lib: $(HANDOFF_DIR)/$(DESIGN_NAME).slow.lib
	mkdir -p $(dir $@)
	awk '/pin\("eq_res_valid"\)/ { pin = 1 } pin && /cell_rise/ { arc = 1 } \
	    arc && /values\(/ { line = $$0; while (match(line, /-?[0-9]+\.[0-9]+/)) { \
	        printf "%s%.5f", substr(line, 1, RSTART - 1), substr(line, RSTART, RLENGTH) * 1.1; \
	        line = substr(line, RSTART + RLENGTH) } print line; changed++; if (!/\\$$/) { arc = 0; pin = 0 } next } \
	    { print } END { if (!changed) exit 1 }' $< > $@

$(HANDOFF_MODEL_DIR)/changed/model.slow.tsv: $(HANDOFF_MODEL_DIR)/changed/$(DESIGN_NAME).slow.lib $(HANDOFF_WRAPPER)
	$(call port_timing,$(TECH_LEF) $(HANDOFF_DIR)/$(DESIGN_NAME).lef,$<,$(HANDOFF_WRAPPER),$(DESIGN_NAME)_model,,slow,$@)

handoff-model-case: $(HANDOFF_MODEL_DIR)/flat.slow.tsv $(HANDOFF_MODEL_DIR)/changed/model.slow.tsv
	python3 scripts/model_vs_flat.py compare --corner slow $^ > $(HANDOFF_MODEL_DIR)/changed/compare.log; test $$? -eq 1
	grep -q "^model vs flat: FAIL slow eq_res_valid latest: model" $(HANDOFF_MODEL_DIR)/changed/compare.log

# worst setup and hold slack of each interface at the slow corner, on a routed DEF
INTERFACE_DEF ?= $(FLOW_DIR)/eco/eco.def
INTERFACE_TABLE ?= $(FLOW_DIR)/eco/interface_slack.tsv
.PHONY: interface-slack antenna-table
interface-slack:
	INTERFACE_DEF=$(INTERFACE_DEF) INTERFACE_TABLE=$(INTERFACE_TABLE) $(LAYOUT) -exit scripts/interface_slack.tcl \
	    > $(INTERFACE_TABLE:.tsv=.log) 2>&1 || { tail -5 $(INTERFACE_TABLE:.tsv=.log); exit 1; }
	cat $(INTERFACE_TABLE)

# antenna figures of the memory inputs of a routed database, with the diodes that
# ANTENNA_DIODES names taken off
ANTENNA_DB ?= $(ECO_DB)
ANTENNA_DIODES ?= macro_diode_*
ANTENNA_DIR ?= $(FLOW_DIR)/eco/antenna
antenna-table:
	mkdir -p $(ANTENNA_DIR)
	ANTENNA_DB=$(ANTENNA_DB) ANTENNA_DIODES='$(ANTENNA_DIODES)' ANTENNA_TABLE=$(ANTENNA_DIR)/inputs.tsv \
	    ANTENNA_REPORT=$(ANTENNA_DIR)/antenna.rpt $(LAYOUT) -exit scripts/memory_antennas.tcl \
	    > $(ANTENNA_DIR)/antenna.log 2>&1 || { tail -5 $(ANTENNA_DIR)/antenna.log; exit 1; }
	python3 scripts/antenna_table.py $(ANTENNA_DIR)/antenna.rpt --master $(SRAM_CELL) | tee $(ANTENNA_DIR)/table.txt
