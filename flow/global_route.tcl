set flow [file dirname [info script]]
set stage_input $::env(FLOW_DIR)/cts/clock_tree.odb
set both_corners 1
set ::clock_tree_built 1
source $flow/open.tcl
set reports $::env(FLOW_DIR)/groute
file mkdir $reports
set block [ord::get_db_block]

# global route
# Metal2 and Metal3 carry the pin access of the rows, so they give up more capacity. The
# router writes its report only where it overflows, and any overflow stops the stage
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
file delete -force $reports/congestion.rpt
global_route -congestion_report_file $reports/congestion.rpt -verbose
set overflow 0
if {[file exists $reports/congestion.rpt]} {
    set report [open $reports/congestion.rpt]
    set text [read $report]
    close $report
    foreach {match tracks} [regexp -all -inline {congestion:(\d+)} $text] { incr overflow $tracks }
    if {[string trim $text] ne "" && !$overflow} {
        error "global route: $reports/congestion.rpt holds no overflow that can be read"
    }
} else {
    close [open $reports/congestion.rpt w]
}
puts "global route: $overflow tracks over capacity"
if {$overflow > 0} {
    error "global route: $overflow tracks over capacity, see $reports/congestion.rpt"
}

estimate_parasitics -global_routing
report_corners

# antennas
# bridges to an upper layer near the pin first, so that a diode is left only where the
# wire itself breaks the ratio
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN) -jumper_only
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas

# fill before the detailed route, so the router sees it; the blockage that kept the cells
# out of the corridor's east half, the only one that spans the core's height, goes first,
# so that the fill and later repairs may stand there
set core [$block getCoreArea]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] == [$core yMin] && [$box yMax] == [$core yMax] && ![$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
        puts "global route: the corridor's blockage taken away before the fill"
    }
}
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
