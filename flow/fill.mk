# metal fill of a streamed GDS: metal_fill STREAMED FILLED makes the rule
FILL_THREADS = 4
FILL_METALS = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
FILL_CASE_DIR ?= $(GRADE_DIR)/fill_case
FILL_FAULTS = topmetal2 macro short wiring

.PHONY: fill-check-case fill-xor

# the filled GDS is kept only once its own check and the metal densities pass
define metal_fill
$(2): $(1) scripts/metal_fill.py scripts/check_fill.py scripts/fill_density.py
	set -o pipefail; python3 scripts/metal_fill.py --input $(1) --output $(basename $(2)).part.gds --top $(DESIGN_NAME) \
	    --threads $(FILL_THREADS) | tee $(basename $(2)).log
	set -o pipefail; python3 scripts/check_fill.py --input $(1) --output $(basename $(2)).part.gds --top $(DESIGN_NAME) \
	    --threads $(FILL_THREADS) | tee -a $(basename $(2)).log
	set -o pipefail; python3 scripts/fill_density.py --gds $(basename $(2)).part.gds --top $(DESIGN_NAME) \
	    --threads $(FILL_THREADS) --layers $(FILL_METALS) | tee -a $(basename $(2)).log
	mv $(basename $(2)).part.gds $$@
endef

# the check must pass a clean fill of a small block and refuse each planted fault
fill-check-case:
	mkdir -p $(FILL_CASE_DIR)
	python3 scripts/fill_case.py block --out $(FILL_CASE_DIR)/block.gds
	python3 scripts/metal_fill.py --input $(FILL_CASE_DIR)/block.gds --output $(FILL_CASE_DIR)/filled.gds \
	    --threads $(FILL_THREADS) > $(FILL_CASE_DIR)/filled.log
	python3 scripts/check_fill.py --input $(FILL_CASE_DIR)/block.gds --output $(FILL_CASE_DIR)/filled.gds \
	    >> $(FILL_CASE_DIR)/filled.log
	for fault in $(FILL_FAULTS); do \
	    python3 scripts/fill_case.py plant $$fault --filled $(FILL_CASE_DIR)/filled.gds \
	        --out $(FILL_CASE_DIR)/$$fault.gds || exit 1; \
	    python3 scripts/check_fill.py --input $(FILL_CASE_DIR)/block.gds --output $(FILL_CASE_DIR)/$$fault.gds \
	        > $(FILL_CASE_DIR)/$$fault.log 2>&1; \
	    test $$? -eq 1 || { echo "fill check did not refuse $$fault"; exit 1; }; \
	done
	grep -q "^FAIL topmetal2: " $(FILL_CASE_DIR)/topmetal2.log
	grep -q "^FAIL Metal2: .* of a macro outline" $(FILL_CASE_DIR)/macro.log
	grep -q "^FAIL Metal3: .* touch the layer's shapes" $(FILL_CASE_DIR)/short.log
	grep -q "^FAIL wiring: .*fill_case 10/0" $(FILL_CASE_DIR)/wiring.log
	@echo "fill check: clean case passed, $(words $(FILL_FAULTS)) planted faults refused"

# shape for shape comparison of two filled GDS: make fill-xor XOR_FIRST=A.gds XOR_SECOND=B.gds
fill-xor:
	python3 scripts/gds_xor.py $(XOR_FIRST) $(XOR_SECOND) --top $(DESIGN_NAME) --all --threads $(FILL_THREADS)
