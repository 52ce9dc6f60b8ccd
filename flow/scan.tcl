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

# chains by location: the flops are cut into vertical stripes of equal count, and each
# chain runs north through the west half of its stripe and back south through the east
# half, so that it starts and ends near the south edge where the scan pins are
proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set chains $::env(SCAN_CHAINS)
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lassign [$inst getOrigin] x y
            lappend flops [list $x $y $inst]
        }
    }
    set flops [lsort -integer -index 0 $flops]
    set count [llength $flops]
    set band [ord::microns_to_dbu 40]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set stripe [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
        set half [expr {[llength $stripe] / 2}]
        set north {}
        set south {}
        foreach entry [lrange $stripe 0 [expr {$half - 1}]] {
            lassign $entry x y inst
            lappend north [list [expr {$y / $band}] $x $inst]
        }
        foreach entry [lrange $stripe $half end] {
            lassign $entry x y inst
            lappend south [list [expr {$y / $band}] $x $inst]
        }
        set order [concat \
            [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $north]] { lindex $entry 2 }] \
            [lmap entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $south]] { lindex $entry 2 }]]

        # a synchronizer stage never ends a chain
        set last [expr {[llength $order] - 1}]
        while {[regexp {stage[12]} [[lindex $order $last] getName]] && $last > 0} {
            incr last -1
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

        set previous [port_net scan_in\[$chain\]]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_in_$chain]
            [$block findBTerm scan_in\[$chain\]] connect $previous
        }
        foreach inst $order {
            set input [$inst findITerm SCD]
            $input disconnect
            $input connect $previous
            set output [$inst findITerm Q]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
            }
            set previous [$output getNet]
        }

        # scan_out leaves its tie cell for the last flop of the chain
        set port [$block findBTerm scan_out\[$chain\]]
        set tied [$port getNet]
        $port disconnect
        $port connect $previous
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    puts "scan: $count flops stitched into $chains chains"
}
