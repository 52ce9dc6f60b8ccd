set_thread_count $::env(CHIP_TOP_THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(CHIP_TOP_LEF)
read_verilog $::env(CHIP_TOP_DIR)/chip_top.v
link_design chip_top

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set units [$tech getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} { set site [$lib findSite CoreSite] }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set macro [$block findInst $::env(CHIP_TOP_INSTANCE)]
set master [$macro getMaster]

# outline
# the ring is rounded up to whole sites across and whole rows up, so that the block's
# origin lands on the site, row and track grids of the top
proc round_up {value pitch} {
    expr {int(ceil(double($value) / $pitch - 1e-9)) * $pitch}
}
set ring [expr {round($::env(CHIP_TOP_RING) * $units)}]
set ring_x [round_up $ring $site_width]
set ring_y [round_up $ring $row_height]
set die_width [expr {[$master getWidth] + 2 * $ring_x}]
set die_height [expr {[$master getHeight] + 2 * $ring_y}]
set outline [list 0 0 [expr {double($die_width) / $units}] [expr {double($die_height) / $units}]]
initialize_floorplan -site CoreSite -die_area $outline -core_area $outline
puts [format "chip top: die %.2f x %.2f um, block origin (%.2f, %.2f) um" \
          [expr {double($die_width) / $units}] [expr {double($die_height) / $units}] \
          [expr {double($ring_x) / $units}] [expr {double($ring_y) / $units}]]

# tracks, the block's own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# block
place_macro -macro_name [$macro getName] -location [list [expr {double($ring_x) / $units}] \
    [expr {double($ring_y) / $units}]] -orientation R0 -exact
$macro setPlacementStatus FIRM
cut_rows

# pins of the top and stubs, each opposite its pin of the block
set neighbour_gap [expr {round($::env(CHIP_TOP_STUB_GAP) * $units)}]
foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "chip top: block pin [$mterm getName] has no net" }
    set stub ""
    foreach other [$net getITerms] {
        if {[$other getInst] ne $macro} { set stub [$other getInst] }
    }
    if {$stub eq ""} { error "chip top: block pin [$mterm getName] has no stub" }
    set box [$iterm getBBox]
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set stub_width [[$stub getMaster] getWidth]
    if {[$box xMin] == $ring_x} {
        set location [list 0 $y]
        set size {0.72 0.2}
        set stub_x [expr {$ring_x - $neighbour_gap - $stub_width}]
        set stub_y [expr {($y / $row_height) * $row_height}]
    } elseif {[$box xMax] == $ring_x + [$master getWidth]} {
        set location [list $die_width $y]
        set size {0.72 0.2}
        set stub_x [expr {$ring_x + [$master getWidth] + $neighbour_gap}]
        set stub_y [expr {($y / $row_height) * $row_height}]
    } else {
        set location [list $x 0]
        set size {0.2 0.72}
        set stub_x [expr {(($x - $stub_width / 2) / $site_width) * $site_width}]
        set stub_y [expr {(($ring_y - $neighbour_gap) / $row_height - 1) * $row_height}]
    }
    place_pin -pin_name [$mterm getName] -layer [$layer getName] -pin_size $size -force_to_die_boundary \
        -location [list [expr {double([lindex $location 0]) / $units}] [expr {double([lindex $location 1]) / $units}]]
    $stub setLocation $stub_x $stub_y
    $stub setPlacementStatus PLACED
}
detailed_placement
check_placement

# supplies of the stubs and of the block
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# feed straps: a TopMetal2 strap from the top's edge over each feed point, joined by
# TopVia2 to the block's TopMetal1 strap under it
set strap_layer [$tech findLayer TopMetal2]
set pin_layer [$tech findLayer TopMetal1]
set via [$tech findVia TopVia2EWNS]
set cut [$tech findLayer TopVia2]
set cut_size [$cut getWidth]
set cut_pitch [expr {$cut_size + [$cut getSpacing]}]
set cut_inset [expr {round(0.5 * $units) + $cut_size / 2}]
set strap_width [expr {round($::env(CHIP_TOP_FEED_WIDTH) * $units)}]
set strap_reach [expr {round($::env(CHIP_TOP_FEED_REACH) * $units)}]
set transform [$macro getTransform]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    $net setSpecial
    set wire [odb::dbSWire_create $net ROUTED]
    set shapes {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] ne $net_name} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne $pin_layer} continue
                set rect [$shape getBox]
                $transform apply $rect
                lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    set file [open $::env(CHIP_TOP_FEEDS)/$net_name.sources]
    set points [split [string trim [read $file]] "\n"]
    close $file
    foreach point $points {
        lassign [split $point ,] feed_x feed_y
        set x [expr {$ring_x + round($feed_x * $units)}]
        set y [expr {$ring_y + round($feed_y * $units)}]
        set under {}
        foreach shape $shapes {
            lassign $shape left bottom right top
            if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { set under $shape }
        }
        if {$under eq ""} {
            error "chip top: feed point $net_name ($feed_x, $feed_y) meets no $net_name strap of the block"
        }
        set left [expr {$x - $strap_width / 2}]
        set right [expr {$left + $strap_width}]
        if {$y < $die_height / 2} {
            set bottom 0
            set top [expr {$ring_y + $strap_reach}]
        } else {
            set bottom [expr {$ring_y + [$master getHeight] - $strap_reach}]
            set top $die_height
        }
        odb::dbSBox_create $wire $strap_layer $left $bottom $right $top STRIPE

        # cuts over the overlap of the two straps, on the manufacturing grid
        lassign $under pin_left pin_bottom pin_right pin_top
        set low_x [expr {max($left, $pin_left) + $cut_inset}]
        set high_x [expr {min($right, $pin_right) - $cut_inset}]
        set low_y [expr {max($bottom, $pin_bottom) + $cut_inset}]
        set high_y [expr {min($top, $pin_top) - $cut_inset}]
        set grid [$tech getManufacturingGrid]
        set columns [expr {($high_x - $low_x) / $cut_pitch + 1}]
        set rows [expr {($high_y - $low_y) / $cut_pitch + 1}]
        if {$columns < 1 || $rows < 1} {
            error "chip top: feed strap $net_name at ($feed_x, $feed_y) leaves no room for a via"
        }
        set start_x [expr {(($low_x + $high_x - ($columns - 1) * $cut_pitch) / 2 / $grid) * $grid}]
        set start_y [expr {(($low_y + $high_y - ($rows - 1) * $cut_pitch) / 2 / $grid) * $grid}]
        for {set column 0} {$column < $columns} {incr column} {
            for {set row 0} {$row < $rows} {incr row} {
                odb::dbSBox_create $wire $via [expr {$start_x + $column * $cut_pitch}] \
                    [expr {$start_y + $row * $cut_pitch}] STRIPE
            }
        }
        puts [format "chip top: feed %s (%.2f, %.2f) strap x %.2f to %.2f, %d x %d vias" $net_name \
                  $feed_x $feed_y [expr {double($left) / $units}] [expr {double($right) / $units}] $columns $rows]
    }
}

write_db $::env(CHIP_TOP_DIR)/floorplan.odb
write_def $::env(CHIP_TOP_DIR)/floorplan.def
