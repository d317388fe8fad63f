# ECO round on the routed block of shama3df: repair on sign-off's parasitics and incremental routing
# Routing's own repair reads the layout tool's extraction at nominal
# capacitance. A round reads the corner parasitics that sign-off extracts,
# repairs setup, hold, slew and load in the functional mode and hold in scan
# shift, and routes the changed nets again. Rerouting moves some neighbours,
# so a second round starts from the first one's extraction.
set ::clock_tree_built 1
set timing_corners {slow typ fast}
set source_stage $::env(ECO_FROM)
set stage $::env(ECO_TO)
set design_input $::env(BUILD_DIR)/$source_stage.odb
set ::env(SDC_FILES) {constraints/shama3df.sdc constraints/func.sdc}
source flow/setup.tcl
set reports $build/reports
foreach corner $timing_corners {
    read_spef -corner $corner $build/${source_stage}_$corner.spef
}

# Changed nets are estimated on their global routes until they are routed.
remove_fillers
global_route -start_incremental

# Clock trunks off their layers
# The router's antenna cure can route a trunk net again on Metal2 and Metal3
# (DRT-9860). Such a net loses its wires here, and the round routes it again
# on the trunk layers.
source flow/trunks.tcl
set trunks [clock_trunk_nets $block]
set lowest_trunk_layer [lindex [split $clock_trunk_layers -] 0]
set strayed [strayed_trunk_nets $block $trunks $lowest_trunk_layer $trunk_pin_access]
foreach net $strayed {
    odb::dbWire_destroy [$net getWire]
}
puts "eco: [llength $strayed] clock trunk nets off their layers, routed again: [lmap net $strayed { $net getName }]"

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
detailed_route -output_drc $reports/${stage}_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $fill_cells
global_connect

# Checks
set strayed [strayed_trunk_nets $block $trunks $lowest_trunk_layer $trunk_pin_access]
puts "eco: [llength $strayed] clock trunk nets off their layers after routing: [lmap net $strayed { $net getName }]"
check_antennas -report_file $reports/${stage}_antennas.txt
check_placement -verbose
detailed_route -check_only -output_drc $reports/${stage}_drc.rpt

write_db $build/$stage.odb
write_def $build/$stage.def
write_verilog -remove_cells $fill_cells $build/$stage.v
