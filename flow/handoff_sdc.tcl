set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)
set name $::env(DESIGN_NAME)
set_thread_count $::env(NUM_CORES)

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1

# one mode and corner a session, so that each mode's port budgets are resolved against
# this corner's clock arrivals alone; the hand-off's own parasitics come first
read_spef $out/$name.$corner.spef
read_sdc constraints/$mode.sdc
write_sdc $out/$name.$mode.$corner.sdc
