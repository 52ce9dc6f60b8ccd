# The RTL and testbench stay frozen. Make applies the patches to copies of them in the build
# folder, in this order: the memories held idle in test mode, the BIST status after a refused
# start and the merge of repeated events, and the bench's tests of both
PATCHED_SOURCE = $(BUILD_DIR)/patched
RTL_PATCHES = eco/memory_hold.patch eco/bist_abort_event_merge.patch
BENCH_PATCHES = eco/bench_test_mode.patch eco/bench_bist_abort_event_merge.patch eco/bench_event_kinds.patch
PATCHED_RTL_FILES = $(RTL_FILES:%=$(PATCHED_SOURCE)/%)
PATCHED_SOURCES = $(PATCHED_SOURCE)/patched.txt

# the patches must apply exactly, with no fuzz
$(PATCHED_SOURCES): $(RTL_FILES) tb/harlane_ec_tb.sv $(RTL_PATCHES) $(BENCH_PATCHES)
	rm -rf $(PATCHED_SOURCE) && mkdir -p $(PATCHED_SOURCE)
	cp -r rtl tb $(PATCHED_SOURCE)/
	for file in $(RTL_PATCHES) $(BENCH_PATCHES); do \
	    patch -p1 -F0 -s --no-backup-if-mismatch -d $(PATCHED_SOURCE) < $$file || exit 1; \
	done
	cd $(PATCHED_SOURCE) && sha256sum rtl/*.sv tb/*.sv > $(notdir $@)

$(PATCHED_RTL_FILES): $(PATCHED_SOURCES) ;

.PHONY: patched-sources
patched-sources: $(PATCHED_SOURCES)

# the bench's tests of the mend, at the end of the mbist and registers runs, must fail on the
# RTL without it: a copy with the memory hold patch alone and the bench patches, each run's
# first error naming the rule that it breaks
UNMENDED_SOURCE = $(GRADE_DIR)/unmended
MEND_TESTS = mbist registers
.PHONY: mend-case
mend-case:
	rm -rf $(UNMENDED_SOURCE) && mkdir -p $(UNMENDED_SOURCE)
	cp -r rtl tb $(UNMENDED_SOURCE)/
	for file in eco/memory_hold.patch $(BENCH_PATCHES); do \
	    patch -p1 -F0 -s --no-backup-if-mismatch -d $(UNMENDED_SOURCE) < $$file || exit 1; \
	done
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	    -DFUNCTIONAL -DUNIT_DELAY= --top-module harlane_ec_tb --x-initial unique --x-assign unique \
	    --Mdir $(UNMENDED_SOURCE)/obj -o harlane_ec_tb -j $(BENCH_JOBS) -CFLAGS -O1 \
	    $(filter-out $(RTL_FILES) tb/harlane_ec_tb.sv,$(BENCH_SOURCES)) \
	    $(RTL_FILES:%=$(UNMENDED_SOURCE)/%) $(UNMENDED_SOURCE)/tb/harlane_ec_tb.sv > $(UNMENDED_SOURCE)/build.log 2>&1
	for run in $(MEND_TESTS); do \
	    $(UNMENDED_SOURCE)/obj/harlane_ec_tb +test=$$run +period_ns=$(CLK_PERIOD) > $(UNMENDED_SOURCE)/$$run.log 2>&1; \
	    test $$? -ne 0 || { echo "mend case: $$run passed without the mend"; exit 1; }; \
	done
	grep -q "^BENCH FAIL" $(UNMENDED_SOURCE)/mbist.log
	grep -m1 "^ERROR" $(UNMENDED_SOURCE)/mbist.log | grep -q "aborted is only for a request raised before rst_n"
	grep -q "^BENCH FAIL" $(UNMENDED_SOURCE)/registers.log
	grep -m1 "^ERROR" $(UNMENDED_SOURCE)/registers.log | grep -q "occur before it has left are merged into one: 2 events"
