set flow [file dirname [info script]]
# the clock-power ECO of the 133.33 MHz grade runs these steps on a routed layout of its own
if {![info exists stage_input]} { set stage_input $::env(FLOW_DIR)/route/route.odb }
if {![info exists reports]} { set reports $::env(FLOW_DIR)/eco }
set both_corners 1
set ::clock_tree_built 1
source $flow/open.tcl
file mkdir $reports

# extracted wires at both corners, from the platform's rules
# sign-off times the slow corner with the rules' capacitance 12% up and the fast corner 12%
# down, and resolves the port budgets' reference register on the extracted wires. Where
# ECO_CORNER_CAP gives the two factors, each extraction is scaled the same way and the
# constraints are read again, so that repair sees the sign-off's timing (at 6.666 ns a scan
# input read 0.26 ns worse at sign-off, its budget counted from a later register)
proc extract_corners {folder} {
    extract_parasitics -for_timing
    if {$::env(ECO_CORNER_CAP) eq ""} return
    write_spef $folder/nominal.spef
    foreach scene {slow fast} scale $::env(ECO_CORNER_CAP) {
        exec python3 scripts/scale_spef.py --scale $scale $folder/nominal.spef $folder/$scene.spef
        read_spef -corner $scene $folder/$scene.spef
    }
    read_sdc $::env(SDC_FILE)
}

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_corners $reports
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

# repair on the routed database: fill out, edits, the touched nets routed again, fill back
remove_fillers
global_route -start_incremental

# clock leaves on the extracted wires
# the tree sized its leaves on placement estimates; a leaf takes the next smaller size of its
# cell wherever every register pin that it drives stays under CLOCK_PIN_SLEW at the slow
# corner, since a smaller leaf spends less power and loads the level above it less. A stage
# that sources these steps may give a step of its own for the tree's cells
set smaller {sg13g2_inv_16 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_1
             sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_1}
if {[info exists clock_cells_step]} {
    $clock_cells_step $smaller
} else {
    set resized 0
    foreach cell [get_cells clkbuf_leaf_*] {
        set master [get_property $cell ref_name]
        if {![dict exists $smaller $master]} continue
        set pins [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
                      -filter "direction == input"]
        unset_dont_touch $cell
        replace_cell $cell [dict get $smaller $master]
        set worst 0
        foreach pin $pins {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst > $::env(CLOCK_PIN_SLEW)} {
            replace_cell $cell $master
        } else {
            incr resized
        }
        set_dont_touch $cell
    }
    puts "eco: $resized clock leaves took a smaller cell"
}
# sign-off reads the slow corner with 12% more capacitance than these rules give
repair_design -cap_margin $::env(ECO_ELECTRICAL_MARGIN) -slew_margin $::env(ECO_ELECTRICAL_MARGIN)
# sign-off's slow corner has 12% more capacitance than these rules give, which cost the
# BIST broadcast across the die 0.3 to 0.4 ns in runs 6 and 7; hold buffers eat into setup too
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)

# scan_en changes between the last shift edge and the capture edge, and is timed in the shift
# mode alone, where it missed hold by 0.01 ns at a scan select near its pin. Without its case
# analysis the hold of its paths, and of the chains', is repaired to SHIFT_HOLD_MARGIN, which
# the chains already keep; the functional constraints are then read again
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
read_sdc $::env(SDC_FILE)

# buffers that drive nothing
# repair can leave a buffer or inverter whose loads it moved elsewhere; each is taken out with
# its net, and again until none is left, since the one before it (or a tie cell) may then
# drive nothing
set removed 0
while 1 {
    set idle {}
    foreach inst [[ord::get_db_block] getInsts] {
        set outputs [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
        if {![llength $outputs] || ![regexp {^sg13g2_(buf|inv|dlygate|tiehi|tielo)} [[$inst getMaster] getName]]} continue
        set used 0
        foreach iterm $outputs {
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { set used 1 }
        }
        if {!$used} { lappend idle $inst }
    }
    if {![llength $idle]} break
    foreach inst $idle {
        set nets [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { $iterm getNet } else continue }]
        odb::dbInst_destroy $inst
        foreach net $nets { odb::dbNet_destroy $net }
        incr removed
    }
}
puts "eco: $removed buffers and tie cells that drove nothing taken out"

detailed_placement
global_route -end_incremental
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN) -jumper_only
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# electrical repair on the rerouted wires
# the first round saw global routes, and a rerouted wire can come out longer: a 1.4 mm
# scan input wire of run 10 read 280 fF once routed, and 315 fF at sign-off, against 300
# and setup again, since the repaired nets' new wires cost the lane updates up to 0.05 ns at
# the slow corner at 150 MHz once routed, with hold after it
extract_corners $reports
global_route -start_incremental
repair_design -cap_margin $::env(ECO_ELECTRICAL_MARGIN) -slew_margin $::env(ECO_ELECTRICAL_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental

# fill before the last detailed route, so that the router works round the decap cells' Metal1
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_placement -verbose
check_antennas -report_file $reports/antenna.rpt

extract_corners $reports
report_corners
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_design_area

# lead of every memory's clock over its registers, on the extracted wires
set leads {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_CELL)} continue
    set lead [macro_lead $inst]
    lappend leads $lead
    puts [format "macro lead: %s %.3f ns" [$inst getName] $lead]
}
puts [format "macro lead: least %.3f ns over %d memories" [tcl::mathfunc::min {*}$leads] [llength $leads]]

save_stage $reports eco
