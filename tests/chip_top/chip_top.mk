# the block in a chip top: placed from its abstract, fed from TopMetal2, every pin routed
# to a stub cell where its neighbour stands, checked at its edge and timed from its models
CHIP_TOP_DIR = $(GRADE_DIR)/chip_top
CHIP_TOP_VIEWS = $(CHIP_TOP_DIR)/views
CHIP_TOP_CORNERS = slow fast
CHIP_TOP_CONFIG = signoff/$(DESIGN_NAME).toml
CHIP_TOP_INSTANCE = u_$(DESIGN_NAME)
CHIP_TOP_THREADS = 4

# floorplan: the ring round the block, the stubs' distance from its edge, and the feed straps
CHIP_TOP_RING = 40
CHIP_TOP_STUB_GAP = 10
CHIP_TOP_FEED_WIDTH = 10
CHIP_TOP_FEED_REACH = 30

# checks: the band round the block's edge that the router's faults and the kit's DRC are held
# to, wide enough for the ring and the feed straps' reach into the block
CHIP_TOP_BAND = 40
CHIP_TOP_DRC_MARGIN = 5

CHIP_TOP_RUN = CHIP_TOP_THREADS=$(CHIP_TOP_THREADS) CHIP_TOP_INSTANCE=$(CHIP_TOP_INSTANCE) \
    CHIP_TOP_RING=$(CHIP_TOP_RING) CHIP_TOP_STUB_GAP=$(CHIP_TOP_STUB_GAP) \
    CHIP_TOP_FEED_WIDTH=$(CHIP_TOP_FEED_WIDTH) CHIP_TOP_FEED_REACH=$(CHIP_TOP_FEED_REACH)
CHIP_TOP_CHECK = python3 tests/chip_top/check_top.py --tech-lef $(TECH_LEF) --block $(DESIGN_NAME) \
    --instance $(CHIP_TOP_INSTANCE)
CHIP_TOP_MODEL = $(filter %.$(1).lib,$(HANDOFF_MODELS))
CHIP_TOP_CLOCKS = $(filter %.clocks.$(1).txt,$(HANDOFF_CLOCKS))
CHIP_TOP_CELL_LIBS = $(foreach lib,$(SLOW_LIB_FILES) $(FAST_LIB_FILES),$(if $(findstring sg13g2_stdcell_$(1)_,$(lib)),$(lib)))

.PHONY: chip-top chip-top-case

# the views are copied whole before any session reads them, because they may be rewritten
# while the test runs. The copy waits on a hash of the views rather than on the files, whose
# own rules would rebuild the layout; it keeps its time while the views stay the same
CHIP_TOP_SOURCES = $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_DIR)/$(DESIGN_NAME).gds \
    $(foreach corner,$(CHIP_TOP_CORNERS),$(call CHIP_TOP_MODEL,$(corner)) $(call CHIP_TOP_CLOCKS,$(corner)))
$(CHIP_TOP_VIEWS)/copied: FORCE
	@test "$(words $(CHIP_TOP_SOURCES))" -eq "$(words $(CHIP_TOP_CORNERS) $(CHIP_TOP_CORNERS) lef gds)" \
	    || { echo "chip top: a model or clock file of $(CHIP_TOP_CORNERS) is missing from HANDOFF_MODELS or HANDOFF_CLOCKS"; exit 1; }
	@mkdir -p $(CHIP_TOP_VIEWS) && sha256sum $(CHIP_TOP_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	    echo "chip top: copying the views of $(HANDOFF_DIR)"; \
	    cp -p $(CHIP_TOP_SOURCES) $(CHIP_TOP_VIEWS)/ && \
	    sed 's|  .*/|  |' $@.new | (cd $(CHIP_TOP_VIEWS) && sha256sum --check --quiet) && mv $@.new $@; fi

# the stages wait on the settings too, which keep their time while they stay the same
CHIP_TOP_SETTINGS = $(CHIP_TOP_DIR)/settings
CHIP_TOP_SETTING_VALUES = $(CHIP_TOP_RUN) CHIP_TOP_BAND=$(CHIP_TOP_BAND) CHIP_TOP_DRC_MARGIN=$(CHIP_TOP_DRC_MARGIN) \
    $(TECH_LEF) $(SC_LEF) $(foreach corner,$(CHIP_TOP_CORNERS),$(call CHIP_TOP_CELL_LIBS,$(corner))) $(HANDOFF_RULES)
$(CHIP_TOP_SETTINGS): FORCE
	@mkdir -p $(CHIP_TOP_DIR)
	$(file >$@.new,$(CHIP_TOP_SETTING_VALUES))
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHIP_TOP_DIR)/chip_top.v: $(CHIP_TOP_VIEWS)/copied tests/chip_top/top_netlist.py
	python3 tests/chip_top/top_netlist.py --lef $(CHIP_TOP_VIEWS)/$(DESIGN_NAME).lef --block $(DESIGN_NAME) \
	    --top chip_top --instance $(CHIP_TOP_INSTANCE) --stub sg13g2_buf_2 --out $@

