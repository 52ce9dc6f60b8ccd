set flow [file dirname [info script]]
set stage_input $::env(FLOW_DIR)/floorplan/floorplan.odb
source $flow/open.tcl

set_opt_config -area_per_power $::env(PLACE_AREA_PER_POWER)
global_placement -timing_driven -density $::env(PLACE_DENSITY)

source $flow/scan.tcl
stitch_scan_chains

# the placer stops at a tenth of overflow and leaves some cells in the macros' halos, which
# this stage's checks refuse: a first legalization moves them out
detailed_placement

# a gap in the constraints stops the flow here, where continuous integration ends
with_output_to_variable gaps {
    check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -verbose
}
if {[string trim $gaps] ne ""} {
    puts $gaps
    error "global placement: the constraints leave gaps"
}

save_stage $::env(FLOW_DIR)/place global
