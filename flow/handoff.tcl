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

# clock reference of the port budgets: the register that at_mean_arrival picks for the
# budgets, with the mean of every register and the earliest and latest sink, memories
# included. Each arrival is taken midway between its early and late figure, which the
# derates split, so it is nominal and at zero slew on the clock pin, as in the model
proc midway {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

set clocks [open $out/$name.clocks.$corner.txt w]
puts $clocks "corner clock reference_ns mean_ns earliest_ns latest_ns reference_pin"
foreach clock {clk tck} {
    set reference [lindex [at_mean_arrival $clock] end]
    if {![llength [get_pins -quiet $reference]]} { error "handoff: $clock has no reference register" }
    set times {}
    foreach pin [all_registers -clock_pins] {
        if {$clock in [lmap found [get_property $pin clocks] { get_name $found }]} {
            lappend times [midway $pin]
        }
    }
    set row [format "%s %s %.3f %.3f %.3f %.3f %s" $corner $clock [midway $reference] [mean_clock_arrival $clock] \
                 [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [get_full_name $reference]]
    puts $clocks $row
    puts "handoff clocks: $row"
}
close $clocks

write_timing_model -library_name ${name}_$corner -cell_name $name $out/$name.$corner.lib
