set_thread_count 4

foreach lib [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $::env(KIT)/sg13g2_sram/lib/$::env(SRAM_CELL)_typ_1p20V_25C.lib] {
    read_liberty $lib
}
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(TARGET_DEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# the hand-off reports are made from extracted parasitics only
if {![file exists $::env(SPEF_FILE)]} {
    error "workload_reports: no parasitics at $::env(SPEF_FILE)"
}
read_spef $::env(SPEF_FILE)
puts "workload_reports: parasitics $::env(SPEF_FILE)"

# activity of the run's own window
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF_FILE)
report_activity_annotation
report_power -digits 6 > $::env(OUT_DIR)/groups.txt

# drop with the analysis's own power, as the power target takes it
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
    puts "workload_reports: drop of $net_name with the analysis's memory power"
    analyze_power_grid -net $net_name -vsrc $::env(SOURCES_DIR)/$net_name.sources \
        -voltage_file $::env(OUT_DIR)/$net_name.analysis.csv
}

# The grid solver puts none of the analysis's memory power on the grid (every memory at
# 1 nW gives the same drop), so each memory gets its counted power by instance.
set counted [dict create]
set table [open $::env(MEMORY_TABLE)]
foreach line [split [read $table] "\n"] {
    if {$line ne "" && ![string match "#*" $line]} {
        dict set counted [lindex $line 0] [lindex $line 1]
    }
}
close $table
set priced 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_CELL)} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $counted $name]} {
        error "workload_reports: $name has no counted power in $::env(MEMORY_TABLE)"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $counted $name] * 1e-3}]
    incr priced
}
if {$priced != [dict size $counted]} {
    error "workload_reports: $priced memories in the layout, [dict size $counted] in $::env(MEMORY_TABLE)"
}
puts "workload_reports: $priced memories at their counted power"
foreach net_name {VDD VSS} {
    puts "workload_reports: drop of $net_name with the counted memory power"
    analyze_power_grid -net $net_name -vsrc $::env(SOURCES_DIR)/$net_name.sources \
        -voltage_file $::env(OUT_DIR)/$net_name.voltage.csv
}
