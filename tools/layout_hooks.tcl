# laypnr's own options and checks, which the flow's scripts ask for by name

proc tool_options {command} {
    switch -- $command {
        clock_tree_synthesis {
            # laypnr's tree builder spends skew on data paths unless a bound
            # is given, and that moves the port registers off the mean clock
            # arrival that the port budgets count from.
            return [list -max_skew $::cts_max_skew]
        }
    }
    return {}
}

proc run_hook {step} {
    switch -- $step {
        place {
            check_routability -report_file $::build/reports/3_place_congestion.rpt
        }
    }
}
