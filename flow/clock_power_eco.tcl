# clock-power ECO of the 133.33 MHz grade, on the routed layout of the 150 MHz grade
# The ECO stage took a clock leaf one size down only where its register pins stayed under
# CLOCK_PIN_SLEW (0.18 ns at the slow corner), and left every branch as the tree builder sized
# it. Here each cell of the tree builder, branch or leaf, takes the next smaller size of its
# cell, a round at a time, while every clock pin below it, of a register or of a cell of the
# tree, stays under CLOCK_POWER_PIN_SLEW at the slow corner (or under its slew before the ECO,
# where that was higher), still under the sign-off's 150 ps
# at the typical corner (run 22 read 0.187 ns at the slow corner on the scaled extraction where
# the sign-off read 117 ps at the typical one). Smaller cells make their registers later by
# unequal amounts, which the 133.33 MHz clock's setup slack takes (run 22: +0.860 ns) and the
# 150 MHz clock's does not (+0.026 ns). The hand-placed cells of the trunk, the taps, the
# strips, the memories' gates and buffers, the lead chains and the port registers' buffers keep
# their size, and the port registers take more such buffers where they fall too far ahead of
# the mean arrival. The ECO stage's repair, routing and fill then run at 7.5 ns.
set flow [file dirname [info script]]
set stage_input $::env(FLOW_DIR)/eco/eco.odb
set reports $::env(CLOCK_ECO_DIR)

# pins below a cell of the clock tree: the inputs on its net, and below every buffer or
# inverter among them
proc clock_pins_below {cell} {
    set pins {}
    set front [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                lappend pins $pin
                set inst [get_cells -of_objects $pin]
                if {[regexp {^sg13g2_(inv|buf)_} [get_property $inst ref_name]]} {
                    lappend next {*}[get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
                }
            }
        }
        set front $next
    }
    return $pins
}

