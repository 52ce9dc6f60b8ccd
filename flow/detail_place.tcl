set flow [file dirname [info script]]
set stage_input $::env(FLOW_DIR)/place/global.odb
source $flow/open.tcl

# a buffer at every port that switches, the scan outputs too now that the chains are stitched
buffer_ports

# scan_en is held by case analysis in every mode, and still needs its tree
estimate_parasitics -placement
repair_design -case_ports

# ideal clocks: setup only, hold waits for the tree
repair_timing -setup

detailed_placement
check_placement -verbose

save_stage $::env(FLOW_DIR)/place detail
