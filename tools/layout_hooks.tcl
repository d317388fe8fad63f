# laypnr's own options and checks, which the flow's scripts ask for by name

proc tool_options {command} {
    switch -- $command {
        clock_tree_synthesis {
            # laypnr's tree builder spends skew on data paths unless a bound
            # is given, and that moves the port registers off the mean clock
            # arrival that the port budgets count from.
            return [list -max_skew $::cts_max_skew]
        }
        metal_detailed_route {
            # laypnr's router may cure an antenna with a repeater, a new cell
            # that a metal-only change can not add. -bridge_antennas keeps
            # its cures to metal.
            return [list -bridge_antennas]
        }
    }
    return {}
}

proc run_hook {step args} {
    switch -- $step {
        clock_trunks {
            set_net_routing -layers $::clock_trunk_layers [get_nets [lindex $args 0]]
        }
        place {
            check_routability -report_file $::build/reports/3_place_congestion.rpt
        }
        route {
            # The clock trees are balanced on placement estimates, which
            # leave out the way round the SRAM rows. laypnr's tree repair
            # evens the routed trees out on extracted wires first. A round
            # is held against the worst slack too: judged by skew alone, it
            # kept a round that delayed every register of clk_core by about
            # 0.1 ns and took 67 ps of setup slack.
            repair_clock_tree \
                -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
                -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]

            # The last incremental global route after repair sends a few
            # repaired nets round the gaps, and they miss setup by up to
            # 0.1 ns once extracted. laypnr repairs on extracted wires and
            # routes the changes again.
            repair_routed_timing -setup_margin $::route_setup_margin -hold_margin $::route_hold_margin \
                -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
                -design_args [list -slew_margin $::repair_slew_margin -cap_margin $::repair_cap_margin]
            detailed_route -check_only -output_drc $::build/reports/5_2_route_drc.rpt
        }
    }
}
