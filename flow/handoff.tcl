set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set name $::env(DESIGN_NAME)
set work $out/work/$corner
file mkdir $work
set_thread_count $::env(NUM_CORES)

# libraries of the one corner, the routed database and its tree
switch $corner {
    slow { set libs $::env(SLOW_LIB_FILES) }
    fast { set libs $::env(FAST_LIB_FILES) }
    default { error "handoff: corner $corner is neither slow nor fast" }
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1

# the model's constraints: func without its driving cells, which name the slow library
# and would be counted into every arc of the model
set in [open constraints/func.sdc]
set lines [split [read $in] \n]
close $in
set model_sdc $work/func_model.sdc
set sdc [open $model_sdc w]
foreach line $lines {
    if {![string match set_driving_cell* [string trim $line]]} { puts $sdc $line }
}
close $sdc
read_sdc $model_sdc

# parasitics
# the kit's rules hold one nominal model; sign-off times the slow corner with 12% more
# capacitance and the fast corner with 12% less, so the written file is scaled to match
set scale [dict get {slow 1.12 fast 0.88} $corner]
set_extraction_rules_file $::env(HANDOFF_RULES)
extract_parasitics
write_spef $work/nominal.spef

proc scale_spef {from to scale} {
    set in [open $from]
    set out [open $to w]
    set section ""
    while {[gets $in line] >= 0} {
        if {[regexp {^\*(D_NET|CONN|CAP|RES|END)\M} $line -> section]} {
            if {$section eq "D_NET"} {
                lassign $line keyword net total
                set line "*D_NET $net [format %.6g [expr {$total * $scale}]]"
            }
        } elseif {$section eq "CAP" && [llength $line] >= 3} {
            set value [lindex $line end]
            set line "[join [lrange $line 0 end-1]] [format %.6g [expr {$value * $scale}]]"
        }
        puts $out $line
    }
    close $in
    close $out
}
set spef $out/$name.$corner.spef
scale_spef $work/nominal.spef $spef $scale
read_spef $spef
report_parasitic_annotation
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# timing model
write_timing_model -library_name ${name}_$corner -cell_name $name $out/$name.$corner.lib
