set name $::env(DESIGN_NAME)
set_thread_count $::env(SLACK_THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLACK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SLACK_NETLIST)
link_design $name

# parasitics before the constraints, so that the port budgets count from this corner's
# clock arrivals over these wires
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

report_parasitic_annotation
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "corner slack: setup [format %.4f $setup] hold [format %.4f $hold]"