proc worst_slew {pins} {
    set worst 0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# every input pin on the clock network's nets, with the slew that it may reach: the limit, or
# its slew before the ECO where that was higher (a few nets near the root, driven by the
# hand-placed cells), which it must then keep to within a picosecond
proc clock_network_pins {} {
    get_pins -of_objects [get_nets -of_objects [get_pins -of_objects [get_cells {clkbuf_* clk_*}]]] \
        -filter "direction == input"
}
proc slew_bounds {limit} {
    set bounds {}
    foreach pin [clock_network_pins] {
        dict set bounds [get_full_name $pin] [expr {max($limit, [get_property $pin slew_max] + 0.001)}]
    }
    return $bounds
}
proc over_bound {pins bounds limit} {
    set over {}
    foreach pin $pins {
        set name [get_full_name $pin]
        set bound [expr {[dict exists $bounds $name] ? [dict get $bounds $name] : $limit}]
        if {[get_property $pin slew_max] > $bound} { lappend over $pin }
    }
    return $over
}

# the mean clock arrival of the registers at the slow corner, and how far the port registers of
# each edge come from it
proc report_port_registers {when} {
    set arrivals [dict get [::clock_arrival::sinks clk] slow]
    set mean [::clock_arrival::mean $arrivals]
    set edges {}
    foreach group [[ord::get_db_block] getGroups] {
        if {![string match port_* [$group getName]]} continue
        foreach inst [$group getInsts] {
            if {[$inst findITerm CLK] eq "NULL"} continue
            set offset [expr {[dict get $arrivals [get_pins [$inst getName]/CLK]] - $mean}]
            dict lappend edges [$group getName] $offset
        }
    }
    dict for {edge offsets} $edges {
        puts [format "clock power: %s, %s registers %.3f to %.3f ns from the mean %.3f ns at the slow corner" \
                  $when $edge [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean]
    }
}

proc smaller_clock_cells {smaller} {
    set limit $::env(CLOCK_POWER_PIN_SLEW)
    report_port_registers before
    set bounds [slew_bounds $limit]
    puts "clock power: [llength [dict values $bounds]] clock pins, [llength [lmap b [dict values $bounds] { if {$b > $limit} { set b } else continue }]] of them over [format %.3f $limit] ns before"
    set sized {}
    foreach round {1 2 3 4} {
        set count 0
        foreach cell [get_cells clkbuf_*] {
            set master [get_property $cell ref_name]
            if {![dict exists $smaller $master]} continue
            set pins [clock_pins_below $cell]
            unset_dont_touch $cell
            replace_cell $cell [dict get $smaller $master]
            if {[llength [over_bound $pins $bounds $limit]]} {
                replace_cell $cell $master
            } else {
                dict lappend sized [get_full_name $cell] $master
                incr count
            }
            set_dont_touch $cell
        }
        puts "clock power: round $round, $count cells of the tree took a smaller cell"
        if {!$count} break
    }
    # a cell made smaller loads the one above it less and its siblings see another slew, so a
    # pin can end over the limit: the nearest cell above it that was made smaller takes its
    # size back, until no pin is over
    while 1 {
        set over [over_bound [clock_network_pins] $bounds $limit]
        if {![llength $over]} break
        set restored 0
        foreach pin $over {
            set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
            while {[llength $driver] == 1} {
                set name [get_full_name $driver]
                if {[dict exists $sized $name]} {
                    set masters [dict get $sized $name]
                    unset_dont_touch $driver
                    replace_cell $driver [lindex $masters 0]
                    set_dont_touch $driver
                    dict unset sized $name
                    incr restored
                    break
                }
                set input [get_pins -of_objects $driver -filter "direction == input"]
                if {[llength $input] != 1} break
                set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
            }
        }
        puts "clock power: [llength $over] pins over their bound, $restored cells took their size back"
        if {!$restored} { error "clock power: [llength $over] clock pins over their bound with no smaller cell above them" }
    }
    puts "clock power: [dict size $sized] cells of the tree are smaller; worst clock pin [format %.3f \
        [worst_slew [all_registers -clock_pins]]] ns at the slow corner"
    report_port_registers after
    delay_port_registers
    report_port_registers delayed
}

# smaller cells make most registers later, and the port registers at the die's edges less so:
# as the tree does after it is built, the port registers of each leaf take a buffer on their
# clock pins, a round at a time, while the earliest of them comes more than CLOCK_ECO_PORT_AIM
# ahead of the mean at the slow corner. A new net has no extracted wire, and its short wire
# counts only in the routed figures that the stage reports last
proc delay_port_registers {} {
    set added 0
    foreach round {1 2 3 4} {
        set arrivals [dict get [::clock_arrival::sinks clk] slow]
        set mean [::clock_arrival::mean $arrivals]
        set leaves {}
        foreach group [[ord::get_db_block] getGroups] {
            if {![string match port_* [$group getName]]} continue
            foreach inst [$group getInsts] {
                set clock [$inst findITerm CLK]
                if {$clock eq "NULL"} continue
                set name [$inst getName]/CLK
                dict lappend leaves [[$clock getNet] getName] \
                    [list $name [expr {$mean - [dict get $arrivals [get_pins $name]]}] $inst]
            }
        }
        set count 0
        dict for {net loads} $leaves {
            if {[tcl::mathfunc::max {*}[lmap load $loads { lindex $load 1 }]] <= $::env(CLOCK_ECO_PORT_AIM)} continue
            set x 0
            set y 0
            foreach load $loads {
                lassign [[lindex $load 2] getLocation] lx ly
                incr x $lx
                incr y $ly
            }
            set n [llength $loads]
            insert_buffer -buffer_cell $::env(CLOCK_LEAD_BUFFER) -load_pins [get_pins [lmap load $loads { lindex $load 0 }]] \
                -location [list [ord::dbu_to_microns [expr {$x / $n}]] [ord::dbu_to_microns [expr {$y / $n}]]] \
                -buffer_name clk_port_buffer -net_name clk_port
            incr count
        }
        puts "clock power: round $round, $count leaves of port registers took a buffer"
        incr added $count
        if {!$count} break
    }
    puts "clock power: $added buffers delay the port registers"
}
set clock_cells_step smaller_clock_cells

source $flow/eco.tcl
report_port_registers routed
