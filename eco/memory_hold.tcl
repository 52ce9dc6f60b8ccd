set flow [file join [file dirname [file dirname [file normalize [info script]]]] flow]
set stage_input $::env(MEMHOLD_START)
set both_corners 1
set ::clock_tree_built 1
source $flow/open.tcl
set out $::env(MEMHOLD_OUT)
file mkdir $out

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
report_corners

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gate_master [[ord::get_db] findMaster $::env(MEMHOLD_GATE)]
set leaf_master [[ord::get_db] findMaster $::env(MEMHOLD_LEAF)]
set root_master [[ord::get_db] findMaster $::env(MEMHOLD_ROOT)]
set branch_master [[ord::get_db] findMaster $::env(MEMHOLD_BRANCH)]

# start cells
# every cell of run 17 is held in place through the legalization and keeps its status; the
# repair below may touch only the cells and nets that this stage makes
set held {}
set untouched {}
foreach inst [$block getInsts] {
    dict set held [$inst getName] [$inst getPlacementStatus]
    if {![$inst isDoNotTouch]} { lappend untouched $inst }
}
set start_nets {}
foreach net [$block getNets] {
    if {![$net isDoNotTouch]} { lappend start_nets $net }
}
puts "memory hold: [dict size $held] start cells"
global_route -start_incremental

# places beside the macro pins
# a gate stands just outside the keep-out band at the macro edge that holds its pin
proc beside_pin {iterm} {
    set block [ord::get_db_block]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro [[$iterm getInst] getBBox]
    foreach blockage [$block getBlockages] {
        set band [$blockage getBBox]
        if {$x < [$band xMin] || $x > [$band xMax]} continue
        if {abs([$band yMin] - [$macro yMax]) <= 10 && $y >= [$macro yMax] - 1000} {
            return [list $x [expr {[$band yMax] + 2000}]]
        }
        if {abs([$band yMax] - [$macro yMin]) <= 10 && $y <= [$macro yMin] + 1000} {
            return [list $x [expr {[$band yMin] - 2000}]]
        }
    }
    error "memory hold: no keep-out band beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# fill cells by row
# a new cell takes the run of abutting fill cells nearest its place that is wide enough,
# and the fill cells under it give way; the rest of the run is filled again at the end
set fill_masters $::env(FILL_CELLS)
set fill_rows {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} continue
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
foreach y [dict keys $fill_rows] {
    dict set fill_rows $y [lsort -integer -index 0 [dict get $fill_rows $y]]
}
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set site_origin [lindex [[lindex [$block getRows] 0] getOrigin] 0]
set cleared 0

proc place_in_fill {inst x y} {
    global fill_rows row_orient row_height site_width site_origin cleared
    set width [[$inst getMaster] getWidth]
    foreach radius {30000 100000 400000} {
        set best ""
        dict for {row_y fills} $fill_rows {
            set row_distance [expr {abs($row_y + $row_height / 2 - $y)}]
            if {$row_distance > $radius} continue
            set start ""
            set end ""
            foreach fill [concat $fills [list {-1 -1 {}}]] {
                lassign $fill low high
                if {$start ne "" && $low == $end} {
                    set end $high
                    continue
                }
                if {$start ne "" && $end - $start >= $width} {
                    set left [expr {$x - $width / 2}]
                    set left [expr {$site_origin + round(($left - $site_origin) / double($site_width)) * $site_width}]
                    set left [expr {min(max($left, $start), $end - $width)}]
                    set distance [expr {abs($left + $width / 2 - $x) + $row_distance}]
                    if {$distance <= $radius && ($best eq "" || $distance < [lindex $best 0])} {
                        set best [list $distance $row_y $left]
                    }
                }
                set start $low
                set end $high
            }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} {
        error "memory hold: no free run of fill near [$inst getName]"
    }
    lassign $best distance row_y left
    set kept {}
    foreach fill [dict get $fill_rows $row_y] {
        lassign $fill low high cell
        if {$high > $left && $low < $left + $width} {
            odb::dbInst_destroy $cell
            incr cleared
        } else {
            lappend kept $fill
        }
    }
    dict set fill_rows $row_y $kept
    $inst setOrient [dict get $row_orient $row_y]
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    return $distance
}

proc new_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# the gates
# each memory enable that reaches a macro passes a gate that holds it low while test_mode is high
set enables {A_MEN a_memory_enable B_MEN b_memory_enable A_BIST_MEN a_bist_memory_enable B_BIST_MEN b_bist_memory_enable}
set memories {}
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_CELL)} continue
    set wrapper [regsub {\.u_macro$} [$inst getName] ""]
    set sites {}
    foreach {pin signal} $enables {
        set iterm [$inst findITerm $pin]
        set enable [$iterm getNet]
        lassign [beside_pin $iterm] x y
        set gated [odb::dbNet_create $block $wrapper.$signal]
        set gate [new_cell $gate_master $wrapper.u_hold_[string tolower $pin] $x $y]
        $iterm disconnect
        $iterm connect $gated
        [$gate findITerm Y] connect $gated
        [$gate findITerm B_N] connect $enable
        lappend sites [list $x $y $gate]
        incr gates
    }
    lappend memories $inst $sites
}
puts "memory hold: $gates gates on [expr {[llength $memories] / 2}] memories"
if {$gates != 4 * $::env(MEMHOLD_MEMORIES)} {
    error "memory hold: $gates gates, expected [expr {4 * $::env(MEMHOLD_MEMORIES)}]"
}

