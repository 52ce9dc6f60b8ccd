# release 1.2: the memories held idle in scan test, as an ECO on run 17's routed layout. The
# RTL and testbench stay frozen; make applies the patches to copies of them in the build folder
MEMHOLD_DIR = $(abspath $(FLOW_DIR)/../memhold)
MEMHOLD_SOURCE = $(MEMHOLD_DIR)/source
MEMHOLD_PATCHES = eco/memory_hold.patch $(wildcard eco/bench_test_mode.patch)
MEMHOLD_RTL_FILES = $(RTL_FILES:%=$(MEMHOLD_SOURCE)/%)
MEMHOLD_SOURCES = $(MEMHOLD_SOURCE)/patched.txt

# the patches must apply exactly, with no fuzz
$(MEMHOLD_SOURCES): $(RTL_FILES) tb/harlane_ec_tb.sv $(MEMHOLD_PATCHES)
	rm -rf $(MEMHOLD_SOURCE) && mkdir -p $(MEMHOLD_SOURCE)
	cp -r rtl tb $(MEMHOLD_SOURCE)/
	for file in $(MEMHOLD_PATCHES); do \
	    patch -p1 -F0 -s --no-backup-if-mismatch -d $(MEMHOLD_SOURCE) < $$file || exit 1; \
	done
	cd $(MEMHOLD_SOURCE) && sha256sum rtl/*.sv tb/*.sv > $(notdir $@)

$(MEMHOLD_RTL_FILES): $(MEMHOLD_SOURCES) ;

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
