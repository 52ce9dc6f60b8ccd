set flow [file dirname [info script]]
set stage_input $::env(FLOW_DIR)/place/global.odb
source $flow/open.tcl

# a buffer at every port that switches, the scan outputs too now that the chains are stitched
buffer_ports

# scan_en switches in the shift mode, which the flow does not time, and the functional
# constraints hold it by case analysis, so it gets its port buffer by hand, then its tree
set scan_enable [[ord::get_db_block] findBTerm scan_en]
set box [$scan_enable getBBox]
insert_buffer -buffer_cell sg13g2_buf_2 -net scan_en -buffer_name scan_en_port_buffer -net_name scan_en_port \
    -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                    [ord::dbu_to_microns [expr {[$box yMax] + 5000}]]]
estimate_parasitics -placement
repair_design -case_ports

# ideal clocks: setup only, hold waits for the tree
repair_timing -setup

detailed_placement
check_placement -verbose

save_stage $::env(FLOW_DIR)/place detail
