set flow [file dirname [info script]]
set stage_input $::env(FLOW_DIR)/groute/groute.odb
set both_corners 1
set ::clock_tree_built 1
source $flow/open.tcl
set reports $::env(FLOW_DIR)/route
file mkdir $reports

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_guides $::env(FLOW_DIR)/groute/route.guide

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt

save_stage $reports route
