# Picture of a layout from its DEF
source flow/lefs.tcl
read_kit_lefs
read_def $::env(PICTURE_DEF)

# The reserved-track blockages cover the die in Metal5, so this session drops
# them. Supply nets and filler cells are hidden, so the cells and the signal
# wiring show.
foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false}]

# The congestion map lays the router's estimated demand (RUDY) over the cells.
if {[info exists ::env(PICTURE_HEATMAP)] && $::env(PICTURE_HEATMAP)} {
    lappend options -display_option {{Heat Maps/Estimated Congestion (RUDY)} true}
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
