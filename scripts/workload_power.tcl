# power and static drop of one workload, from its gate-level switching activity
set typical_libs [list $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                      $::env(KIT)/sg13g2_sram/lib/$::env(SRAM_CELL)_typ_1p20V_25C.lib]
foreach lib $typical_libs {
    read_liberty $lib
}
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(TARGET_DEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# parasitics: extracted on a routed layout, estimated from placement before that
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    puts "workload_power: parasitics extracted"
} else {
    source $::env(SETRC_FILE)
    estimate_parasitics -placement
    puts "workload_power: parasitics estimated from placement"
}

read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF_FILE)
report_activity_annotation
report_activity_annotation -report_unannotated > $::env(OUT_DIR)/unannotated.txt
report_power -digits 6


# static drop, fed at the chip's six taps of each rail
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -vsrc $::env(SOURCES_DIR)/$net_name.sources \
        -voltage_file $::env(OUT_DIR)/$net_name.voltage.csv
}
