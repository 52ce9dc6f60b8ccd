set_thread_count 1

foreach lef $::env(PORT_LEFS) {
    read_lef $lef
}
foreach lib $::env(PORT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PORT_NETLIST)
link_design $::env(PORT_TOP)
if {$::env(PORT_SPEF) ne ""} {
    read_spef $::env(PORT_SPEF)
}

# port delays count from the clock ports, as the model's arcs do, and uncertainty is left
# out so that each figure is the block's own
set ::clock_tree_built 0
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

proc worst_path {direction port delay} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { return {} }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} { return {} }
    set points [get_property $path points]
    set start [get_property [lindex $points 0] arrival]
    set end [get_property [lindex $points end] arrival]
    if {$direction eq "input"} {
        set other [get_full_name [get_property $path endpoint]]
    } else {
        set other [get_full_name [get_property $path startpoint]]
    }
    set clock [get_property $path endpoint_clock]
    set period [expr {$clock eq "" ? 0.0 : [get_property $clock period]}]
    return [list $slack $period $start $end $other]
}

# setup and hold at each input, taken from its own port delay, and the latest and earliest
# clock-to-output at each output
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set out [open $::env(PORT_OUT) w]
puts $out "port\tdirection\tcheck\tfigure_ns\tslack_ns\tother_end"
foreach port [get_ports *] {
    set direction [get_property $port direction]
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        puts $out "$name\t$direction\tclock\t\t\tclock port"
        continue
    }
    foreach delay {max min} {
        set check [dict get {input {max setup min hold} output {max latest min earliest}} $direction $delay]
        set found [worst_path $direction $port $delay]
        if {![llength $found]} {
            puts $out "$name\t$direction\t$check\t\t\tno path"
            continue
        }
        lassign $found slack period start end other
        switch $check {
            setup { set figure [expr {$period - $slack - $start}] }
            hold { set figure [expr {$start - $slack}] }
            default { set figure $end }
        }
        puts $out [format "%s\t%s\t%s\t%.4f\t%.4f\t%s" $name $direction $check $figure $slack $other]
    }
}
close $out
puts "port timing: wrote $::env(PORT_OUT)"