# test_mode tree
# memories whose pin rows face one another across a channel share a leaf buffer at the
# middle of their eight gates; the leaves of one memory column share a branch buffer at
# their middle, and a root buffer at the pin feeds the branches and any leaf alone in its
# column. A single trunk from the pin to all seven leaves, 4.7 mm of wire, left the far
# leaves 9% over the slew limit at sign-off's slow corner
set groups {}
foreach {inst sites} $memories {
    set x [lindex $sites 0 0]
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        set group [lindex $groups $index]
        set other [lindex $group 0 0]
        if {abs($other - $x) < 100 * $dbu && abs([lindex $group 0 1] - [lindex $sites 0 1]) < 300 * $dbu} {
            lset groups $index [concat $group $sites]
            set placed 1
            break
        }
    }
    if {!$placed} { lappend groups $sites }
}
set port [$block findBTerm test_mode]
set port_net [$port getNet]
set pin_box [$port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {[$pin_box yMax] + 4000}]
set trunk [odb::dbNet_create $block test_mode_hold]
set root [new_cell $root_master test_mode_hold_root $pin_x $pin_y]
[$root findITerm A] connect $port_net
[$root findITerm X] connect $trunk
set leaves 0
set columns {}
foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach site $group {
        set sum_x [expr {$sum_x + [lindex $site 0]}]
        set sum_y [expr {$sum_y + [lindex $site 1]}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set leaf_net [odb::dbNet_create $block test_mode_hold_$leaves]
    set leaf [new_cell $leaf_master test_mode_hold_leaf_$leaves $x $y]
    [$leaf findITerm X] connect $leaf_net
    foreach site $group {
        [[lindex $site 2] findITerm A] connect $leaf_net
    }
    puts [format "memory hold: leaf %d at (%.1f, %.1f) um drives %d gates" $leaves \
              [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $group]]
    set placed 0
    for {set index 0} {$index < [llength $columns]} {incr index} {
        if {abs([lindex $columns $index 0 1] - $x) < 100 * $dbu} {
            lset columns $index [concat [lindex $columns $index] [list [list $leaf $x $y]]]
            set placed 1
            break
        }
    }
    if {!$placed} { lappend columns [list [list $leaf $x $y]] }
    incr leaves
}
set branches 0
foreach column $columns {
    if {[llength $column] == 1} {
        [[lindex $column 0 0] findITerm A] connect $trunk
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach leaf $column {
        set sum_x [expr {$sum_x + [lindex $leaf 1]}]
        set sum_y [expr {$sum_y + [lindex $leaf 2]}]
    }
    set x [expr {$sum_x / [llength $column]}]
    set y [expr {$sum_y / [llength $column]}]
    set branch_net [odb::dbNet_create $block test_mode_hold_column_$branches]
    set branch [new_cell $branch_master test_mode_hold_branch_$branches $x $y]
    [$branch findITerm A] connect $trunk
    [$branch findITerm X] connect $branch_net
    foreach leaf $column {
        [[lindex $leaf 0] findITerm A] connect $branch_net
    }
    puts [format "memory hold: branch %d at (%.1f, %.1f) um drives %d leaves" $branches \
              [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $column]]
    incr branches
}
puts "memory hold: $leaves leaf buffers, $branches branch buffers"

# the tree's own repair, with every start cell and net untouchable
# sign-off reads the slow corner with 12% more capacitance than the router's rules, and the
# trunk, 4.7 mm across the die, missed the slew limit at the far leaves by 9% there with no
# margin, so the repair keeps the flow's electrical margin in hand
foreach inst $untouched { $inst setDoNotTouch 1 }
foreach net $start_nets { $net setDoNotTouch 1 }
estimate_parasitics -placement
repair_design -slew_margin $::env(ECO_ELECTRICAL_MARGIN) -cap_margin $::env(ECO_ELECTRICAL_MARGIN) \
    -max_wire_length $::env(MEMHOLD_WIRE_LENGTH)
foreach inst $untouched { $inst setDoNotTouch 0 }
foreach net $start_nets { $net setDoNotTouch 0 }

# legal places
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $held [$inst getName]]} { lappend added $inst }
}
set farthest 0
foreach inst $added {
    lassign [$inst getLocation] x y
    set farthest [expr {max($farthest, [place_in_fill $inst $x $y])}]
}
puts [format "memory hold: %d cells added, %d fill cells give way, farthest %.1f um from its place" \
          [llength $added] $cleared [expr {$farthest / double($dbu)}]]
