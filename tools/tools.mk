SYNTHESIS = gatesyn
LAYOUT = laypnr
EQUIVALENCE = eqcheck

SYNTH_DIR = $(FLOW_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
FLOORPLAN_DB = $(FLOW_DIR)/floorplan/floorplan.odb
GLOBAL_DB = $(FLOW_DIR)/place/global.odb
DETAIL_DB = $(FLOW_DIR)/place/detail.odb
PLACE_REPORT = $(FLOW_DIR)/place/setup_ends.rpt
FLOORPLAN_SCRIPTS = flow/open.tcl flow/floorplan.tcl flow/scan.tcl flow/grid.tcl

.PHONY: synth floorplan place ci-flow eqcheck eqcheck-placed

synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILE) tools/synth.tcl flow/config.mk
	mkdir -p $(SYNTH_DIR)
	RTL_FILES="$(RTL_FILES)" $(SYNTHESIS) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0

floorplan: $(FLOORPLAN_DB)
$(FLOORPLAN_DB): $(SYNTH_NETLIST) $(FLOORPLAN_SCRIPTS) flow/config.mk
	mkdir -p $(dir $@)
	$(LAYOUT) -exit flow/floorplan.tcl 2>&1 | tee $(dir $@)floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(GLOBAL_DB): $(FLOORPLAN_DB) flow/global_place.tcl flow/scan.tcl
	mkdir -p $(dir $@)
	$(LAYOUT) -exit flow/global_place.tcl 2>&1 | tee $(dir $@)global.log; test $${PIPESTATUS[0]} -eq 0

$(DETAIL_DB): $(GLOBAL_DB) flow/detail_place.tcl
	$(LAYOUT) -exit flow/detail_place.tcl 2>&1 | tee $(dir $@)detail.log; test $${PIPESTATUS[0]} -eq 0

$(PLACE_REPORT): $(DETAIL_DB) flow/report_place.tcl
	$(LAYOUT) -exit flow/report_place.tcl 2>&1 | tee $(dir $@)report.log; test $${PIPESTATUS[0]} -eq 0
	python3 scripts/timing_by_unit.py $(dir $@)failing_registers.tsv | tee $(dir $@)units.txt

place: $(PLACE_REPORT)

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
