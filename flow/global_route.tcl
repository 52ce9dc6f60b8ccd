set flow [file dirname [info script]]
set stage_input $::env(FLOW_DIR)/cts/clock_tree.odb
set both_corners 1
set ::clock_tree_built 1
source $flow/open.tcl
set reports $::env(FLOW_DIR)/groute
file mkdir $reports
set block [ord::get_db_block]

# diodes at the memory inputs
# the router only sees the memory's own antenna figures, which say nothing of the kit
# deck's stricter reading of long wires into it, so every driven input gets a diode beside it
set diode [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_CELL)} continue
    set box [$inst getBBox]
    set pin_side_low [expr {[$inst getOrient] eq "R0"}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driven 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && ![string match *tie* [[[$other getInst] getMaster] getName]]} { set driven 1 }
        }
        if {!$driven} continue
        lassign [$iterm getAvgXY] found x y
        set reach [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 2}]]
        set y [expr {$pin_side_low ? [$box yMin] - $reach : [$box yMax] + $reach}]
        set cell [odb::dbInst_create $block $diode "macro_diode_$count"]
        [$cell findITerm A] connect $net
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr count
    }
}
global_connect
detailed_placement
puts "global route: $count diodes at memory inputs"

# global route
# Metal2 and Metal3 carry the pin access of the rows, so they give up more capacity;
# the router writes its report only where it overflows, and an overflow stops the stage
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
file delete -force $reports/congestion.rpt
global_route -congestion_report_file $reports/congestion.rpt -verbose
if {[file exists $reports/congestion.rpt] && [file size $reports/congestion.rpt] > 0} {
    error "global route: overflow, see $reports/congestion.rpt"
}
close [open $reports/congestion.rpt w]

estimate_parasitics -global_routing
report_corners

# antennas
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas

# fill before the detailed route, so the router sees it
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_corners
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_design_area
write_guides $reports/route.guide

save_stage $reports groute
