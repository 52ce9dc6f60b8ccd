set flow [file dirname [info script]]
source $flow/open.tcl
source $flow/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
foreach lib [$db getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} { set site [$lib findSite CoreSite] }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set sram [$db findMaster $::env(SRAM_CELL)]
set macro_width [ord::dbu_to_microns [$sram getWidth]]
set macro_height [ord::dbu_to_microns [$sram getHeight]]

proc on_grid {value pitch} {
    expr {floor($value / $pitch + 1e-6) * $pitch}
}

# outline
# the cell area counts each scan flop at its scan twin's size, and PLACE_GROWTH
# for the buffers that repair adds, so that the placed design sits at CORE_UTILIZATION
set scan_flops [scan_candidates]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master eq $sram} {
        lappend macros $inst
        continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
}
foreach inst $scan_flops {
    set master [$inst getMaster]
    set twin [$db findMaster [dict get $scan_masters [$master getName]]]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]
                         - [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]
set core_area [expr {($cell_area * $::env(PLACE_GROWTH) + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_width [on_grid [expr {sqrt($core_area * $::env(CORE_ASPECT))}] $site_width]
set core_height [on_grid [expr {$core_width / $::env(CORE_ASPECT)}] $row_height]

# from RTL freeze the outline is an input, so that the block keeps its place in the chip
# whatever later repair does to the cell area; the derived outline is only reported
if {[info exists ::env(FROZEN_CORE)] && $::env(FROZEN_CORE) ne ""} {
    puts [format "floorplan: the cell area gives a core of %.2f x %.2f um" $core_width $core_height]
    lassign $::env(FROZEN_CORE) core_width core_height
}
set margin_x [on_grid $::env(CORE_MARGIN) $site_width]
set margin_y [on_grid $::env(CORE_MARGIN) $row_height]
puts [format "floorplan: cells %.0f um2 with scan, macros %.0f um2, core %.1f x %.1f um" \
          $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks
# Metal1 to Metal5 on the cells' own grid, so that pins line up with tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# macros: history pair and lanes, told apart by instance name; a lane's number
# comes from its channel and its place in the channel
set history {}
set lanes {}
foreach inst $macros {
    set name [$inst getName]
    if {[string match $::env(HISTORY_PATTERN) $name]} {
        lappend history $inst
    } elseif {[regexp $::env(LANE_PATTERN) $name -> channel_index local]} {
        lappend lanes [list [expr {$channel_index * $::env(CHANNEL_LANES) + $local}] $inst]
    } else {
        error "floorplan: macro $name is neither history nor lane"
    }
}
set history [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $history]
set lanes [lsort -integer -index 0 $lanes]
if {[llength $history] != 2 || [llength $lanes] != $::env(LANES)} {
    error "floorplan: found [llength $history] history and [llength $lanes] lane macros for LANES=$::env(LANES)"
}

set halo $::env(MACRO_HALO)
set left $margin_x
set bottom $margin_y
set top [expr {$margin_y + $core_height}]
set right [expr {$margin_x + $core_width}]

# lane array: columns from the east strip and the corridor, rows from the height
set array_width [expr {2 * $macro_width + $::env(COLUMN_GAP)}]
set corridor [expr {max($::env(CORRIDOR_MIN), $core_width - $macro_width - $array_width - $::env(EAST_STRIP))}]
set west_column [expr {$left + [on_grid [expr {$macro_width + $corridor + $site_width - 1e-6}] $site_width]}]
set east_column [expr {$west_column + [on_grid [expr {$macro_width + $::env(COLUMN_GAP) + $site_width - 1e-6}] $site_width]}]
set channel [expr {($core_height - 6 * $macro_height - 2 * $::env(BACK_TO_BACK)) / 3}]
if {$channel < $::env(CHANNEL_MIN)} {
    error "floorplan: lane channels of [format %.1f $channel] um are below $::env(CHANNEL_MIN) um"
}
set row_bottoms [list 0.0 \
    [expr {$macro_height + $channel}] \
    [expr {2 * $macro_height + $channel + $::env(BACK_TO_BACK)}] \
    [expr {3 * $macro_height + 2 * $channel + $::env(BACK_TO_BACK)}] \
    [expr {4 * $macro_height + 2 * $channel + 2 * $::env(BACK_TO_BACK)}] \
    [expr {$core_height - $macro_height}]]
set row_bottoms [lmap y $row_bottoms { expr {$bottom + [on_grid $y $row_height]} }]
set row_orients {MX R0 MX R0 MX R0}
set east_strip [expr {$right - $east_column - $macro_width}]
puts [format "floorplan: corridor %.1f um, channels %.1f um, east strip %.1f um" $corridor $channel $east_strip]

proc place_sram {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# pins face the channel, so they keep a halo and the far edge keeps none
proc keep_halo {inst orient} {
    global halo
    set box [$inst getBBox]
    set lx [$box xMin]
    set ux [$box xMax]
    set reach [ord::microns_to_dbu $halo]
    if {$orient eq "R0"} {
        odb::dbBlockage_create [ord::get_db_block] $lx [expr {[$box yMin] - $reach}] $ux [$box yMin]
    } else {
        odb::dbBlockage_create [ord::get_db_block] $lx [$box yMax] $ux [expr {[$box yMax] + $reach}]
    }
}

# lane i serves channel i div 4: west column first, lower row then upper row
foreach entry [lrange $lanes 0 11] {
    lassign $entry lane inst
    set channel_index [expr {$lane / 4}]
    set column [expr {($lane % 4) / 2 ? $east_column : $west_column}]
    set row [expr {2 * $channel_index + $lane % 2}]
    set orient [lindex $row_orients $row]
    place_sram $inst $column [lindex $row_bottoms $row] $orient
    keep_halo $inst $orient
}

# rows 2 and 3, and 4 and 5, stand back to back; the slot between them is no place for cells
foreach row {1 3} {
    set low [expr {[lindex $row_bottoms $row] + $macro_height}]
    set high [lindex $row_bottoms [expr {$row + 1}]]
    odb::dbBlockage_create $block [ord::microns_to_dbu $west_column] [ord::microns_to_dbu $low] \
        [ord::microns_to_dbu [expr {$east_column + $macro_width}]] [ord::microns_to_dbu $high]
}

# history pair across the aligner channel at mid-height, flush west
set middle [expr {($bottom + $top) / 2}]
set history_low [expr {$bottom + [on_grid [expr {$middle - $channel / 2 - $macro_height - $bottom}] $row_height]}]
set history_high [expr {$bottom + [on_grid [expr {$middle + $channel / 2 - $bottom}] $row_height]}]
place_sram [lindex $history 0] $left $history_low MX
keep_halo [lindex $history 0] MX
place_sram [lindex $history 1] $left $history_high R0
keep_halo [lindex $history 1] R0

# wires from the aligner channel turn round the east ends of the history macros; soft
# blockages keep the placer's cells off those corners
foreach inst $history {
    set box [$inst getBBox]
    set reach [ord::microns_to_dbu 60]
    set blockage [odb::dbBlockage_create $block [expr {[$box xMax] - [ord::microns_to_dbu 30]}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + [ord::microns_to_dbu 40]}] [expr {[$box yMax] + $reach}]]
    $blockage setSoft
}

# the corridor's east half, between its middle and the west lane column, carries the
# vertical wires between the channels and the wires into their west mouths. Left to the
# placer it filled up to the target density with the middle channel's registers, whose
# wires took its last tracks (the global route of run 15 ended one track over at the
# channel's upper west corner), so a blockage keeps the placer's cells out of it. The
# global route stage takes it away before the fill, which puts decap cells there
set corridor_middle [expr {($left + $macro_width + $west_column) / 2}]
create_blockage -region [list $corridor_middle $bottom $west_column $top]

# lanes 13 and 14 take the facing pair kept free in the north of the west strip
foreach entry [lrange $lanes 12 end] {
    lassign $entry lane inst
    if {$lane == 12} {
        set y [expr {$top - 2 * $macro_height - $channel}]
        set orient MX
    } else {
        set y [expr {$top - $macro_height}]
        set orient R0
    }
    place_sram $inst $left [expr {$bottom + [on_grid [expr {$y - $bottom}] $row_height]}] $orient
    keep_halo $inst $orient
    if {$lane == 12} {
        # back to back with the upper history macro, as rows 4 and 5 are
        set low [[[lindex $history 1] getBBox] yMax]
        set high [[$inst getBBox] yMin]
        odb::dbBlockage_create $block [ord::microns_to_dbu $left] $low [ord::microns_to_dbu [expr {$left + $macro_width}]] $high
    }
}

# the column gap beside the macros is a routing passage between the channels: its
# short row pieces go, and with them their cells, rails and the rails' vias
cut_rows -row_min_width [expr {$::env(COLUMN_GAP) + 2 * $site_width}]

# pins
proc ports_in_order {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
    }
    return $names
}

proc place_pin_row {names layer edge centre pitch} {
    set die [[ord::get_db_block] getDieArea]
    set die_right [ord::dbu_to_microns [$die xMax]]
    set die_top [ord::dbu_to_microns [$die yMax]]
    set position [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
    foreach name $names {
        switch $edge {
            west  { set location [list 0 $position] }
            east  { set location [list $die_right $position] }
            south { set location [list $position 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

set die_middle [expr {$margin_y + $core_height / 2}]
place_pin_row [ports_in_order {fe_rx_valid fe_rx_port* fe_rx_sample* fe_tx_valid fe_tx_port* fe_tx_symbol*}] \
    Metal3 west $die_middle 2.52
place_pin_row [ports_in_order {eq_res_valid eq_res_port* eq_res_data* eq_freeze*}] \
    Metal3 east $die_middle 2.52

# configuration, test data register and scan pins sit under the handler, in the south of the west strip
set south_pins [ports_in_order {cfg_in_valid cfg_in_ready cfg_in_data* cfg_out_valid cfg_out_ready cfg_out_data*
                                tck trst_n tdr_* scan_en test_mode scan_in* scan_out*}]
place_pin_row $south_pins Metal2 south [expr {$left + ($west_column - $left) / 2}] 2.4

# clk and rst_n enter in the gap between the lane columns, under the trunk
set gap_middle [expr {$west_column + $macro_width + $::env(COLUMN_GAP) / 2.0}]
place_pin_row {clk rst_n} Metal4 south $gap_middle 9.6

# scan flops, before the grid
swap_scan_flops

# port registers
# each register that takes a functional input or drives a functional output is held near
# its pin row by a region, because the placer otherwise draws it towards the logic it
# feeds and leaves the chip's side of the interface to depend on block wiring
proc is_register {inst} {
    string match sg13g2_*dfrbp* [[$inst getMaster] getName]
}

proc port_registers {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set found {}
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master eq $::env(SRAM_CELL) || $master eq $::env(CLOCK_GATE_CELL)} continue
            if {$forward && [$iterm isInputSignal]} {
                if {[is_register $inst]} {
                    if {[[$iterm getMTerm] getName] eq "D"} { dict set found $inst 1 }
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend nets [$other getNet] }
                }
            } elseif {!$forward && [$iterm isOutputSignal]} {
                if {[is_register $inst]} {
                    dict set found $inst 1
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend nets [$other getNet] }
                }
            }
        }
    }
    if {![dict size $found]} { error "floorplan: no register behind port $port" }
    dict keys $found
}

proc snap_box {box} {
    global left bottom site_width row_height
    lassign $box x1 y1 x2 y2
    list [expr {$left + [on_grid [expr {$x1 - $left}] $site_width]}] [expr {$bottom + [on_grid [expr {$y1 - $bottom}] $row_height]}] \
        [expr {$left + [on_grid [expr {$x2 - $left}] $site_width]}] [expr {$bottom + [on_grid [expr {$y2 - $bottom}] $row_height]}]
}

proc hold_in_region {name boxes insts} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts { $group addInst $inst }
    puts "floorplan: region $name holds [llength $insts] cells in [join [lmap box $boxes { format {(%.1f %.1f %.1f %.1f)} {*}$box }]]"
}

set port_depth $::env(PORT_REGION_DEPTH)
set port_reach $::env(PORT_REGION_REACH)
set held {}
foreach {edge patterns} {
    west {fe_*}
    east {eq_res_* eq_freeze*}
    south {cfg_in_* cfg_out_*}
} {
    set registers {}
    set low 1e9
    set high -1e9
    foreach port [ports_in_order $patterns] {
        foreach inst [port_registers $port] {
            if {[dict exists $held $inst]} continue
            dict set held $inst 1
            lappend registers $inst
        }
        set box [[[ord::get_db_block] findBTerm $port] getBBox]
        set along [expr {$edge eq "south" ? [$box xMin] : [$box yMin]}]
        set low [expr {min($low, [ord::dbu_to_microns $along])}]
        set high [expr {max($high, [ord::dbu_to_microns $along])}]
    }
    switch $edge {
        west  { set box [list $left [expr {$low - $port_reach}] [expr {$left + $port_depth}] [expr {$high + $port_reach}]] }
        east  { set box [list [expr {$right - $port_depth}] [expr {$low - $port_reach}] $right [expr {$high + $port_reach}]] }
        south { set box [list [expr {$low - $port_reach}] $bottom [expr {$high + $port_reach}] [expr {$bottom + $port_depth}]] }
    }
    dict set port_boxes $edge [snap_box $box]
    hold_in_region port_$edge [list [dict get $port_boxes $edge]] $registers
}

# unit regions
# a unit's registers are found by name; synthesis names only registers after their unit, so
# its gates come in as those whose every load lies in the cone of the unit's registers
proc is_gate {inst} {
    set master [[$inst getMaster] getName]
    expr {![is_register $inst] && $master ne $::env(SRAM_CELL) && $master ne $::env(CLOCK_GATE_CELL)
          && ![string match *tie* $master]}
}

proc unit_cells {patterns held} {
    set registers {}
    set sinks {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                dict set sinks $inst 1
                if {![dict exists $held $inst]} { lappend registers $inst }
                break
            }
        }
    }

    set cone {}
    set nets {}
    foreach inst [dict keys $sinks] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
    }
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net] || [$net getSigType] ne "SIGNAL"} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] || [dict exists $cone $inst] || [dict exists $held $inst] || ![is_gate $inst]} continue
            dict set cone $inst 1
            foreach other [$inst getITerms] {
                if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend nets [$other getNet] }
            }
        }
    }

    # a gate that also feeds logic outside the unit stays with the placer, and so may its drivers
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [dict keys $cone] {
            set inside 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                if {[llength [[$iterm getNet] getBTerms]]} continue
                foreach load [[$iterm getNet] getITerms] {
                    set other [$load getInst]
                    if {$other ne $inst && ![dict exists $cone $other] && ![dict exists $sinks $other]} { set inside 0 }
                }
            }
            if {!$inside} {
                dict unset cone $inst
                set changed 1
            }
        }
    }
    set cells [concat $registers [dict keys $cone]]
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    puts [format "floorplan: units %s have %d registers and %d gates, %.0f um2" $patterns [llength $registers] [dict size $cone] $area]
    return $cells
}

