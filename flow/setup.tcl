# Session set-up shared by the layout steps, sourced once design_input is set
source flow/settings.tcl
set top $::env(TOP)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set macros $::env(MACROS)

# Libraries by corner
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $::env(LAYOUT_LIB_DIR)/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $::env(LAYOUT_LIB_DIR)/${macro}_fast_1p32V_m55C.lib
}

# Design
if {[file extension $design_input] eq ".odb"} {
    read_db $design_input
    source $platform/setRC.tcl
    source flow/layers.tcl
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    read_verilog $design_input
    link_design $top
}
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Layout tool hooks
# The tool's own options and checks stand apart from the flow. Without the
# hook file every step runs the same plain commands.
proc tool_options {command} { return {} }
proc run_hook {step args} {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# Cells that repair may not use
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# Padding of pin-dense cells
# Every core cell with five or more signal pins keeps one free site on each
# side, by the product's manufacturability rules. The padding is not kept in
# the database, so each step that legalizes sets it again.
set padded {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} continue
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals >= $padded_pin_count} { lappend padded [$master getName] }
    }
}
set_placement_padding -masters $padded -left 1 -right 1
