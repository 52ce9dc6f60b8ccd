set flow [file dirname [info script]]
set stage_input $::env(FLOW_DIR)/place/detail.odb
set both_corners 1
source $flow/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set gate_cell $::env(CLOCK_GATE_CELL)

proc um {value} { ord::microns_to_dbu $value }
proc to_um {value} { ord::dbu_to_microns $value }

proc place_at {inst x y} {
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
}

# the trunk's own cells stay where they are put: repair once carried the head of a lead
# chain 1300 um to its registers and left the unit gate to drive the wire
proc firm_clock_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match clk_*_buffer* $name]} {
            $inst setPlacementStatus FIRM
        } elseif {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
            set clock [[$inst findITerm CLK] getNet]
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL"} {
                foreach load [$gated getITerms] {
                    if {[[[$load getInst] getMaster] getName] eq $::env(SRAM_CELL)} { $inst setPlacementStatus FIRM }
                }
            }
            if {$clock ne "NULL" && [regexp {^clk_(tap|strip|macro)_} [$clock getName]]} { $inst setPlacementStatus FIRM }
        }
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc loads_of {net} {
    lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }
}

# lane array
# channel c lies between the macros of its lanes; its middle is the height of its tap
set lane_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_CELL)} continue
    if {[regexp $::env(LANE_PATTERN) [$inst getName] -> channel_index local]} {
        dict lappend lane_macros $channel_index $inst
    }
}
set west_edge 1e9
set east_edge 0
set lowest_row_top 1e9
dict for {channel_index macros} $lane_macros {
    set below 0
    set above 1e9
    foreach inst $macros {
        set box [$inst getBBox]
        set west_edge [expr {min($west_edge, [to_um [$box xMin]])}]
        set east_edge [expr {max($east_edge, [to_um [$box xMax]])}]
        if {[$inst getOrient] eq "MX"} {
            set below [expr {max($below, [to_um [$box yMax]])}]
        } else {
            set above [expr {min($above, [to_um [$box yMin]])}]
        }
    }
    dict set tap_heights channel$channel_index [expr {($below + $above) / 2}]
    set lowest_row_top [expr {min($lowest_row_top, $below)}]
}
set clock_pin [[[$block findBTerm clk] getBBox] xMin]
set trunk_x [to_um $clock_pin]
set core [$block getCoreArea]
set middle [to_um [expr {([$core yMin] + [$core yMax]) / 2}]]
# the strips branch off at mid-height, a few rows off the middle channel's tap
dict set tap_heights west [expr {$middle - 12}]
dict set tap_heights east [expr {$middle + 12}]

# macro clock gates leave the clock until the register tree stands
set macro_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_cell} continue
    set out [[$inst findITerm GCLK] getNet]
    if {$out eq "NULL"} continue
    set feeds_macro 0
    foreach load [loads_of $out] {
        if {[[[$load getInst] getMaster] getName] eq $::env(SRAM_CELL)} { set feeds_macro 1 }
    }
    if {!$feeds_macro} continue
    set clock [$inst findITerm CLK]
    dict lappend macro_gates [[$clock getNet] getName] $inst
    $clock disconnect
}
puts "clock tree: [llength [concat {*}[dict values $macro_gates]]] macro gates held back"

