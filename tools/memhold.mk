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
