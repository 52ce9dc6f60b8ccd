# power of every cell on one workload's activity, with the clock network net by net
set typical_libs [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                      $::env(KIT)/sg13g2_sram/lib/$::env(SRAM_CELL)_typ_1p20V_25C.lib]
foreach lib $typical_libs {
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
    set parasitics extracted
} else {
    source $::env(SETRC_FILE)
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF_FILE)
set corner [sta::cmd_scene]
set block [ord::get_db_block]
set gate_cell $::env(CLOCK_GATE_CELL)

# a layout whose clock buffers the trace never saw: each buffer of the clock network takes
# the activity at its input, down from the clock port and the gates, which the trace names
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
proc sta_pin {iterm} { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
if {[info exists ::env(CLOCK_ACTIVITY)] && $::env(CLOCK_ACTIVITY) eq "propagate"} {
    set period [get_property [get_clocks clk] period]
    set front [list [list [[$block findBTerm clk] getNet] [expr {2.0 / $period}] 0.5]]
    set count 0
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry net density duty
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {$master eq $gate_cell && [[$iterm getMTerm] getName] eq "CLK"} {
                    set output [$inst findITerm GCLK]
                    lassign [get_property [sta_pin $output] activity] gate_density gate_duty
                    lappend next [list [$output getNet] [expr {$gate_density * 1e-9}] $gate_duty]
                } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
                    set output [output_iterm $inst]
                    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
                    set_power_activity -pins [sta_pin $output] -density $density -duty $duty
                    incr count
                    lappend next [list [$output getNet] $density $duty]
                }
            }
        }
        set front $next
    }
    puts "clock_power: activity of $count clock buffers taken from their inputs"
}
report_power -digits 6

# every cell, for the split by unit; a cell without a unit in its name takes the name of
# the first named cell that it drives, pass by pass back from the registers
set named {}
set unnamed {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} continue
    if {[string match sg13g2_antenna* $master]} continue
    if {[regexp {^u_} [$inst getName]]} {
        dict set named $inst [$inst getName]
    } else {
        lappend unnamed $inst
    }
}
set changed 1
while {$changed && [llength $unnamed]} {
    set changed 0
    set left {}
    foreach inst $unnamed {
        set owner ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                set other [$load getInst]
                if {$other ne $inst && [dict exists $named $other]} {
                    set owner [dict get $named $other]
                    break
                }
            }
        }
        if {$owner eq ""} {
            lappend left $inst
        } else {
            dict set named $inst $owner
            set changed 1
        }
    }
    set unnamed $left
}
set out [open $::env(OUT_DIR)/cells.tsv w]
puts $out "instance\tmaster\towner\tclock\tinternal_mw\tswitching_mw\tleakage_mw"
foreach inst [concat [dict keys $named] $unnamed] {
    set cell [sta::find_instance [$inst getName]]
    set owner [expr {[dict exists $named $inst] ? [dict get $named $inst] : "-"}]
    set clock 0
    foreach pin [get_pins -of_objects $cell] {
        if {[sta::is_clock $pin]} { set clock 1 }
    }
    lassign [sta::instance_power $cell $corner] internal switching leakage
    puts $out [format "%s\t%s\t%s\t%d\t%.6f\t%.6f\t%.6f" [$inst getName] [[$inst getMaster] getName] $owner $clock \
                   [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
}
close $out

# clock network: each net with its driver, its level below the clock port and its loads
proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
set levels [dict create]
set front [list [[$block findBTerm clk] getNet]]
set level 0
set parents {clk -}
set out [open $::env(OUT_DIR)/clock_nets.tsv w]
puts $out "net\tparent\tlevel\tdriver\tmaster\tloads\tflops\tmacros\tgates\tbuffers\tpin_ff\twire_ff\tactivity\tinternal_mw\tswitching_mw\tleakage_mw\tx\ty"
while {[llength $front]} {
    set next {}
    foreach net $front {
        set driver [driver_iterm $net]
        set flops 0
        set macros 0
        set gates 0
        set buffers 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            incr loads
            if {$master eq $::env(SRAM_CELL)} {
                incr macros
            } elseif {$master eq $gate_cell && [[$iterm getMTerm] getName] eq "CLK"} {
                incr gates
                lappend next [[$inst findITerm GCLK] getNet]
                dict set parents [[[$inst findITerm GCLK] getNet] getName] [$net getName]
            } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                        dict set parents [[$output getNet] getName] [$net getName]
                    }
                }
            } else {
                incr flops
            }
        }
        set sta_net [get_nets [$net getName]]
        set pin_cap [expr {[$sta_net pin_capacitance $corner max] * 1e15}]
        set wire_cap [expr {[$sta_net wire_capacitance $corner max] * 1e15}]
        if {$driver eq "NULL"} {
            set name clk
            set master port
            set power {0 0 0}
            lassign {0 0} x y
            set activity 1
        } else {
            set inst [$driver getInst]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            set cell [sta::find_instance $name]
            set power [sta::instance_power $cell $corner]
            lassign [$inst getLocation] x y
            set activity [lindex [get_property [get_pins -of_objects $cell -filter "direction == output"] activity] 0]
        }
        lassign $power internal switching leakage
        puts $out [format "%s\t%s\t%d\t%s\t%s\t%d\t%d\t%d\t%d\t%d\t%.3f\t%.3f\t%s\t%.6f\t%.6f\t%.6f\t%.1f\t%.1f" \
                       [$net getName] [dict get $parents [$net getName]] $level $name $master $loads $flops $macros $gates $buffers \
                       $pin_cap $wire_cap $activity [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
                       [expr {$leakage * 1e3}] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    set front $next
    incr level
}
close $out
puts "clock_power: parasitics $parasitics"
