# Timing of a routed layout in both of sign-off's modes, on sign-off's parasitics
set ::clock_tree_built 1
set timing_corners {slow typ fast}
set stage $::env(TIMING_STAGE)
set design_input $::env(BUILD_DIR)/$stage.odb
set ::env(SDC_FILES) {constraints/shama3df.sdc constraints/func.sdc}
source flow/setup.tcl
source flow/reports.tcl
foreach corner $timing_corners {
    read_spef -corner $corner $build/${stage}_$corner.spef
}

# Functional mode, then scan shift
# Reading the shift constraints into a mode of their own drops the functional
# ones, so the functional reports come first.
set summary [open $build/reports/${stage}_slack.txt w]
puts $summary [format "%-6s %-6s %-6s %10s %12s %8s" mode corner check worst_ns tns_ns failing]
foreach mode {func shift} {
    if {$mode eq "shift"} {
        read_sdc -mode shift constraints/shift.sdc
        set_propagated_clock [all_clocks]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${stage}_${mode}_electrical.txt
    foreach scene $timing_corners {
        report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {fanout cap slew} \
            > $build/reports/${stage}_${mode}_setup_$scene.txt
        report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {fanout cap slew} \
            > $build/reports/${stage}_${mode}_hold_$scene.txt
        foreach {check delay} {setup max hold min} {
            lassign [slack_figures $scene $delay] worst total failing
            set line [format "%-6s %-6s %-6s %10.3f %12.3f %8d" $mode $scene $check $worst $total $failing]
            puts $summary $line
            puts "$stage: $line"
        }
    }
}
close $summary
