# Release 1.2: the memory hold ECO on run 17's routed layout, and the resynthesis of the patched
# RTL that equivalence compared with it. No build includes this file since releases 1.2.1 and
# 1.3.1, which lay out the patched RTL with the flow; it runs at commit 9b9d440, where
# make GRADE=133 memhold rebuilds run 18 byte for byte. The patched copy was then made from
# eco/memory_hold.patch and eco/bench_test_mode.patch alone, in build/memhold/source
MEMHOLD_DIR = $(abspath $(FLOW_DIR)/../memhold)
MEMHOLD_SOURCE = $(MEMHOLD_DIR)/source
MEMHOLD_RTL_FILES = $(RTL_FILES:%=$(MEMHOLD_SOURCE)/%)

# the ECO starts from run 17's routed layout, which make rebuilds byte for byte
RUN17_DEF_SHA256 = 4ac62444fdca79b29d9d1b607959ad6508d314bc27a5d6aa4c8817da6eb31aeb

# the ECO's layout, netlist and GDS
MEMHOLD_LAYOUT = $(MEMHOLD_DIR)/eco
MEMHOLD_DB = $(MEMHOLD_LAYOUT)/eco.odb
MEMHOLD_DEF = $(MEMHOLD_LAYOUT)/eco.def
MEMHOLD_STREAMED = $(MEMHOLD_LAYOUT)/$(DESIGN_NAME)_streamed.gds
MEMHOLD_GDS = $(MEMHOLD_LAYOUT)/$(DESIGN_NAME).gds
$(MEMHOLD_DEF) $(MEMHOLD_LAYOUT)/eco.v $(MEMHOLD_LAYOUT)/eco.log: $(MEMHOLD_DB) ;

.PHONY: memhold-gds
memhold-gds: $(MEMHOLD_GDS)

.PHONY: memhold-sources
memhold-sources: $(MEMHOLD_SOURCES)

# the ECO's gates, four a memory, and the buffers of their test_mode tree
export MEMHOLD_GATE = sg13g2_nor2b_1
export MEMHOLD_LEAF = sg13g2_buf_2
export MEMHOLD_BRANCH = sg13g2_buf_4
export MEMHOLD_ROOT = sg13g2_buf_8
export MEMHOLD_MEMORIES = 14
# the test_mode trunk crosses the die, and its repair splits any wire longer than this, in um
export MEMHOLD_WIRE_LENGTH = 1000

# release 1.2's synthesis of the patched RTL, which equivalence compares with the ECO's
# netlist, and the ECO stage on run 17's routed database
MEMHOLD_SYNTH = $(MEMHOLD_DIR)/synth/$(DESIGN_NAME).v

$(eval $(call stage_stamp,memhold_synth,$(MEMHOLD_RTL_FILES) $(SDC_FILE) tools/synth.tcl,$(KIT_SETTINGS) LANES \
    SYNTH_DONT_USE_CELLS CLOCK_GATE_CELL))
$(eval $(call stage_stamp,memhold,$(ECO_DB) flow/open.tcl eco/memory_hold.tcl $(SDC_FILE),$(KIT_SETTINGS) \
    SRAM_CELL FILL_CELLS ECO_ELECTRICAL_MARGIN MEMHOLD_GATE MEMHOLD_LEAF MEMHOLD_BRANCH MEMHOLD_ROOT MEMHOLD_MEMORIES \
    MEMHOLD_WIRE_LENGTH))

.PHONY: memhold-synth memhold

memhold-synth: $(MEMHOLD_SYNTH)
$(MEMHOLD_SYNTH): $(STAMPS)/memhold_synth.sha
	mkdir -p $(dir $@)
	FLOW_DIR=$(MEMHOLD_DIR) RTL_FILES="$(MEMHOLD_RTL_FILES)" $(SYNTHESIS) tools/synth.tcl 2>&1 \
	    | tee $(dir $@)synth.log; test $${PIPESTATUS[0]} -eq 0

memhold: $(MEMHOLD_DB)
$(MEMHOLD_DB): $(STAMPS)/memhold.sha
	mkdir -p $(dir $@)
	test "$$(sha256sum < $(FINAL_DEF) | cut -d' ' -f1)" = $(RUN17_DEF_SHA256) || \
	    { echo "memory hold: $(FINAL_DEF) is not run 17's routed layout"; exit 1; }
	MEMHOLD_START=$(ECO_DB) MEMHOLD_OUT=$(MEMHOLD_LAYOUT) $(LAYOUT) -exit eco/memory_hold.tcl 2>&1 | tee $(dir $@)eco.log; \
	    test $${PIPESTATUS[0]} -eq 0
