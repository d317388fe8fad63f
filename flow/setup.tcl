# Session set-up shared by the layout steps, sourced once design_input is set
source flow/settings.tcl
set top $::env(TOP)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set macros $::env(MACROS)

# Libraries by corner
# Layout steps repair at the slow and fast corners. Sign-off also times the
# typical one, and the steps after routing add it. The kit's only fast SRAM
# view is the one at -55 C.
if {![info exists timing_corners]} {
    set timing_corners {slow fast}
}
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
define_corners {*}$timing_corners
foreach corner $timing_corners {
    lassign [dict get $corner_views $corner] cell_view sram_view
    read_liberty -corner $corner $platform/lib/$cell_view.lib
    foreach macro $macros {
        read_liberty -corner $corner $::env(LAYOUT_LIB_DIR)/${macro}_$sram_view.lib
    }
}

# Design
if {[file extension $design_input] eq ".odb"} {
    read_db $design_input
    source $platform/setRC.tcl
    source flow/layers.tcl
} else {
    source flow/lefs.tcl
    read_kit_lefs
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
