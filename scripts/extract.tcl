# parasitics of the routed layout at the typical corner, for power and drop
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(TARGET_DEF)
set wires 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { incr wires }
}
if {$wires == 0} {
    error "extract: $::env(TARGET_DEF) has no routed wires"
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
puts "extract: $wires routed nets written to $::env(SPEF_FILE)"
