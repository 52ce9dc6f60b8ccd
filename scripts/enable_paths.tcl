set flow [file join [file dirname [file dirname [file normalize [info script]]]] flow]
set stage_input $::env(PATHS_DB)
set both_corners 1
set ::clock_tree_built 1
source $flow/open.tcl

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing

# the memory enable pins and the BIST enables
set enables {}
set bist_enables {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_CELL)} continue
    set name [$inst getName]
    foreach pin {A_MEN B_MEN A_BIST_MEN B_BIST_MEN} {
        lappend enables [get_pins $name/$pin]
    }
    foreach pin {A_BIST_EN B_BIST_EN} {
        lappend bist_enables [get_pins $name/$pin]
    }
}
puts "enable paths: [llength $enables] enable pins, [llength $bist_enables] BIST enable pins"
if {[llength $enables] != 4 * $::env(MEMHOLD_MEMORIES)} {
    error "enable paths: [llength $enables] enable pins, expected [expr {4 * $::env(MEMHOLD_MEMORIES)}]"
}

# worst slack at each enable pin, both checks at both corners
foreach scene {slow fast} {
    foreach {check delay} {setup max hold min} {
        set worst ""
        foreach pin $enables {
            with_output_to_variable text { report_checks -path_delay $delay -scenes $scene -to $pin -format end -digits 3 }
            if {![regexp -line {\s(-?\d+\.\d+) \((?:MET|VIOLATED)\)$} $text match slack]} {
                error "enable paths: no $check path to [get_full_name $pin] at the $scene corner"
            }
            puts [format "enable paths: %s %s %s %.3f" $scene $check [get_full_name $pin] $slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        puts [format "enable paths: worst %s slack at the %s corner %.3f ns" $check $scene $worst]
    }
    report_checks -path_delay max -scenes $scene -to $enables -digits 3
    report_checks -path_delay min -scenes $scene -to $enables -digits 3
}

# the BIST enables have no timing arc at the macro: at the slow corner their latest arrival
# is held against the next edge of the memory's clock, one period after its arrival
set least ""
foreach pin $bist_enables {
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set clock [arrival [regsub {_BIST_EN$} [get_full_name $pin] _CLK]]
    if {$clock eq ""} {
        error "enable paths: no clock arrival beside [get_full_name $pin]"
    }
    set margin [expr {[get_property [get_clocks clk] period] + $clock - $arrival}]
    puts [format "enable paths: %s arrives at %.3f ns, the memory clock at %.3f ns, margin %.3f ns" \
              [get_full_name $pin] $arrival $clock $margin]
    if {$least eq "" || $margin < $least} { set least $margin }
}
puts [format "enable paths: least BIST enable margin at the slow corner %.3f ns" $least]

# the test_mode tree, where there is one: the constraints hold test_mode constant, so its
# delay to each gate is read with the case analysis taken off, less the pin's input delay
set gates [get_cells -quiet *u_hold_*]
if {[llength $gates]} {
    unset_case_analysis [get_ports test_mode]
    set inputs [get_pins -of_objects $gates -filter "lib_pin_name == A"]
    set latest 0
    foreach pin $inputs {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    }
    set port_arrival [expr {max([get_property [get_ports test_mode] arrival_max_rise], \
                                [get_property [get_ports test_mode] arrival_max_fall])}]
    puts [format "enable paths: test_mode reaches the last of %d gates %.3f ns after its pin" [llength $inputs] \
              [expr {$latest - $port_arrival}]]
    foreach net [concat [get_nets test_mode] [get_nets test_mode_hold*]] {
        report_net -digits 3 $net
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}
