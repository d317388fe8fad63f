# Estimated-congestion (RUDY) map of a placed layout from its DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# The reserved-track blockages cover the die in Metal5 and would hide the map.
foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
