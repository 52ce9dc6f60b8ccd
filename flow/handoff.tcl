set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set name $::env(DESIGN_NAME)
set work $out/work/$corner
file mkdir $work
set_thread_count $::env(NUM_CORES)

# this corner's libraries alone: with several corners loaded, the fast model takes the
# slow corner's clock-to-output delays
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
read_spef $out/$name.$corner.spef

# the model's constraints: func without its driving cells, which would be counted into
# every arc of the model
set in [open constraints/func.sdc]
set lines [split [read $in] \n]
close $in
set model_sdc $work/func_model.sdc
set sdc [open $model_sdc w]
foreach line $lines {
    if {![string match set_driving_cell* [string trim $line]]} { puts $sdc $line }
}
close $sdc
read_sdc $model_sdc

report_parasitic_annotation
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name ${name}_$corner -cell_name $name $out/$name.$corner.lib
