set corner $::env(CHIP_TOP_CORNER)

# the block's clock reference of this corner, which the hand-off writes beside the model:
# the registers' arrival that the port budgets count from, at zero input slew
set file [open $::env(CHIP_TOP_CLOCKS)]
set lines [split [string trim [read $file]] \n]
close $file
set columns {corner clock reference_ns mean_ns earliest_ns latest_ns reference_pin}
set reference {}
if {[regexp -all -inline {\S+} [lindex $lines 0]] ne $columns} {
    puts "chip top timing: FAIL $::env(CHIP_TOP_CLOCKS) does not start with the columns {$columns}"
    exit 1
}
foreach line [lrange $lines 1 end] {
    lassign [regexp -all -inline {\S+} $line] row_corner clock arrival
    if {$row_corner ne $corner || ![string is double -strict $arrival]} {
        puts "chip top timing: FAIL $::env(CHIP_TOP_CLOCKS) has a line that is no $corner row: $line"
        exit 1
    }
    dict set reference $clock $arrival
}
foreach clock {clk tck} {
    if {![dict exists $reference $clock]} {
        puts "chip top timing: FAIL $::env(CHIP_TOP_CLOCKS) has no row for $clock"
        exit 1
    }
}
set clk_reference [dict get $reference clk]
set tck_reference [dict get $reference tck]

foreach lib $::env(CHIP_TOP_CELL_LIBS) {
    read_liberty $lib
}
read_liberty $::env(CHIP_TOP_MODEL)
read_verilog $::env(CHIP_TOP_DIR)/route.v
link_design chip_top
foreach cell [get_cells *] {
    if {![llength [get_lib_cells -quiet -of_objects $cell]]} {
        error "chip top timing: [get_full_name $cell] has no timing model"
    }
}
read_spef $::env(CHIP_TOP_DIR)/route.spef

# the latest clock sink of the model at zero input slew, as the integration notes give it
proc model_insertion {model pin} {
    set file [open $model]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin\")" $text]
    set end [string first "pin(" $text [expr {$start + 1}]]
    set group [string range $text $start $end]
    if {$start < 0 || ![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $group -> value]} {
        error "chip top timing: no max_clock_tree_path on $pin in $model"
    }
    return $value
}
set clk_insertion [model_insertion $::env(CHIP_TOP_MODEL) clk]
set tck_insertion [model_insertion $::env(CHIP_TOP_MODEL) tck]
puts "chip top timing: $corner corner, latest sink clk $clk_insertion ns, tck $tck_insertion ns"
puts "chip top timing: $corner corner, neighbours at the reference clk $clk_reference ns, tck $tck_reference ns"
read_sdc $::env(CHIP_TOP_SDC)
report_parasitic_annotation

# worst slack of each interface, inputs at the block's pins and outputs at the stubs.
# The scan pins are reported but not judged: the model holds the scan flops' checks at
# the functional period, while scan shifts at 40 ns and capture never reads scan_in
set interfaces {
    front_end {fe_*} judged
    equalizer {eq_*} judged
    controller {cfg_*} judged
    test_data_register {tdr_*} judged
    resets {rst_n trst_n} judged
    scan {scan_in* scan_out*} reported
}
set untimed {scan_en test_mode}
set faults 0
set results {}
foreach {name patterns judgement} $interfaces {
    foreach direction {input output} {
        set ends {}
        foreach pattern $patterns {
            foreach pin [get_pins -quiet u_harlane_ec/$pattern] {
                if {[get_property $pin direction] ne $direction} continue
                if {$direction eq "input"} {
                    lappend ends $pin
                } else {
                    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                        lappend ends $load
                    }
                }
            }
        }
        if {![llength $ends]} continue
        set line [format "%-20s %-6s %3d pins" $name $direction [llength $ends]]
        foreach {check delay} {setup max hold min} {
            set worst ""
            set timed 0
            foreach end $ends {
                set paths [find_timing_paths -to $end -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
                if {![llength $paths]} continue
                incr timed
                set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            # the model has no hold arc on the resets, whose release alone is timed
            if {$check eq "hold" && $name eq "resets"} {
                append line [format "   %s %8s" $check "none"]
                continue
            }
            if {$timed != [llength $ends]} {
                puts "chip top timing: FAIL $name $direction: [expr {[llength $ends] - $timed}] pins without a $check check"
                incr faults
            }
            if {$worst eq ""} {
                append line [format "   %s %8s" $check "untimed"]
                continue
            }
            append line [format "   %s %8.3f" $check $worst]
            if {$worst < 0 && $judgement eq "reported"} {
                puts "chip top timing: $corner $name $direction misses $check by [format %.3f [expr {-$worst}]] ns, not judged"
            } elseif {$worst < 0} {
                puts "chip top timing: FAIL $name $direction misses $check by [format %.3f [expr {-$worst}]] ns"
                incr faults
            }
        }
        puts "chip top timing: $corner $line"
    }
}
puts "chip top timing: $corner not timed, held by case analysis: $untimed"

# the worst path of each check for the record
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -violators

puts "chip top timing: $corner [expr {$faults ? "FAIL, $faults faults" : "PASS"}]"
if {$faults} { exit 1 }
