# Technology, cell and SRAM views of the kit, for every session that builds
# its design from LEF
proc read_kit_lefs {} {
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $::env(MACROS) {
        read_lef $platform/lef/$macro.lef
    }
}
