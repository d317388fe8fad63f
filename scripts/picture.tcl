# Layout picture of a DEF, for the records; openroad -gui with QT_QPA_PLATFORM=offscreen
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Regions" visible true
foreach hidden $::env(PICTURE_HIDE) {
    gui::set_display_controls $hidden visible false
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
