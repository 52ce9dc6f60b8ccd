# every driven memory input with the diodes beside the memories taken off, and the antenna
# check's verdict on the nets without them
read_db $::env(ANTENNA_DB)
set block [ord::get_db_block]
set out [open $::env(ANTENNA_TABLE) w]
puts $out "net\tpin\tdriver\tdiodes"

set removed 0
foreach inst [$block getInsts] {
    if {[string match $::env(ANTENNA_DIODES) [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "memory antennas: $removed diodes taken off"

set nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_CELL)} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [[[$other getInst] getMaster] getName] }
        }
        if {$driver eq "" || [string match *tie* $driver]} continue
        set diodes 0
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] eq $::env(ANTENNA_CELL)} { incr diodes }
        }
        puts $out [join [list [$net getName] [[$iterm getMTerm] getName] $driver $diodes] \t]
        dict set nets [$net getName] 1
    }
}
close $out
puts "memory antennas: [dict size $nets] nets into memory inputs"
check_antennas -verbose -report_file $::env(ANTENNA_REPORT)
