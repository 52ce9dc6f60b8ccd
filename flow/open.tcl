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

# worst setup and hold slack of each corner, over every path group
proc report_corners {} {
    foreach scene {slow fast} {
        set line "corner $scene:"
        foreach {check delay} {setup max hold min} {
            with_output_to_variable text { report_checks -path_delay $delay -scenes $scene -format end -digits 3 }
            set worst ""
            foreach {match slack} [regexp -all -inline -line {\s(-?\d+\.\d+) \((?:MET|VIOLATED)\)$} $text] {
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            append line " $check $worst"
        }
        puts $line
    }
}

# clock arrival at a pin at the slow corner, midway between early and late
proc arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
    set at [string first "(clk ^) r " $text]
    if {$at < 0} { return "" }
    scan [string range $text [expr {$at + 10}] end] %f:%f early late
    expr {($early + $late) / 2}
}

# how far a memory's clock pins lead the mean arrival at the registers of its lane, or of
# the history unit, at the slow corner; a hundred registers make the mean
proc macro_lead {macro} {
    regexp {^(.*u_lane\.|.*u_history\.)} [$macro getName] -> prefix
    set times {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[llength $times] >= 100} break
        if {[string first $prefix [$inst getName]] != 0} continue
        if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
        set time [arrival [get_pins [$inst getName]/CLK]]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} { error "macro lead: no clocked register under $prefix" }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set lead 1e9
    foreach pin {A_CLK B_CLK} {
        set time [arrival [get_pins [$macro getName]/$pin]]
        if {$time eq ""} { error "macro lead: no clock arrival at [$macro getName]/$pin" }
        set lead [expr {min($lead, $mean - $time)}]
    }
    return $lead
}
