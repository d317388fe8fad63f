# Detailed routing of shama3df
set ::clock_tree_built 1
set design_input $::env(BUILD_DIR)/5_1_grt.odb
source flow/setup.tcl
set reports $build/reports
read_guides $build/5_1_grt.guide

detailed_route -output_drc $reports/5_2_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

run_hook route

# Checks
check_antennas -report_file $reports/5_2_route_antennas.txt
check_placement -verbose

write_db $build/5_2_route.odb