# each macro gate stands at its memory's clock pins, on the side that the pins face, since
# the gate's weak output once drove 220 um of wire and made that memory 0.4 ns late
foreach inst [concat {*}[dict values $macro_gates]] {
    set xs {}
    set ys {}
    foreach load [loads_of [[$inst findITerm GCLK] getNet]] {
        set macro [$load getInst]
        if {[[$macro getMaster] getName] ne $::env(SRAM_CELL)} continue
        set box [$load getBBox]
        lappend xs [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set outline [$macro getBBox]
    }
    set pin_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set pin_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set bottom [to_um [$outline yMin]]
    set top [to_um [$outline yMax]]
    if {$pin_y - $bottom < $top - $pin_y} {
        place_at $inst $pin_x [expr {$bottom - 4}]
    } else {
        place_at $inst $pin_x [expr {$top + 1}]
    }
}

# trunk
# a channel's unit gate stands at its channel's tap on the trunk. Each strip gets a tap amid
# its own registers, fed from the trunk by one buffered wire, and the unit gates of the strip
# stand at that tap, so that no gated branch crosses the lane array
set taps {}
set tap_gates {}
set strip_points {}
foreach iterm [loads_of [[$block findBTerm clk] getNet]] {
    set inst [$iterm getInst]
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set x [to_um $x]
    set y [to_um $y]
    set points [list [list $x $y]]
    if {[[$inst getMaster] getName] eq $gate_cell} {
        set points {}
        foreach load [loads_of [[$inst findITerm GCLK] getNet]] {
            lassign [[$load getInst] getLocation] load_x load_y
            lappend points [list [to_um $load_x] [to_um $load_y]]
        }
    }
    if {[regexp {g_channel_gate\\?\[(\d+)\\?\]} $name -> channel_index]} {
        set tap channel$channel_index
    } elseif {[[$inst getMaster] getName] eq $gate_cell} {
        set mean_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set tap [expr {$mean_x < $trunk_x ? "west" : "east"}]
    } elseif {$x < $west_edge} {
        set tap west
    } elseif {$x > $east_edge} {
        set tap east
    } else {
        set tap channel0
        dict for {candidate height} $tap_heights {
            if {[string match channel* $candidate] &&
                abs($y - $height) < abs($y - [dict get $tap_heights $tap])} { set tap $candidate }
        }
    }
    if {$tap in {west east}} { dict lappend strip_points $tap {*}$points }
    if {[[$inst getMaster] getName] eq $gate_cell} { dict lappend tap_gates $tap $inst }
    dict lappend taps $tap "$name/[[$iterm getMTerm] getName]"
}

# a strip's tap stands at the mean place of the registers that it reaches
set tap_places {}
dict for {tap height} $tap_heights {
    dict set tap_places $tap [list [expr {$trunk_x + ($tap eq "east" ? 6 : -6)}] $height]
}
dict for {tap points} $strip_points {
    set mean_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    dict set tap_places $tap [list $mean_x $mean_y]
}
set strip_owners {}
dict for {tap gates} $tap_gates {
    lassign [dict get $tap_places $tap] tap_x tap_y
    set offset 6
    foreach inst $gates {
        set owned [[$inst findITerm GCLK] getNet]
        if {$tap in {west east} && [dict exists $macro_gates [$owned getName]]} {
            dict set strip_owners [$owned getName] 1
            # a strip unit that owns memories has its gate between their clock pins, so
            # that the memory branch stays short and the register tree makes the lead
            set points [lmap gate [dict get $macro_gates [$owned getName]] { $gate getLocation }]
            place_at $inst [to_um [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]] \
                [to_um [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
            continue
        }
        place_at $inst [expr {$tap_x + ($tap eq "west" ? -$offset : $offset)}] $tap_y
        incr offset 8
    }
}
dict for {tap pins} $taps {
    lassign [dict get $tap_places $tap] tap_x tap_y
    set count [llength $pins]
    set cell sg13g2_buf_8
    if {$tap in {west east}} {
        # the strips' feed runs about a millimetre from the trunk
        set cell sg13g2_buf_16
        set strip [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
            -location [list $tap_x $tap_y] -buffer_name clk_strip_buffer_$tap -net_name clk_strip_$tap]
        set pins [list [get_full_name $strip]/A]
        set tap_x [expr {$trunk_x + ($tap eq "east" ? 6 : -6)}]
        set tap_y [dict get $tap_heights $tap]
    }
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location [list $tap_x $tap_y] \
        -buffer_name clk_tap_buffer_$tap -net_name clk_tap_$tap
    puts [format "clock tree: tap %s at %.1f %.1f um takes %d loads" $tap {*}[dict get $tap_places $tap] $count]
}

# the root stands at the foot of the trunk, in the first rows above the lowest macros
set root [insert_buffer -buffer_cell sg13g2_buf_16 -net clk \
    -location [list $trunk_x [expr {$lowest_row_top + 2}]] -buffer_name clk_root_buffer -net_name clk_trunk]
set trunk_net [[[$block findInst [get_full_name $root]] findITerm X] getNet]
detailed_placement

# register side of the units that own macros
# a short chain after the unit gate delays their registers, and the tree builder pads
# every other branch to match; the macro gates join ahead of the chain afterwards
set lead_buffer $::env(CLOCK_LEAD_BUFFER)
set lead_stages $::env(CLOCK_LEAD_STAGES)
set unit_gates {}
set lead_heads {}
dict for {net_name gates} $macro_gates {
    set unit_gate [driver_of [$block findNet $net_name]]
    lassign [$unit_gate getLocation] x y
    for {set stage 0} {$stage < $lead_stages} {incr stage} {
        set head [insert_buffer -buffer_cell $lead_buffer -net $net_name \
            -location [list [expr {[to_um $x] + 4 * ($lead_stages - $stage)}] [to_um $y]] \
            -buffer_name clk_lead_buffer -net_name clk_lead]
    }
    dict set unit_gates $net_name $unit_gate
    if {$lead_stages > 0} {
        dict set lead_heads $net_name [get_full_name $head]
    }
}
set unit_nets [lmap gate [dict values $unit_gates] { [[$gate findITerm GCLK] getNet] getName }]
if {$lead_stages > 0} {
    set_dont_touch [get_nets $unit_nets]
}
detailed_placement
firm_clock_cells

# register tree
# the trunk stays as it is; the tree builder balances every branch below the taps
set tree_options [list -sink_clustering_size 8 -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) \
    -max_skew 0.15 -load_ratio $::env(CLOCK_LOAD_RATIO) -buf_list $::env(CLOCK_TREE_CELLS)]
puts "clock tree: builder options $tree_options"
set_dont_touch [get_nets [list clk [$trunk_net getName]]]
clock_tree_synthesis {*}$tree_options

# macro clocks
# each unit gate drives its macro gates through a buffer of its own per lane column, ahead of the
# register tree, so that the macros see the edge before their lanes' registers
set sram_buffer [$db findMaster sg13g2_buf_8]
set count 0
set macro_buffers {}
unset_dont_touch [get_nets $unit_nets]
dict for {net_name gates} $macro_gates {
    set unit_net [[[dict get $unit_gates $net_name] findITerm GCLK] getNet]
    # a strip unit's gate stands amid its memories and drives their gates itself
    if {[dict exists $strip_owners $net_name]} {
        foreach gate $gates {
            [$gate findITerm CLK] connect $unit_net
            lappend macro_buffers [list $gate CLK $unit_net]
        }
        continue
    }
    set groups {}
    foreach gate $gates {
        lassign [$gate getLocation] x y
        dict lappend groups [expr {[to_um $x] < $trunk_x ? "west" : "east"}] $gate
    }
    dict for {side members} $groups {
        set buffer [odb::dbInst_create $block $sram_buffer clk_macro_buffer_$count]
        set net [odb::dbNet_create $block clk_macro_$count]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $unit_net
        [$buffer findITerm X] connect $net
        lappend macro_buffers [list $buffer A $unit_net]
        foreach gate $members {
            [$gate findITerm CLK] connect $net
        }
        lassign [[dict get $unit_gates $net_name] getLocation] x y
        $buffer setLocation [expr {$x + [um [expr {$side eq "west" ? -4 : 4}]]}] [expr {$y + [um 3.78]}]
        $buffer setPlacementStatus PLACED
        incr count
    }
}
global_connect
detailed_placement
firm_clock_cells
puts "clock tree: $count macro clock buffers"

# macro lead
# a unit whose macros still lead its registers by less than CLOCK_MACRO_LEAD at the slow
# corner gets one more buffer at a time between its gate and its chain
proc unit_lead {macros} {
    tcl::mathfunc::min {*}[lmap macro $macros { macro_lead $macro }]
}

set unit_macros {}
dict for {net_name gates} $macro_gates {
    set macros {}
    foreach gate $gates {
        foreach load [loads_of [[$gate findITerm GCLK] getNet]] {
            set inst [$load getInst]
            if {$inst ni $macros} { lappend macros $inst }
        }
    }
    dict set unit_macros $net_name $macros
}

proc add_lead {limit} {
    global unit_macros lead_heads lead_buffer unit_gates block
    set total 0
    dict for {net_name macros} $unit_macros {
        estimate_parasitics -placement
        set lead [unit_lead $macros]
        set added 0
        while {$lead < $::env(CLOCK_MACRO_LEAD) && $added < $limit} {
            if {[dict exists $lead_heads $net_name]} {
                set head [dict get $lead_heads $net_name]
                lassign [[$block findInst $head] getLocation] x y
                set pins [get_pins $head/A]
            } else {
                # the first stage takes every load of the unit gate but the macro buffers
                lassign [[dict get $unit_gates $net_name] getLocation] x y
                set pins {}
                foreach load [loads_of [[[dict get $unit_gates $net_name] findITerm GCLK] getNet]] {
                    if {[string match clk_macro_buffer* [[$load getInst] getName]]} continue
                    if {[[[$load getInst] getMaster] getName] eq $::env(CLOCK_GATE_CELL)} continue
                    lappend pins [[$load getInst] getName]/[[$load getMTerm] getName]
                }
                set pins [get_pins $pins]
            }
            set head [insert_buffer -buffer_cell $lead_buffer -load_pins $pins \
                -location [list [to_um $x] [expr {[to_um $y] + 3.78}]] -buffer_name clk_lead_buffer -net_name clk_lead]
            dict set lead_heads $net_name [get_full_name $head]
            estimate_parasitics -placement
            set lead [unit_lead $macros]
            incr added
        }
        puts [format "clock tree: %s leads its registers by %.3f ns with %d more stages" \
                  [[dict get $unit_gates $net_name] getName] $lead $added]
        incr total $added
    }
    return $total
}

# the nets inside a unit's lead chain, from its head to the buffer that drives the register tree
proc chain_nets {head} {
    set nets {}
    set inst [[ord::get_db_block] findInst $head]
    while 1 {
        set net [[$inst findITerm X] getNet]
        set loads [loads_of $net]
        if {[llength $loads] != 1 || ![string match clk_lead_buffer* [[[lindex $loads 0] getInst] getName]]} break
        lappend nets [$net getName]
        set inst [[lindex $loads 0] getInst]
    }
    return $nets
}

set added [add_lead 8]
detailed_placement
firm_clock_cells

# stages added behind a built tree make their unit's registers late against all others, so
# the register tree is built again with the longer chains in place and the macros held back
if {$added > 0} {
    foreach entry $macro_buffers {
        lassign $entry inst pin
        [$inst findITerm $pin] disconnect
    }
    set held {}
    dict for {net_name head} $lead_heads {
        lappend held $net_name {*}[chain_nets $head]
    }
    set_dont_touch [get_nets $held]
    clock_tree_synthesis {*}$tree_options
    unset_dont_touch [get_nets $held]
    foreach entry $macro_buffers {
        lassign $entry inst pin unit_net
        [$inst findITerm $pin] connect $unit_net
    }
    detailed_placement
    add_lead 2
    detailed_placement
    firm_clock_cells
}

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# port registers
# the tree reaches the port registers at the die's edges ahead of the mean arrival, and the
# extracted layout puts them further ahead than these estimates (0.12 to 0.37 ns at the slow
# corner, against 0.03 to 0.18); the plan holds them within 300 ps of the mean at every corner.
# The port registers of each leaf take a buffer on their clock pins, one at a time, while the
# earliest of them comes more than CLOCK_PORT_AIM ahead of the mean at the slow corner
proc port_clock_pins {} {
    set pins {}
    foreach group [[ord::get_db_block] getGroups] {
        if {![string match port_* [$group getName]]} continue
        foreach inst [$group getInsts] {
            set clock [$inst findITerm CLK]
            if {$clock ne "NULL"} { lappend pins $clock }
        }
    }
    return $pins
}

proc delay_port_registers {} {
    set added 0
    foreach round {1 2 3 4} {
        estimate_parasitics -placement
        set arrivals [dict get [::clock_arrival::sinks clk] slow]
        set mean [::clock_arrival::mean $arrivals]
        set leaves {}
        foreach iterm [port_clock_pins] {
            set name [[$iterm getInst] getName]/CLK
            set lead [expr {$mean - [dict get $arrivals [get_pins $name]]}]
            dict lappend leaves [[$iterm getNet] getName] [list $name $lead [$iterm getInst]]
        }
        set count 0
        dict for {net loads} $leaves {
            if {[tcl::mathfunc::max {*}[lmap load $loads { lindex $load 1 }]] <= $::env(CLOCK_PORT_AIM)} continue
            set x 0
            set y 0
            foreach load $loads {
                lassign [[lindex $load 2] getLocation] lx ly
                incr x $lx
                incr y $ly
            }
            set n [llength $loads]
            insert_buffer -buffer_cell $::env(CLOCK_LEAD_BUFFER) -load_pins [get_pins [lmap load $loads { lindex $load 0 }]] \
                -location [list [to_um [expr {$x / $n}]] [to_um [expr {$y / $n}]]] \
                -buffer_name clk_port_buffer -net_name clk_port
            incr count
        }
        puts "clock tree: round $round, $count leaves of port registers took a buffer"
        incr added $count
        if {!$count} break
        detailed_placement
    }
    return $added
}
set count [delay_port_registers]
firm_clock_cells
puts "clock tree: $count buffers delay the port registers"

# leaves over CLOCK_PIN_SLEW at a register's clock pin take the next size of their cell, since
# the tree builder leaves some of them weak where the rows are full; the sign-off allows
# 150 ps at the typical corner, where slews run at about 0.7 times the slow corner's
foreach round {1 2 3} {
    estimate_parasitics -placement
    set weak {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $::env(CLOCK_PIN_SLEW)} continue
        set driver [driver_of [[sta::sta_to_db_pin $pin] getNet]]
        if {$driver ne "NULL"} { dict set weak [$driver getName] $driver }
    }
    if {![dict size $weak]} break
    dict for {name inst} $weak {
        if {[regexp {^(sg13g2_(?:inv|buf))_(\d+)$} [[$inst getMaster] getName] -> family size] && $size < 16} {
            replace_cell [get_cells $name] ${family}_[expr {$size * 2}]
        }
    }
    puts "clock tree: [dict size $weak] leaves over the pin slew limit took a larger cell"
}

# the tree's cells keep their size from here on: setup repair sizes every cell together and
# took clock leaves down to slews over the sign-off's limit
set_dont_touch [get_cells {clkbuf_* clk_*_buffer*}]

# reset trees
# placement repair leaves each reset net as some 2,000 buffers in chains up to 60 deep, whose
# recovery paths across the die setup repair could not mend once the tree stood; the trees
# are taken out down to the reset pins and built again from the pins' places
proc remove_reset_trees {} {
    set roots {}
    foreach inst [[ord::get_db_block] getInsts] {
        set reset [$inst findITerm RESET_B]
        if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
        set driver [driver_of [$reset getNet]]
        while {$driver ne "NULL" && [string match sg13g2_buf* [[$driver getMaster] getName]]} {
            set driver [driver_of [[$driver findITerm A] getNet]]
        }
        if {$driver ne "NULL"} { dict set roots [$driver getName] $driver }
    }
    set buffers {}
    dict for {name root} $roots {
        set front {}
        foreach iterm [$root getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend front [$iterm getNet] }
        }
        while {[llength $front]} {
            set next {}
            foreach net $front {
                foreach load [loads_of $net] {
                    set inst [$load getInst]
                    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
                    lappend buffers [$inst getName]
                    lappend next [[$inst findITerm X] getNet]
                }
            }
            set front $next
        }
    }
    puts "clock tree: [llength $buffers] buffers of [dict size $roots] reset trees taken out"
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }
}
remove_reset_trees

# repair at both corners
# the hold margin covers the macros' input hold, which the lead does not carry alone
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
# setup repair leaves rebuffered nets over the fanout limit of 8
repair_design
# that repair also buffers reset nets against crosstalk and has cost their recovery paths
# a nanosecond, which full timing then kept setup repair from mending: the reset trees are
# built once more, and their removal checks repaired
detailed_placement
if {[worst_slack -max] < 0} {
    remove_reset_trees
    repair_design
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -skip_cell_moves
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    detailed_placement
}
check_placement -verbose

report_corners
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_design_area

save_stage $::env(FLOW_DIR)/cts clock_tree