$(CHIP_TOP_DIR)/feeds/VDD.sources: $(CHIP_TOP_CONFIG) scripts/feed_points.py
	python3 scripts/feed_points.py $(CHIP_TOP_CONFIG) $(dir $@)

# floorplan, stubs and feed straps, held to the abstract before anything is routed; each
# check's log is written only when it passes, so that a refused layout stays refused
$(CHIP_TOP_DIR)/floorplan.def: $(CHIP_TOP_DIR)/chip_top.v $(CHIP_TOP_DIR)/feeds/VDD.sources tests/chip_top/floorplan.tcl \
        $(CHIP_TOP_SETTINGS)
	$(CHIP_TOP_RUN) CHIP_TOP_DIR=$(CHIP_TOP_DIR) CHIP_TOP_LEF=$(CHIP_TOP_VIEWS)/$(DESIGN_NAME).lef \
	    CHIP_TOP_FEEDS=$(CHIP_TOP_DIR)/feeds $(LAYOUT) -exit tests/chip_top/floorplan.tcl 2>&1 \
	    | tee $(CHIP_TOP_DIR)/floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(CHIP_TOP_DIR)/check_floorplan.log: $(CHIP_TOP_DIR)/floorplan.def $(CHIP_TOP_CONFIG) tests/chip_top/check_top.py
	$(CHIP_TOP_CHECK) --def $< --lef $(CHIP_TOP_VIEWS)/$(DESIGN_NAME).lef --feeds $(CHIP_TOP_CONFIG) \
	    | tee $@.new; test $${PIPESTATUS[0]} -eq 0
	mv $@.new $@

$(CHIP_TOP_DIR)/route.def: $(CHIP_TOP_DIR)/check_floorplan.log tests/chip_top/route.tcl
	$(CHIP_TOP_RUN) CHIP_TOP_DIR=$(CHIP_TOP_DIR) CHIP_TOP_RULES=$(HANDOFF_RULES) \
	    $(LAYOUT) -exit tests/chip_top/route.tcl 2>&1 | tee $(CHIP_TOP_DIR)/route.log; test $${PIPESTATUS[0]} -eq 0

$(CHIP_TOP_DIR)/check_route.log: $(CHIP_TOP_DIR)/route.def tests/chip_top/check_top.py $(CHIP_TOP_SETTINGS)
	$(CHIP_TOP_CHECK) --def $< --lef $(CHIP_TOP_VIEWS)/$(DESIGN_NAME).lef --feeds $(CHIP_TOP_CONFIG) \
	    --routed --drc $(CHIP_TOP_DIR)/route_drc.rpt --band $(CHIP_TOP_BAND) | tee $@.new; test $${PIPESTATUS[0]} -eq 0
	mv $@.new $@

