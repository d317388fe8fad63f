# Final database of shama3df: database, DEF and netlist of the routed block
set ::clock_tree_built 1
set design_input $::env(BUILD_DIR)/5_2_route.odb
source flow/setup.tcl

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v