# east strip
# the residual path and the estimate's root and queues stand between the east lane column
# and the east pins, at mid-height, as the data flows
set strip_cells [unit_cells $::env(EAST_STRIP_UNITS) $held]
foreach inst $strip_cells { dict set held $inst 1 }
# regions may not overlap, so the strip's region runs round the east port registers
set strip_half [expr {$::env(EAST_STRIP_HEIGHT) / 2.0}]
lassign [snap_box [list [expr {$east_column + $macro_width + $site_width}] [expr {$middle - $strip_half}] \
    $right [expr {$middle + $strip_half}]]] strip_left strip_bottom strip_right strip_top
lassign [dict get $port_boxes east] port_left port_bottom port_right port_top
hold_in_region east_strip [list \
    [list $strip_left $strip_bottom $port_left $strip_top] \
    [list $port_left $strip_bottom $strip_right $port_bottom] \
    [list $port_left $port_top $strip_right $strip_top]] $strip_cells

# configuration handler
# the handler stands in the south-west strip under the history macros, between its own pins
# and the corridor; left to the placer, its reply logic filled the middle channel, which
# pushed that channel's lane registers into the corridor and overflowed its west mouth
set config_cells [unit_cells $::env(CONFIGURATION_UNITS) $held]
foreach inst $config_cells { dict set held $inst 1 }
lassign [dict get $port_boxes south] south_left south_bottom south_right south_top
hold_in_region configuration [list [snap_box [list $south_left [expr {$south_top + $row_height}] \
    [expr {$left + $macro_width}] [expr {min($south_top + $::env(CONFIGURATION_HEIGHT), $history_low - $halo)}]]]] \
    $config_cells

source $flow/grid.tcl

save_stage $::env(FLOW_DIR)/floorplan floorplan
