SHELL = /bin/bash

include flow/config.mk

# the grade's release layout. Release 1.3.1 (150 MHz) is the flow's own layout of the patched RTL
# at 150 MHz; release 1.2.1 (133.33 MHz) is that layout after the clock-power ECO at 7.5 ns
# (flow/clock_power_eco.tcl). The targets, the hand-off views and the sign-off read the grade's
# layout at the grade's clock; UNGATED=1 builds run 17's flow, whose layout is its ECO stage's
include eco/eco.mk
ifeq ($(GRADE)$(UNGATED),133)
RELEASE_LAYOUT = $(CLOCK_ECO_DIR)
RELEASE_DB = $(CLOCK_ECO_DB)
else
RELEASE_LAYOUT = $(FLOW_DIR)/eco
RELEASE_DB = $(ECO_DB)
endif

# the routed layout and its GDS, which later includes read in their rules
FINAL_DEF = $(RELEASE_LAYOUT)/eco.def
STREAMED_GDS = $(RELEASE_LAYOUT)/$(DESIGN_NAME)_streamed.gds
GDS = $(RELEASE_LAYOUT)/$(DESIGN_NAME).gds

include tools/tools.mk
include model/cases.mk
include tb/bench.mk
include scripts/targets.mk
include scripts/workload_reports.mk
include tests/chip_top/chip_top.mk

RELEASE11_CONFIG = signoff/$(DESIGN_NAME).toml
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME)_$(GRADE).toml
SIGNOFF_OUT = $(GRADE_DIR)/signoff

# the cases that must fail on a netlist whose memory enables are not held in test mode read the
# frozen RTL's placed netlist, with its scan chains, which UNGATED=1 builds at 133.33 MHz
UNGATED_NETLIST = $(BUILD_DIR)/flow/place/detail.v
ifeq ($(UNGATED),)
.PHONY: ungated
ungated:
	$(MAKE) UNGATED=1 GRADE=133 $(BUILD_DIR)/flow/place/detail.odb
$(UNGATED_NETLIST): ungated ;
endif

.PHONY: ci function function-133 function-150 early early-global check-floorplan check-floorplan-global check-floorplan-case check-final \
        gds \
        pictures signoff

# the landing check: model, bench, coverage and mutants, then the flow through placement.
# Keep-outs are held on the legalized placement, since global placement may leave cells
# in a macro halo that legalization then moves out
ci: model-test cases-check function function-133 function-150 ci-flow
	$(MAKE) eqcheck-placed STAGE=global
	$(MAKE) early-global
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-case
	$(MAKE) fill-check-case
	$(MAKE) mend-case
	$(MAKE) targets-cases

