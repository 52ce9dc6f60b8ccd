set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)
set name $::env(DESIGN_NAME)
set work $out/work/$corner
file mkdir $work
set_thread_count $::env(NUM_CORES)

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1

# one mode and corner a session, so that each mode's port budgets are resolved against
# this corner's clock arrivals alone; the hand-off's own parasitics come first
read_spef $out/$name.$corner.spef

# the chip's tree drives clk and tck, so the sign-off's driving cell stays on the data inputs
# alone; with it on the clock ports every arrival moves later and -reference_pin resolves to
# another register than the clock reference file names
set in [open constraints/$mode.sdc]
set text [read $in]
close $in
set drive {(set_driving_cell [^\n]*)\[all_inputs\]}
if {![regsub -all $drive $text {\1[all_inputs -no_clocks]} text]} {
    error "handoff: constraints/$mode.sdc sets no driving cell on \[all_inputs\]"
}
set delivered $work/$mode.sdc
set sdc [open $delivered w]
puts -nonewline $sdc $text
close $sdc
read_sdc $delivered
write_sdc $out/$name.$mode.$corner.sdc
