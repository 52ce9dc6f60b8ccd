set flow [file dirname [info script]]
set stage_input $::env(FLOW_DIR)/place/detail.odb
source $flow/open.tcl
set reports $::env(FLOW_DIR)/place

estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 \
    > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/hold_paths.rpt
report_checks -path_delay max -group_path_count 100000 -slack_max 0 -format end -digits 3 \
    > $reports/setup_ends.rpt
report_failing_paths -format tsv -file $reports/failing_registers.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_design_area
