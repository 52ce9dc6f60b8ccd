SHELL = /bin/bash

include flow/config.mk

# run 17's routed layout and its GDS, which later includes read in their rules
FINAL_DEF = $(FLOW_DIR)/eco/eco.def
STREAMED_GDS = $(FLOW_DIR)/eco/$(DESIGN_NAME)_streamed.gds
GDS = $(FLOW_DIR)/eco/$(DESIGN_NAME).gds

# release 1.2 is the memory hold ECO on run 17's routed layout, and release 1.3 the flow's own
# layout of the patched RTL at 150 MHz: the targets, the hand-off views and the sign-off read
# the grade's release layout
include eco/eco.mk
ifeq ($(GRADE),150)
RELEASE_LAYOUT = $(FLOW_DIR)/eco
else
RELEASE_LAYOUT = $(MEMHOLD_LAYOUT)
endif

include tools/tools.mk
include tools/memhold.mk
include model/cases.mk
include tb/bench.mk
include scripts/targets.mk
include scripts/workload_reports.mk
include tests/chip_top/chip_top.mk

RELEASE11_CONFIG = signoff/$(DESIGN_NAME).toml
RELEASE12_CONFIG = signoff/$(DESIGN_NAME)_eco.toml
GRADE_CONFIG = signoff/$(DESIGN_NAME)_150.toml
SIGNOFF_CONFIG = $(if $(filter 150,$(GRADE)),$(GRADE_CONFIG),$(RELEASE12_CONFIG))
SIGNOFF_OUT = $(FLOW_DIR)/../signoff

# the grade's pins, pin order and outline are held to release 1.2's routed layout, run 18,
# which a make at 133.33 MHz builds from run 17; its run 17 netlist, whose memory enables are
# not gated, serves the cases that must fail
RELEASE12_LAYOUT = $(BUILD_DIR)/memhold/eco
RELEASE12_UNGATED = $(BUILD_DIR)/flow/eco/eco.v
.PHONY: release12
release12:
	$(MAKE) GRADE=133 memhold
ifeq ($(GRADE),150)
UNGATED_NETLIST = $(RELEASE12_UNGATED)
$(RELEASE12_LAYOUT)/eco.def $(RELEASE12_UNGATED): release12 ;
endif

.PHONY: ci function function-eco function-150 early early-global check-floorplan check-floorplan-global check-floorplan-case check-final \
        check-final-eco gds \
        pictures signoff

# the landing check: model, bench, coverage and mutants, then the flow through placement.
# Keep-outs are held on the legalized placement, since global placement may leave cells
# in a macro halo that legalization then moves out
ci: model-test cases-check function function-eco function-150 ci-flow
	$(MAKE) eqcheck-placed STAGE=global
	$(MAKE) early-global
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-case
	$(MAKE) fill-check-case

function:
	signoff run $(RELEASE11_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# the patches must apply and the bench pass on release 1.2's copy and on the grade's, at
# each one's clock
function-eco:
	$(MAKE) GRADE=133 memhold-sources
	signoff run $(RELEASE12_CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff/function_eco

function-150:
	$(MAKE) GRADE=150 memhold-sources
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out $(BUILD_DIR)/grade150/signoff/function_150

# the grade's first look: release 1.2's routed layout timed at 150 MHz in every mode and corner
# on the sign-off's extraction, its failing endpoints counted by class. The sign-off fails its
# slack check here, so only its tables are required
FIRST_LOOK = $(BUILD_DIR)/grade150/first_look
FIRST_LOOK_TABLES = $(foreach mode,func mbist,$(foreach corner,slow_1p08V_125C fast_1p32V_m40C,\
    $(mode)/$(firstword $(subst _, ,$(corner)))=$(FIRST_LOOK)/timing/$(mode)/$(corner)/sta.tsv))
.PHONY: first-look first-look-case
first-look: $(RELEASE12_LAYOUT)/eco.def
	-signoff run $(GRADE_CONFIG) -D layout=$(RELEASE12_LAYOUT) --only slack \
	    --out $(FIRST_LOOK)
	python3 scripts/slack_classes.py --memories $(FIRST_LOOK_TABLES) | tee $(FIRST_LOOK)/setup_classes.txt
	python3 scripts/slack_classes.py --check hold --paths 0 $(FIRST_LOOK_TABLES) | tee $(FIRST_LOOK)/hold_classes.txt

# the count must refuse a table with a cut slack line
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
check-final: $(ECO_DB)
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) --settings flow/config.mk --routed

# and so does the ECO's
check-final-eco: $(MEMHOLD_DB)
	python3 scripts/check_floorplan.py --def $(MEMHOLD_DEF) --settings flow/config.mk --routed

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
$(eval $(call stream_gds,$(FLOW_DIR)/eco,$(ECO_DB)))
$(eval $(call stream_gds,$(MEMHOLD_LAYOUT),$(MEMHOLD_DB)))

include flow/fill.mk
$(eval $(call metal_fill,$(STREAMED_GDS),$(GDS)))
$(eval $(call metal_fill,$(MEMHOLD_STREAMED),$(MEMHOLD_GDS)))

# pictures of the final layout, all committed: the floorplan with its data flow for the README,
# drawn from the DEF without the wiring, the viewer's routed view, and the global router's use
# of the tracks, each of the grade's release layout. PICTURE_RUN is the run that the build
# folder holds, for the title line
PICTURE_RUN = $(if $(filter 150,$(GRADE)),21,18)
PICTURE_DEF = $(RELEASE_LAYOUT)/eco.def
pictures: $(RELEASE_LAYOUT)/eco.odb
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
ifeq ($(GRADE),150)
SIGNOFF_INPUTS = $(SYNTH_NETLIST) $(GDS) check-final $(RELEASE12_LAYOUT)/eco.def targets \
    targets-scan-memory-case targets-reset-x-memory-case
else
SIGNOFF_INPUTS = $(SYNTH_NETLIST) $(GDS) check-final $(MEMHOLD_SYNTH) $(MEMHOLD_GDS) check-final-eco targets \
    targets-scan-memory-case targets-reset-x-memory-case
endif
signoff: $(SIGNOFF_INPUTS)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_BARS) --out $(SIGNOFF_OUT)/full
