# Timing and electrical reports of a layout step, one set per corner

proc slack_figures {scene delay} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
        lappend worst [sta::time_sta_ui [$path slack]]
    }
    set worst [tcl::mathfunc::min {*}$worst]
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0.0] {
        set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
        incr failing
    }
    list $worst $total $failing
}

proc step_reports {step} {
    global build
    set reports $build/reports
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${step}_electrical.txt
    set summary [open $reports/${step}_timing.txt w]
    puts $summary [format "%-6s %-6s %10s %12s %8s" corner check worst_ns tns_ns failing]
    foreach scene $::timing_corners {
        report_checks -path_delay max -scenes $scene -group_path_count 5 > $reports/${step}_setup_$scene.txt
        report_checks -path_delay min -scenes $scene -group_path_count 5 > $reports/${step}_hold_$scene.txt
        foreach {check delay} {setup max hold min} {
            lassign [slack_figures $scene $delay] worst total failing
            set line [format "%-6s %-6s %10.3f %12.3f %8d" $scene $check $worst $total $failing]
            puts $summary $line
            puts "$step: $line"
        }
    }
    close $summary
}
