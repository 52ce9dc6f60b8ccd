# testbench in Verilator, built with the options of the sign-off check

BENCH_DIR = $(abspath $(realpath build))/tb
BENCH_RUNS = workload idle two_ports activation burst coef_access overrun bist_traffic saturation registers mbist resets
# macro_port_check binds into the macros, which the sign-off's bench may not do, so it is
# left out of design.json and runs only here and in the simulator
BENCH_SOURCES = tb/models/sg13g2_slgcp_1.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $(RTL_FILES) tb/macro_port_check.sv tb/harlane_ec_tb.sv
BENCH = $(BENCH_DIR)/obj/harlane_ec_tb
BENCH_JOBS ?= 4
BENCH_PERIOD_NS = 7.5

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH)
$(BENCH): $(BENCH_SOURCES) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	    -DFUNCTIONAL -DUNIT_DELAY= --top-module harlane_ec_tb --x-initial unique --x-assign unique \
	    --Mdir $(BENCH_DIR)/obj -o harlane_ec_tb -j $(BENCH_JOBS) -CFLAGS -O1 $(BENCH_SOURCES) \
	    > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# a run passes on exit 0 with BENCH PASS as the last line that the bench itself prints
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH)
	@start=$$(date +%s%N); \
	$(BENCH) +test=$* +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$*.log 2>&1; status=$$?; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	last=$$(grep -v -e '^- ' -e '^$$' $(BENCH_DIR)/$*.log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    printf 'PASS %-13s %6d ms\n' $* $$milliseconds; \
	else \
	    printf 'FAIL %-13s %6d ms  exit %d: %s\n' $* $$milliseconds $$status \
	        "$$(grep -m1 -e ERROR -e '%Error' -e 'BENCH FAIL' $(BENCH_DIR)/$*.log)"; \
	    exit 1; \
	fi

bench: $(BENCH)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	    if $(MAKE) -s --no-print-directory bench-$$run; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
