# ECO on the routed block of shama3df: repair on sign-off's parasitics and incremental routing
# Routing's own repair reads the layout tool's extraction at nominal
# capacitance. This step reads the corner parasitics that sign-off extracts,
# repairs setup, hold, slew and load in the functional mode and hold in scan
# shift, and routes the changed nets again.
set ::clock_tree_built 1
set timing_corners {slow typ fast}
set design_input $::env(BUILD_DIR)/6_final.odb
set ::env(SDC_FILES) {constraints/shama3df.sdc constraints/func.sdc}
source flow/setup.tcl
set reports $build/reports
foreach corner $timing_corners {
    read_spef -corner $corner $build/6_final_$corner.spef
}

# Changed nets are estimated on their global routes until they are routed.
remove_fillers
global_route -start_incremental

# Functional mode
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Scan shift
# Reading the shift constraints into a mode of their own drops the functional
# ones. Only hold is repaired here, since shift setup has over a core period
# in hand.
read_sdc -mode shift constraints/shift.sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $eco_hold_margin

# Placement and routes of the changed cells
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/7_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $fill_cells
global_connect

# Checks
check_antennas -report_file $reports/7_eco_antennas.txt
check_placement -verbose
detailed_route -check_only -output_drc $reports/7_eco_drc.rpt

write_db $build/7_eco.odb
write_def $build/7_eco.def
write_verilog -remove_cells $fill_cells $build/7_eco.v
