# Liberty model of the routed block in functional mode, one corner a session
# With several corners loaded, the fast model gets the slow corner's
# clock-to-output times and hides hold misses at the chip, so every corner
# is written from a session that loads that corner alone.
set corner $::env(VIEWS_CORNER)
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_PARASITICS)

# Constraints
# The functional SDC comes from a run-time copy without set_driving_cell,
# since a driving cell on the clock port would be counted into every arc.
set ::clock_tree_built 1
foreach sdc $::env(VIEWS_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
write_timing_model -library_name [$block getName]_$corner -cell_name [$block getName] $::env(VIEWS_MODEL)
