set flow [file dirname [info script]]
set stage_input $::env(FLOW_DIR)/floorplan/floorplan.odb
source $flow/open.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)

source $flow/scan.tcl
stitch_scan_chains

save_stage $::env(FLOW_DIR)/place global
