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

# Tree balance for shift
# In shift mode both clock ports carry the one shift clock, so the crossings
# between the domains are timed as synchronous paths, hold included. The APB
# tree is about 1 ns shallower than the core tree at the slow corner, and
# gets buffers at its root until its mean arrival is within a step of the
# core tree's. Without them sign-off found 103 crossings missing hold in
# shift by up to 0.85 ns.
set ::clock_tree_built 1
estimate_parasitics -placement
set apb_root [[$block findBTerm clk_apb] getNet]
set balance 0
while {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_apb slow] > $shift_balance_step} {
    if {[incr balance] > 40} {
        error "clock tree: 40 buffers at the APB root and the trees still apart"
    }
    insert_buffer -buffer_cell $shift_balance_cell -net [get_nets [$apb_root getName]] \
        -buffer_name shift_balance -net_name shift_balance
    estimate_parasitics -placement
}
set_dont_touch [get_cells shift_balance*]
puts [format "clock tree: %d buffers at the APB root, mean arrival %.3f ns against %.3f ns" $balance \
    [mean_clock_arrival clk_apb slow] [mean_clock_arrival clk_core slow]]

# Port budgets
# The port delays count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again.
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
