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

set model $out/$name.$corner.lib
write_timing_model -library_name ${name}_$corner -cell_name $name $model

# rst_n and trst_n are bounded by set_max_delay -ignore_clock_latency, but the model writer
# turns each into a check against the clock port less the early clock arrival at the
# synchronizer, which promised the chip 0.5 to 2 ns more than flat timing allows. That
# arrival is added back to each row of the check, at the row's clock-port slew
set asynchronous {}
foreach line $lines {
    if {[regexp {set_max_delay -ignore_clock_latency -from \[get_ports (\w+)\]} $line -> port]} {
        lappend asynchronous $port
    }
}
set in [open $model]
set text [read $in]
close $in
foreach port $asynchronous {
    set endpoints {}
    foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 10 -endpoint_path_count 1] {
        if {[get_property $path endpoint_clock] ne ""} {
            lappend endpoints [list [get_property $path slack] [get_property $path endpoint_clock_pin] \
                                   [get_name [get_property $path endpoint_clock]]]
        }
    }
    if {![llength $endpoints]} { error "handoff: $port reaches no clocked endpoint" }
    lassign [lindex [lsort -real -index 0 $endpoints] 0] - clock_pin clock
    set start [string first "pin(\"$port\")" $text]
    set end [string first "pin(" $text [expr {$start + 1}]]
    set bus [string first "bus(" $text [expr {$start + 1}]]
    if {$bus >= 0 && ($end < 0 || $bus < $end)} { set end $bus }
    if {$start < 0 || $end < 0} { error "handoff: the model has no pin group for $port" }
    set group [string range $text $start [expr {$end - 1}]]
    set tables [regexp -all -inline -indices {_constraint\((\w+)\) \{\s*values\(([^;]*)\);} $group]
    if {![llength $tables]} { error "handoff: the model gives $port no check" }
    set shifted $group
    foreach match [lreverse [lmap {whole template values} $tables { list $template $values }]] {
        lassign $match template values
        set name [string range $group {*}$template]
        set pattern [string map [list NAME $name] {lu_table_template\(NAME\)[^\}]*index_1\("([^"]+)"\)}]
        if {![regexp $pattern $text -> slews]} {
            error "handoff: the model has no index_1 for $name"
        }
        set rows {}
        foreach slew [split $slews ,] row [regexp -all -inline {"[^"]*"} [string range $group {*}$values]] {
            set_input_transition $slew [get_ports [get_full_name [get_property [get_clocks $clock] sources]]]
            set latency [get_property $clock_pin arrival_min_rise]
            lappend rows "\"[join [lmap value [split [string trim $row \"] ,] { format %.5f [expr {$value + $latency}] }] ,]\""
            puts "handoff model: $port check at [get_full_name $clock_pin], $clock slew $slew, adds [format %.5f $latency] ns"
        }
        set shifted [string replace $shifted {*}$values [join $rows ",\\\n "]]
    }
    set text [string replace $text $start [expr {$end - 1}] $shifted]
}
foreach clock [all_clocks] {
    set_input_transition 0 [get_ports [get_full_name [get_property $clock sources]]]
}
set out_file [open $model w]
puts -nonewline $out_file $text
close $out_file
