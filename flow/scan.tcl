set scan_masters {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# flops of the scan clock that have a scan twin; the tck domain stays out of the chains
proc scan_candidates {} {
    global scan_masters
    set block [ord::get_db_block]
    set found {}
    foreach cell [all_registers -clock [get_clocks $::env(SCAN_CLOCK)] -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[dict exists $scan_masters [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc port_net {name} {
    [[ord::get_db_block] findBTerm $name] getNet
}

proc swap_scan_flops {} {
    global scan_masters
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net scan_en]
    set count 0
    foreach inst [scan_candidates] {
        set name [$inst getName]
        set scan_master [$db findMaster [dict get $scan_masters [[$inst getMaster] getName]]]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $pins {
            [$scan_inst findITerm $pin] connect $net
        }
        # until the chains are stitched each flop shifts its own output
        [$scan_inst findITerm SCD] connect [dict get $pins Q]
        [$scan_inst findITerm SCE] connect $enable
        incr count
    }
    puts "scan: $count flops swapped"

    # synthesis ties the test pin of the clock gates it infers; they must open in shift
    set opened 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
        set test [$inst findITerm SCE]
        if {[$test getNet] eq $enable} continue
        $test disconnect
        $test connect $enable
        incr opened
    }
    puts "scan: $opened inferred clock gates opened by scan_en"
}