function:
	signoff run $(RELEASE11_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# the patches must apply and the bench pass on each grade's copy, at each one's clock
function-133 function-150: function-%:
	$(MAKE) patched-sources
	signoff run signoff/$(DESIGN_NAME)_$*.toml --only lock,design,bench --out $(BUILD_DIR)/grade$*/signoff/function

# the count of failing endpoints by class, which the 150 MHz grade's first look used at commit
# 9b9d440, must refuse a table with a cut slack line
.PHONY: first-look-case
first-look-case:
	python3 scripts/slack_classes.py func/slow=tests/cases/first_look/cut_slack_line.tsv \
	    > $(BUILD_DIR)/first_look_case.log 2>&1; test $$? -eq 2
	grep -q "cut_slack_line.tsv:2: a slack line of 6 fields" $(BUILD_DIR)/first_look_case.log

# constraints and taps of a placed design in every mode
early: $(DETAIL_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place/detail.def --out $(SIGNOFF_OUT)/early

early-global: $(GLOBAL_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place/global.def --out $(SIGNOFF_OUT)/early_global

check-floorplan: $(DETAIL_DB)
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/place/detail.def --settings flow/config.mk

# the routed layout holds the same floorplan, and no cell that drives nothing
check-final: $(RELEASE_DB)
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) --settings flow/config.mk --routed

check-floorplan-global: $(GLOBAL_DB)
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/place/global.def --settings flow/config.mk

# the check must refuse a layout with a lane macro turned the wrong way, and one with a
# port register moved away from its pin (a case written by scripts/floorplan_case.py)
check-floorplan-case:
	mkdir -p $(FLOW_DIR)
	python3 scripts/check_floorplan.py --def tests/cases/floorplan_flipped_lane.def --settings flow/config.mk \
	    > $(FLOW_DIR)/check_floorplan_case.log 2>&1; test $$? -eq 1
	grep "FAIL lanes: lane 5 is turned MX" $(FLOW_DIR)/check_floorplan_case.log
	python3 scripts/check_floorplan.py --def tests/cases/floorplan_moved_register.def --settings flow/config.mk \
	    > $(FLOW_DIR)/check_floorplan_register.log 2>&1; test $$? -eq 1
	grep "FAIL port registers: u_core.rx_sample\[3\]\$$_DFF_PP0_ stands 1214 um from its pin fe_rx_sample\[3\]" \
	    $(FLOW_DIR)/check_floorplan_register.log
	test $$(grep -c "FAIL port registers" $(FLOW_DIR)/check_floorplan_register.log) -eq 1
	python3 scripts/check_floorplan.py --def tests/cases/floorplan_moved_register.def --settings flow/config.mk \
	    --routed > $(FLOW_DIR)/check_floorplan_idle.log 2>&1; test $$? -eq 1
	grep "FAIL cells: .* drive nothing, such as \['idle_buffer'" $(FLOW_DIR)/check_floorplan_idle.log

# the new abstract against a released one (REFERENCE_LEF), since the chip floorplan holds the
# block's outline and pins: size, class and every pin's direction, use and shapes must be equal
.PHONY: abstract-compare abstract-compare-case
abstract-compare: $(HANDOFF_DIR)/$(DESIGN_NAME).lef
	test -f "$(REFERENCE_LEF)"
	python3 scripts/compare_abstract.py $(REFERENCE_LEF) $<

# the comparison must fail on a clock pin moved by 4 um
abstract-compare-case:
	python3 scripts/compare_abstract.py tests/cases/handoff_turned_pin.lef tests/cases/abstract_moved_clock_pin.lef \
	    > $(FLOW_DIR)/abstract_compare_case.log 2>&1; test $$? -eq 1
	grep -q "pin clk shapes" $(FLOW_DIR)/abstract_compare_case.log

# GDS: a routed DEF merged with the cells' and the memory's layouts, then filled; the
# technology file's LEF paths count from the DEF's folder
GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM_CELL).gds
define stream_gds
$(1)/$(DESIGN_NAME)_streamed.gds: $(2)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(1)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	    --reference-dir $(1)/ --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_2P_BITKIT_.*' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(1)/eco.def \
	    -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$$@ -rd tech_file=$(1)/klayout.lyt \
	    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/gds.log
	test -s $$@ && ! grep -q "ERROR" $(1)/gds.log
endef
gds: $(GDS)
$(eval $(call stream_gds,$(RELEASE_LAYOUT),$(RELEASE_DB)))

include flow/fill.mk
$(eval $(call metal_fill,$(STREAMED_GDS),$(GDS)))

# pictures of the final layout, all committed: the floorplan with its data flow for the README,
# drawn from the DEF without the wiring, the viewer's routed view, and the global router's use
# of the tracks, each of the grade's release layout. PICTURE_RUN is the run that the build
# folder holds, for the title line
PICTURE_RUN = 22
PICTURE_DEF = $(RELEASE_LAYOUT)/eco.def
pictures: $(RELEASE_DB)
	python3 scripts/floorplan_picture.py --def $(PICTURE_DEF) --lef $(SC_LEF) $(ADDITIONAL_LEFS) --run $(PICTURE_RUN) \
	    --lane-pattern '$(LANE_PATTERN)' --history-pattern '$(HISTORY_PATTERN)' --channel-lanes $(CHANNEL_LANES) \
	    --fill-cells $(FILL_CELLS) --feeds $(SIGNOFF_CONFIG) --out doc/layout.png
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_FILE=runs/layout_routed.png PICTURE_WIDTH=640 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/picture.tcl
	python3 scripts/congestion_map.py --guides $(FLOW_DIR)/groute/route.guide \
	    --report $(FLOW_DIR)/groute/congestion.rpt --def $(FLOW_DIR)/groute/groute.def \
	    --lef $(ADDITIONAL_LEFS) --adjustments $(ROUTING_ADJUSTMENTS) --scale 3 --out runs/congestion.png

# the whole sign-off from a clean checkout; every build that the sign-off reads is a
# prerequisite, and later builds join SIGNOFF_INPUTS. It holds the release bars, under which
# nothing may be open; SIGNOFF_BARS= runs the plain sign-off
SIGNOFF_BARS ?= --release
SIGNOFF_INPUTS = $(SYNTH_NETLIST) $(GDS) check-final targets targets-scan-memory-case targets-reset-x-memory-case
signoff: $(SIGNOFF_INPUTS)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_BARS) --out $(SIGNOFF_OUT)/full
