# Placement of shama3df: global placement, scan stitching, port buffers, repair, legalization
set design_input $::env(BUILD_DIR)/2_floorplan.odb
source flow/setup.tcl

# Global placement
# The first placement holds the lanes and x-t ports in their regions. The
# regions then go, so that the second placement may move cells across their
# edges: they guide the arrangement without fencing it.
source flow/guides.tcl
global_placement -timing_driven -density $place_density
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Scan chains
source flow/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Legalization
detailed_placement
improve_placement
check_placement -verbose

# Reports
set reports $build/reports
estimate_parasitics -placement
report_design_area
report_cell_usage > $reports/3_place_cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
report_checks -path_delay max -group_path_count 5 > $reports/3_place_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/3_place_hold.txt
report_wns
report_tns
report_worst_slack -min
check_routability -report_file $reports/3_place_congestion.rpt

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
