# Clock trees of shama3df and timing repair behind them
set design_input $::env(BUILD_DIR)/3_place.odb
source flow/setup.tcl

# Trees
# The layout's SRAM views give each A_CLK pin an internal latency equal to
# the planned early tap, so the builder places the SRAM clock pins that far
# ahead of the register leaves.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}[tool_options clock_tree_synthesis]
set_propagated_clock [all_clocks]

# Port budgets
# The port delays count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Repair at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose

# Reports
source flow/reports.tcl
estimate_parasitics -placement
report_cts -out_file $build/reports/4_cts_tree.txt
report_clock_latency -digits 3
step_reports 4_cts

write_db $build/4_cts.odb