# GDS of the top with the cells' and the block's layouts merged, then the kit's DRC on
# the band round the block's edge alone; density, antenna and the extra rules are left out.
# The deck exits 1 on any violation, so its run is judged by its markers, flat so that
# they stand in the top's coordinates
CHIP_TOP_GDS = $(CHIP_TOP_DIR)/chip_top.gds
$(CHIP_TOP_GDS): $(CHIP_TOP_DIR)/route.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(CHIP_TOP_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(CHIP_TOP_VIEWS)/$(DESIGN_NAME).lef \
	    --reference-dir $(CHIP_TOP_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_2P_BITKIT_.*' klayout -zz -rd design_name=chip_top -rd in_def=$< \
	    -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(CHIP_TOP_VIEWS)/$(DESIGN_NAME).gds" \
	    -rd seal_file="" -rd out_file=$@ -rd tech_file=$(CHIP_TOP_DIR)/klayout.lyt \
	    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(CHIP_TOP_DIR)/gds.log
	test -s $@ && ! grep -q "ERROR" $(CHIP_TOP_DIR)/gds.log

CHIP_TOP_PLACEMENT = $(CHIP_TOP_DIR)/placement.txt
$(CHIP_TOP_PLACEMENT): $(CHIP_TOP_DIR)/check_route.log
	grep -o "check: block at ([0-9.]*, [0-9.]*)" $(CHIP_TOP_DIR)/check_route.log \
	    | sed 's/.*(\([0-9.]*\), \([0-9.]*\))/\1,\2/' > $@
	awk '/^MACRO $(DESIGN_NAME)$$/ {found = 1} found && $$1 == "SIZE" {print $$2 "," $$4; exit}' \
	    $(CHIP_TOP_VIEWS)/$(DESIGN_NAME).lef >> $@
	test $$(wc -l < $@) -eq 2

CHIP_TOP_DRC = $(CHIP_TOP_DIR)/drc
CHIP_TOP_BAND_ARGS = --origin $$(sed -n 1p $(CHIP_TOP_PLACEMENT)) --size $$(sed -n 2p $(CHIP_TOP_PLACEMENT)) \
    --half $(CHIP_TOP_BAND) --margin $(CHIP_TOP_DRC_MARGIN)
$(CHIP_TOP_DRC)/band.log: $(CHIP_TOP_GDS) $(CHIP_TOP_PLACEMENT) tests/chip_top/drc_band.py $(CHIP_TOP_SETTINGS)
	rm -rf $(CHIP_TOP_DRC) && mkdir -p $(CHIP_TOP_DRC)
	python3 tests/chip_top/drc_band.py cut $(CHIP_TOP_BAND_ARGS) --gds $(CHIP_TOP_GDS) --top chip_top \
	    --out $(CHIP_TOP_DRC)/band.gds
	-cd $(CHIP_TOP_DRC) && python3 $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
	    --path=$(CHIP_TOP_DRC)/band.gds --topcell=chip_top_band --run_dir=$(CHIP_TOP_DRC)/run --mp=$(CHIP_TOP_THREADS) \
	    --run_mode=flat --no_density --disable_extra_rules > $(CHIP_TOP_DRC)/run_drc.log 2>&1
	grep -q "Total DRC Run time" $(CHIP_TOP_DRC)/run_drc.log
	python3 tests/chip_top/drc_band.py judge $(CHIP_TOP_BAND_ARGS) \
	    --report $$(ls $(CHIP_TOP_DRC)/run/*.lyrdb | head -1) | tee $@.new; test $${PIPESTATUS[0]} -eq 0
	mv $@.new $@

# timing of the top at each corner on the block's models, with the neighbours' clocks at the
# block's clock reference; both corners run before a miss fails the target
chip_top_timing = CHIP_TOP_CORNER=$(1) CHIP_TOP_CELL_LIBS="$(call CHIP_TOP_CELL_LIBS,$(1))" \
    CHIP_TOP_MODEL=$(CHIP_TOP_VIEWS)/$(notdir $(call CHIP_TOP_MODEL,$(1))) CHIP_TOP_CLOCKS=$(2) \
    CHIP_TOP_DIR=$(CHIP_TOP_DIR) CHIP_TOP_SDC=tests/chip_top/chip_top.sdc sta -no_init -exit tests/chip_top/timing.tcl
CHIP_TOP_TIMING = $(CHIP_TOP_DIR)/timing.log
$(CHIP_TOP_TIMING): $(CHIP_TOP_DIR)/route.def tests/chip_top/timing.tcl tests/chip_top/chip_top.sdc \
        $(CHIP_TOP_SETTINGS)
	$(foreach corner,$(CHIP_TOP_CORNERS),$(call chip_top_timing,$(corner),$(CHIP_TOP_VIEWS)/$(notdir $(call CHIP_TOP_CLOCKS,$(corner)))) \
	    > $(CHIP_TOP_DIR)/timing.$(corner).log 2>&1; echo $$? > $(CHIP_TOP_DIR)/timing.$(corner).status;)
	grep -h "^chip top timing" $(CHIP_TOP_CORNERS:%=$(CHIP_TOP_DIR)/timing.%.log)
	$(foreach corner,$(CHIP_TOP_CORNERS),grep -q "^chip top timing: $(corner) \(PASS\|FAIL\)" \
	    $(CHIP_TOP_DIR)/timing.$(corner).log || { echo "chip top timing: $(corner) did not finish"; exit 1; };)
	cat $(CHIP_TOP_CORNERS:%=$(CHIP_TOP_DIR)/timing.%.status) | grep -qv "^0$$" && exit 1; \
	    cat $(CHIP_TOP_CORNERS:%=$(CHIP_TOP_DIR)/timing.%.log) > $@

chip-top: $(CHIP_TOP_DIR)/check_route.log $(CHIP_TOP_DRC)/band.log $(CHIP_TOP_TIMING)
	@echo "chip top: PASS, records in $(CHIP_TOP_DIR)"

# the checks must refuse a block pin half a track off its grid, feed points off their straps,
# a fault in the band and a clock file without its clk row: a copy of the abstract with
# fe_rx_sample[3] 0.21 um north, a copy of the feed points with the first VDD point moved 100 um
# into the block and the second VSS point onto the VDD point beside it, the band with a TopMetal2
# square too narrow planted beside the west edge, and a copy of the slow clock file less its clk row
CHIP_TOP_CASE = $(CHIP_TOP_DIR)/case
chip-top-case: $(CHIP_TOP_DIR)/floorplan.def $(CHIP_TOP_GDS) $(CHIP_TOP_PLACEMENT)
	rm -rf $(CHIP_TOP_CASE) && mkdir -p $(CHIP_TOP_CASE)
	awk '/PIN fe_rx_sample\[3\]/ {inside = 1} inside && $$1 == "RECT" {$$3 += 0.21; $$5 += 0.21} \
	    /END fe_rx_sample\[3\]/ {inside = 0} {print}' $(CHIP_TOP_VIEWS)/$(DESIGN_NAME).lef > $(CHIP_TOP_CASE)/moved_pin.lef
	python3 tests/chip_top/top_netlist.py --lef $(CHIP_TOP_CASE)/moved_pin.lef --block $(DESIGN_NAME) \
	    --top chip_top --instance $(CHIP_TOP_INSTANCE) --stub sg13g2_buf_2 --out $(CHIP_TOP_CASE)/chip_top.v
	$(CHIP_TOP_RUN) CHIP_TOP_DIR=$(CHIP_TOP_CASE) CHIP_TOP_LEF=$(CHIP_TOP_CASE)/moved_pin.lef \
	    CHIP_TOP_FEEDS=$(CHIP_TOP_DIR)/feeds $(LAYOUT) -exit tests/chip_top/floorplan.tcl > $(CHIP_TOP_CASE)/floorplan.log 2>&1
	-$(CHIP_TOP_CHECK) --def $(CHIP_TOP_CASE)/floorplan.def --lef $(CHIP_TOP_CASE)/moved_pin.lef \
	    --feeds $(CHIP_TOP_CONFIG) > $(CHIP_TOP_CASE)/moved_pin.log 2>&1
	cat $(CHIP_TOP_CASE)/moved_pin.log
	grep -q "^chip top check: FAIL pin fe_rx_sample\[3\] on Metal3 at y = .* is off the top's Metal3 tracks" \
	    $(CHIP_TOP_CASE)/moved_pin.log
	grep -q "^chip top check: FAIL, 1 faults" $(CHIP_TOP_CASE)/moved_pin.log
	python3 -c 'import sys, tomllib; points = tomllib.load(open(sys.argv[1], "rb"))["power"]["sources"]; \
	    points["VDD"][0][2] = 100.0; points["VSS"][1][1] = points["VDD"][1][1]; print("[power.sources]"); \
	    [print(f"{net} = {points[net]}".replace(chr(39), chr(34))) for net in ("VDD", "VSS")]' \
	    $(CHIP_TOP_CONFIG) > $(CHIP_TOP_CASE)/moved_feeds.toml
	-$(CHIP_TOP_CHECK) --def $(CHIP_TOP_DIR)/floorplan.def --lef $(CHIP_TOP_VIEWS)/$(DESIGN_NAME).lef \
	    --feeds $(CHIP_TOP_CASE)/moved_feeds.toml > $(CHIP_TOP_CASE)/moved_feeds.log 2>&1
	cat $(CHIP_TOP_CASE)/moved_feeds.log
	grep -q "^chip top check: FAIL feed point VDD (.*, 100) is off the top's TopMetal2 straps of VDD" \
	    $(CHIP_TOP_CASE)/moved_feeds.log
	grep -q "^chip top check: FAIL feed point VSS (.*, 8) meets no VSS strap of the block" $(CHIP_TOP_CASE)/moved_feeds.log
	grep -q "^chip top check: FAIL, 2 faults" $(CHIP_TOP_CASE)/moved_feeds.log
	python3 tests/chip_top/drc_band.py cut $(CHIP_TOP_BAND_ARGS) --gds $(CHIP_TOP_GDS) --top chip_top \
	    --plant $$(awk -F, 'NR == 1 {print $$1 - 10 "," $$2 + 100}' $(CHIP_TOP_PLACEMENT)) --out $(CHIP_TOP_CASE)/band.gds
	-cd $(CHIP_TOP_CASE) && python3 $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
	    --path=$(CHIP_TOP_CASE)/band.gds --topcell=chip_top_band --run_dir=$(CHIP_TOP_CASE)/drc --mp=1 \
	    --run_mode=flat --table=topmetal2 --no_density > $(CHIP_TOP_CASE)/run_drc.log 2>&1
	-python3 tests/chip_top/drc_band.py judge $(CHIP_TOP_BAND_ARGS) --report $$(ls $(CHIP_TOP_CASE)/drc/*.lyrdb | head -1) \
	    > $(CHIP_TOP_CASE)/planted_drc.log 2>&1
	cat $(CHIP_TOP_CASE)/planted_drc.log
	grep -q "^drc band: FAIL TM2.a: [1-9]" $(CHIP_TOP_CASE)/planted_drc.log
	grep -q "^drc band: FAIL$$" $(CHIP_TOP_CASE)/planted_drc.log
	grep -v "^slow clk " $(CHIP_TOP_VIEWS)/$(notdir $(call CHIP_TOP_CLOCKS,slow)) > $(CHIP_TOP_CASE)/no_clk.clocks.slow.txt
	-$(call chip_top_timing,slow,$(CHIP_TOP_CASE)/no_clk.clocks.slow.txt) > $(CHIP_TOP_CASE)/no_clk.log 2>&1
	cat $(CHIP_TOP_CASE)/no_clk.log
	grep -q "^chip top timing: FAIL .*no_clk.clocks.slow.txt has no row for clk" $(CHIP_TOP_CASE)/no_clk.log
	! grep -q "^chip top timing: slow PASS" $(CHIP_TOP_CASE)/no_clk.log
	@echo "chip top case: PASS, every fault refused"
