set_thread_count $::env(NUM_CORES)

# the stages from the clock tree on repair at both corners
if {[info exists both_corners] && $both_corners} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty $lib
    }
}
if {[info exists stage_input]} {
    read_db $stage_input
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(FLOW_DIR)/synth/$::env(DESIGN_NAME).v
    link_design $::env(DESIGN_NAME)
}

read_sdc $::env(SDC_FILE)
source $::env(SETRC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

proc save_stage {folder name} {
    file mkdir $folder
    write_db $folder/$name.odb
    write_def $folder/$name.def
    write_verilog $folder/$name.v
}
