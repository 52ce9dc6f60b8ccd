# clock arrival at every clk sink of a routed layout, at one corner: slow, typ or fast
set corner $::env(CORNER)
set libs [dict get [list slow $::env(SLOW_LIB_FILES) typ $::env(TYP_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
foreach lib $libs {
    read_liberty $lib
}
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(TARGET_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    puts "clock_arrivals: parasitics extracted"
} else {
    source $::env(SETRC_FILE)
    estimate_parasitics -placement
    puts "clock_arrivals: parasitics estimated from placement"
}

# registers at the functional pins, through the buffers that repair puts at ports
proc buffer {inst} { string match sg13g2_buf* [[$inst getMaster] getName] }
proc register {inst} { string match sg13g2_*df* [[$inst getMaster] getName] }
proc loads_from {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[buffer $inst]} {
            lappend found {*}[loads_from [[$inst findITerm X] getNet]]
        } elseif {[register $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found [$inst getName]
        }
    }
    return $found
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[buffer $inst]} { return [driver_of [[$inst findITerm A] getNet]] }
        if {[register $inst]} { return [list [$inst getName]] }
    }
    return {}
}
set port_registers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[regexp {^(fe_|eq_freeze|cfg_in_data|cfg_in_valid)} $name]} {
        foreach register [loads_from $net] { dict set port_registers $register 1 }
    } elseif {[regexp {^(eq_res_|cfg_in_ready|cfg_out_data|cfg_out_valid)} $name]} {
        foreach register [driver_of $net] { dict set port_registers $register 1 }
    }
}

set block [ord::get_db_block]
set out [open $::env(OUT_FILE) w]
puts $out "pin\tmaster\tx\ty\tright\tlate\tearly\tport"
set sinks {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach macro [get_cells -filter "ref_name == $::env(SRAM_CELL)"] {
    foreach pin [get_pins -of_objects $macro -filter "name == A_CLK || name == B_CLK"] {
        dict set sinks [get_full_name $pin] $pin
    }
}
foreach pin [dict values $sinks] {
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    set right [[$inst getBBox] xMax]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts $out [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%s\t%s\t%d" [get_full_name $pin] [get_property $cell ref_name] \
                   [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $right] $late $early \
                   [dict exists $port_registers [$inst getName]]]
}
close $out
puts "clock_arrivals: [dict size $sinks] sinks, [dict size $port_registers] port registers at the $corner corner"
