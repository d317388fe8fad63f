# Placement of shama3df: global placement, scan stitching, port buffers, repair, legalization
set design_input $::env(BUILD_DIR)/2_floorplan.odb
source flow/setup.tcl

# Global placement
# The first placement holds every unit in its own exclusive region and
# leaves the netlist alone. A buffer that timed placement adds belongs to no
# region, so it would be pushed out of all of them, often to the far side of
# an SRAM row from its driver.
source flow/guides.tcl

# APB side
# apb_regs and core_link take the gap of the north SRAM row that holds the
# APB pins, from the core edge down as far as their area needs at the guide
# density. The revision tie pairs stand there, fixed, beside the ID read
# logic. Left free, that read logic drew both units into the middle row's
# west gap, and the gated registers of core_link came 0.5 ns after the other
# registers at the slow corner.
set apb_x {}
foreach bterm [$block getBTerms] {
    if {![string match apb_* [$bterm getName]]} continue
    set box [$bterm getBBox]
    lappend apb_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set apb_x [expr {[tcl::mathop::+ {*}$apb_x] / [llength $apb_x]}]
set north_row [lsort -real -index 0 [lmap superlayer {0 1 2} { dict get $sram_box $superlayer }]]
foreach left [lrange $north_row 0 end-1] right [lrange $north_row 1 end] {
    set gap_left [expr {[lindex $left 1] + $halo_x}]
    set gap_right [expr {[lindex $right 0] - $halo_x}]
    if {$apb_x > $gap_left && $apb_x < $gap_right} break
}
set apb_members {}
foreach unit {u_apb_regs u_core_link} {
    foreach inst [dict get $members $unit] {
        if {![$inst isFixed]} { lappend apb_members $inst }
    }
}
set core_ury [expr {[$core yMax] / double($dbu)}]
set apb_depth [expr {[cell_area $apb_members] / ($gap_right - $gap_left) / $guide_density}]
add_region apb_side [list [list $gap_left [expr {$core_ury - $apb_depth}] $gap_right $core_ury]] $apb_members
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# Band guides
# The unit regions then give way to one inclusive region for each band. Its
# lanes (and in the south band the solver and both end units) must stay in
# it, while every other cell may enter, so the second placement moves cells
# across the edges of lanes and zones but never a lane across an SRAM row,
# which north-south wiring passes only at the gaps. Lanes spread through the
# gaps when nothing held them after the first placement, and their own nets
# then missed the clock by up to 4.5 ns on their way round the SRAMs. The
# sequencer is free, because its copies of the constants feed every lane.
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
set bands [dict create \
    north_band [list $core_llx $north_bottom $core_urx [expr {$north_top - $port_depth}]] \
    south_band [list $core_llx $south_low $core_urx $south_high]]
dict for {unit names} $member_names {
    if {[regexp {^g_lane\[(\d+)\]$} $unit -> lane]} {
        set band [expr {$lane < $north_lanes ? "north_band" : "south_band"}]
    } elseif {$unit in {u_t0_solver u_seg_unpack u_trk_format}} {
        set band south_band
    } else {
        continue
    }
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { dict lappend band_members $band $inst }
    }
}
dict for {band edges} $bands {
    add_region $band [list $edges] [dict get $band_members $band] INCLUSIVE
}

# Scan chains
source flow/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density

# The regions go before repair, which moves cells by timing alone.
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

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
run_hook place

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
