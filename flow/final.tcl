# Final database of shama3df: extracted timing, DEF and netlist
set ::clock_tree_built 1
set design_input $::env(BUILD_DIR)/5_2_route.odb
source flow/setup.tcl

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
source flow/reports.tcl
step_reports 6_final
