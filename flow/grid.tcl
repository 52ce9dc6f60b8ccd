# supplies; the array supply of the memories joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins TopMetal1

# rails
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Metal5 straps every ten rows for each rail, so that every memory supply pin
# (47 um is the shortest) is crossed by a strap of its own net; each strap lies over
# a rail of its own net and takes vias from it. At 1.2 um they stay under the 1.4 um
# from which a via needs two cuts, so the single cuts from the rails are legal
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -spacing 17.7 -pitch 37.8 -offset 3.18

# feed spines: under each of the chip's taps two 14 um TopMetal1 straps a rail,
# because a TopMetal1 shape wider than 30 um needs slits
set spine_width 14.0
set spine_space 3.0
set spine_step [expr {$spine_width + $spine_space}]
set spines {}
foreach share {1 3 5} {
    set tap [expr {$die_width * $share / 6.0}]
    set start [expr {$tap - (3 * $spine_step + 1.0) / 2}]
    lappend spines [list [expr {$start - 10.0}] [expr {$start + 4 * $spine_step + 11.0}]]
    # the pairs stand a little further apart than the straps of a pair: at exactly the
    # same space the grid generator dropped the first VSS strap of every spine
    foreach net {VDD VSS} offset [list $start [expr {$start + 2 * $spine_step + 1.0}]] {
        add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width $spine_width -spacing $spine_space \
            -pitch $spine_step -number_of_straps 2 -offset [expr {$offset - $core_left}]
    }
}

# TopMetal1 mesh between the spines, half a pitch off the gap between the lane columns,
# which has rows only in the channels: there the rails reach the mesh on either side
set mesh_width 4.0
set mesh_space 6.0
set mesh_pitch 60.0
set pair [expr {2 * $mesh_width + $mesh_space}]
set core_right [ord::dbu_to_microns [$core xMax]]
set clear_of_gap [expr {$gap_middle + $mesh_pitch / 2}]
set first [expr {$clear_of_gap - floor(($clear_of_gap - $core_left - $pair / 2) / $mesh_pitch) * $mesh_pitch}]
for {set centre $first} {$centre + $pair / 2 < $core_right} {set centre [expr {$centre + $mesh_pitch}]} {
    set low [expr {$centre - $pair / 2}]
    set clear 1
    foreach span $spines {
        lassign $span start end
        if {$low + $pair > $start && $low < $end} { set clear 0 }
    }
    if {!$clear} continue
    add_pdn_stripe -grid core -layer TopMetal1 -width $mesh_width -spacing $mesh_space \
        -pitch $mesh_pitch -number_of_straps 2 -offset [expr {$low - $core_left}]
}

# the vias from the rails up to the Metal5 straps are split into single cuts every
# 9.6 um, because one array along the whole rail walls off Metal2 to Metal4 across
# the core and leaves vertical routing almost no way through
add_pdn_connect -grid core -layers {Metal1 Metal5} -split_cuts {Metal2 9.6 Metal3 9.6 Metal4 9.6}
# the stacks from the rails up to TopMetal1 are split too, into single cuts every fourth
# Metal2 track: as whole arrays under the 14 um spines they closed the channels to
# vertical wires over 56 um at each feed point
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -split_cuts {Metal2 1.92 Metal3 1.92 Metal4 1.92}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# memories: their Metal4 supply pins meet the Metal5 straps
define_pdn_grid -name memories -macro -cells $::env(SRAM_CELL) -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid memories -layers {Metal4 Metal5}

pdngen

# every supply pin on its net, and the grid in one piece with the memory pins
set loose {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose]} {
    error "grid: [llength $loose] supply pins on no net, such as [lindex $loose 0]"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
