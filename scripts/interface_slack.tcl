# worst setup and hold slack of each block interface at the slow corner, on the routed DEF
# with the platform's extraction rules and the functional constraints
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(INTERFACE_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SETRC_FILE)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

proc worst {delay args} {
    with_output_to_variable text { report_checks -path_delay $delay {*}$args -format end -digits 3 }
    set found ""
    foreach {match slack} [regexp -all -inline -line {\s(-?\d+\.\d+) \((?:MET|VIOLATED)\)$} $text] {
        if {$found eq "" || $slack < $found} { set found $slack }
    }
    if {$found eq ""} { error "interface slack: no path for $args:\n$text" }
    return $found
}

set out [open $::env(INTERFACE_TABLE) w]
puts $out "interface\tedge\tsetup\thold"
foreach {name edge side pattern} {
    "front end in"      west  -from {fe_*}
    "equalizer in"      east  -from {eq_freeze*}
    "equalizer out"     east  -to   {eq_res_*}
    "controller in"     south -from {cfg_in_valid cfg_in_data* cfg_out_ready}
    "controller out"    south -to   {cfg_in_ready cfg_out_valid cfg_out_data*}
} {
    set ports [get_ports $pattern]
    puts $out [join [list $name $edge [worst max $side $ports] [worst min $side $ports]] \t]
}
close $out
puts "interface slack: written to $::env(INTERFACE_TABLE)"
