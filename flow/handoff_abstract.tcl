set out $::env(HANDOFF_DIR)
set name $::env(DESIGN_NAME)
set work $out/work
file mkdir $work
read_db $::env(HANDOFF_DB)

# the abstract blocks every layer in use over the die. TopMetal1 carries only the supply
# pins, so its blockage is cut back to leave the pins and a spacing round them free for
# the chip's vias from TopMetal2
set raw_lef $work/$name.raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set top [[ord::get_db_tech] findLayer TopMetal1]
set spacing [ord::dbu_to_microns [$top getSpacing]]
set pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne $top} { error "handoff: supply pin [$bterm getName] off TopMetal1" }
            lappend pins [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                ord::dbu_to_microns $edge
            }]
        }
    }
}
if {![llength $pins]} { error "handoff: no supply pins on TopMetal1" }
set pins [lsort -real -index 0 $pins]

set rects {}
set left 0.0
foreach pin $pins {
    lassign $pin x0 y0 x1 y1
    if {$x0 - $spacing > $left} { lappend rects [list $left 0.0 [expr {$x0 - $spacing}] $height] }
    if {$y0 - $spacing > 0} { lappend rects [list $x0 0.0 $x1 [expr {$y0 - $spacing}]] }
    if {$y1 + $spacing < $height} { lappend rects [list $x0 [expr {$y1 + $spacing}] $x1 $height] }
    set left [expr {max($left, $x1 + $spacing)}]
}
if {$left < $width} { lappend rects [list $left 0.0 $width $height] }
set obstruction "    LAYER TopMetal1 ;\n"
foreach rect $rects {
    append obstruction "     RECT  [join [lmap value $rect { format %.3f $value }]] ;\n"
}

set in [open $raw_lef]
set text [read $in]
close $in
set whole "    LAYER TopMetal1 ;\n     RECT  0 0 [format %g $width] [format %g $height] ;\n"
if {[string first $whole $text] < 0} { error "handoff: no whole-die TopMetal1 blockage in $raw_lef" }
set lef [open $out/$name.lef w]
puts -nonewline $lef [string map [list $whole $obstruction] $text]
close $lef
puts "handoff: TopMetal1 blockage in [llength $rects] pieces round [llength $pins] supply pin shapes"

# netlist without the fill cells, which hold no devices
write_verilog -remove_cells $::env(FILL_CELLS) $out/$name.v