filler_placement $fill_masters
check_placement -verbose

# routes of the touched nets
# the router writes its report only where it overflows, and any overflow stops the stage.
# Run 17's database still holds the marker of one track over that the flow's ECO stage left
# on two clock nets, which its detailed route cleared; it is taken off, so that the report
# holds this route's markers alone
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    puts "memory hold: [$markers getMarkerCount] congestion markers of an earlier global route taken off"
    odb::dbMarkerCategory_destroy $markers
}
file delete -force $out/congestion.rpt
global_route -end_incremental -congestion_report_file $out/congestion.rpt -verbose
set overflow 0
if {[file exists $out/congestion.rpt]} {
    set report [open $out/congestion.rpt]
    set text [read $report]
    close $report
    foreach {match tracks} [regexp -all -inline {congestion:(\d+)} $text] { incr overflow $tracks }
    if {[string trim $text] ne "" && !$overflow} {
        error "memory hold: $out/congestion.rpt holds no overflow that can be read"
    }
}
puts "memory hold: global route $overflow tracks over capacity"
if {$overflow > 0} {
    error "memory hold: $overflow tracks over capacity, see $out/congestion.rpt"
}
global_connect
detailed_route -output_drc $out/route_drc.rpt -verbose 1
check_antennas -report_file $out/antenna.rpt

extract_parasitics -for_timing
report_corners
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_design_area

# the worst enable paths through the gates at each corner
set gate_outputs [get_pins -of_objects [get_cells *u_hold_*] -filter "direction == output"]
foreach scene {slow fast} {
    foreach {check delay} {setup max hold min} {
        puts "memory hold: worst $check paths through the gates, $scene corner"
        report_checks -path_delay $delay -scenes $scene -through $gate_outputs \
            -group_path_count 4 -format end -digits 3
        report_checks -path_delay $delay -scenes $scene -through $gate_outputs \
            -digits 3 -fields {slew cap fanout}
    }
}

set leads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_CELL)} continue
    lappend leads [macro_lead $inst]
}
puts [format "macro lead: least %.3f ns over %d memories" [tcl::mathfunc::min {*}$leads] [llength $leads]]

save_stage $out eco
