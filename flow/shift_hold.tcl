# Hold of shift mode behind the clock tree; the Makefile sets SDC_FILES to the shift constraints
set ::clock_tree_built 1
set design_input $::env(BUILD_DIR)/4_cts.odb
source flow/setup.tcl

# In shift both clock ports carry one clock, so the crossings between the
# domains have a hold check that the functional constraints cut. The
# balanced trees still leave some of them short at the fast corner.
estimate_parasitics -placement
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement -verbose

source flow/reports.tcl
estimate_parasitics -placement
step_reports 4_cts_shift

write_db $build/4_cts.odb
