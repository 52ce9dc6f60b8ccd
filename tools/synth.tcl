set out $env(FLOW_DIR)/synth
file mkdir $out
set_thread_count $env(NUM_CORES)

# kit
read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
read_lef {*}$env(ADDITIONAL_LEFS)
foreach lib $env(SLOW_LIB_FILES) {
    read_liberty $lib
}
set_dont_use -quiet $env(SYNTH_DONT_USE_CELLS)

# design
read_rtl -top $env(DESIGN_NAME) -parameter LANES=$env(LANES) {*}$env(RTL_FILES)

# registers stay one to one with the RTL, in the RTL's polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# register-group gates below the RTL's own unit and macro gates
set_clock_gating -cells $env(CLOCK_GATE_CELL) -min_bits 4

read_sdc -read_dir /opt/signoff $env(SDC_FILE)
synthesize -stages $out/stages
write_hints $out/hints

report_results
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$env(DESIGN_NAME).v
write_register_record $out/registers.tsv
write_reference $out/reference.v
