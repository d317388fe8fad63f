# Clock tree figures: insertion delay and skew per clock and corner, and the SRAMs' early tap
set ::clock_tree_built 1
set design_input $::env(CLOCK_DB)
source flow/setup.tcl
if {[file extension $::env(CLOCK_PARASITICS)] eq ".spef"} {
    read_spef $::env(CLOCK_PARASITICS)
} else {
    estimate_parasitics -$::env(CLOCK_PARASITICS)
}
set report [open $::env(CLOCK_REPORT) w]

# Latency of a clock pin at one corner, midway between early and late
proc pin_latency {pin clock scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clock report: no rising arrival of $clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set scenes [lmap scene [sta::scenes] { $scene name }]
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "name == A_CLK"]
if {[llength $sram_pins] != 9} {
    error "clock report: found [llength $sram_pins] SRAM clock pins, expected 9"
}

# Register leaves
# Clock gates and SRAMs are no leaves. Every register of a clock counts,
# whether it sits behind a clock gate or not.
puts $report [format "%-9s %-5s %8s %8s %8s %8s %8s" clock corner leaves min_ns mean_ns max_ns skew_ns]
foreach clock {clk_core clk_apb} {
    set leaves [get_pins -quiet [all_registers -clock $clock -edge_triggered -clock_pins] -filter "is_register_clock"]
    set leaves [lmap pin $leaves { if {[get_property [get_property $pin instance] ref_name] eq $sram_master} continue; set pin }]
    if {![llength $leaves]} {
        error "clock report: $clock reaches no register"
    }
    foreach scene $scenes {
        set latencies [lmap pin $leaves { pin_latency $pin $clock $scene }]
        set low [tcl::mathfunc::min {*}$latencies]
        set high [tcl::mathfunc::max {*}$latencies]
        set average [mean $latencies]
        dict set leaf_mean $clock $scene $average
        puts $report [format "%-9s %-5s %8d %8.3f %8.3f %8.3f %8.3f" $clock $scene [llength $latencies] \
            $low $average $high [expr {$high - $low}]]
    }
}

# Early tap of the SRAMs
puts $report ""
puts $report [format "%-48s %-5s %8s %8s" sram_clock_pin corner latency offset]
foreach scene $scenes {
    set offsets {}
    foreach pin $sram_pins {
        set latency [pin_latency $pin clk_core $scene]
        set offset [expr {[dict get $leaf_mean clk_core $scene] - $latency}]
        lappend offsets $offset
        puts $report [format "%-48s %-5s %8.3f %8.3f" [get_full_name $pin] $scene $latency $offset]
    }
    puts $report [format "%-48s %-5s %8s %8.3f" "mean early-tap offset" $scene "" [mean $offsets]]
}

# Path-based skew as the timer reports it
puts $report ""
with_output_to_variable text { report_clock_skew -setup -digits 3 }
puts $report $text
with_output_to_variable text { report_clock_skew -hold -digits 3 }
puts $report $text
close $report
