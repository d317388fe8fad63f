# Port timing of the Liberty model against the routed block at one corner
set side $::env(MODEL_CHECK_SIDE)
set corner $::env(MODEL_CHECK_CORNER)
set table $::env(MODEL_CHECK_TABLE)
foreach lib $::env(MODEL_CHECK_LIBS) {
    read_liberty $lib
}

# Design
# The block side times the routed database with its extracted wires. The
# model side instantiates the model alone, with every port of the block's
# netlist wired to a top port of the same name.
if {$side eq "block"} {
    read_db $::env(MODEL_CHECK_DB)
    read_spef $::env(MODEL_CHECK_SPEF)
} elseif {$side eq "model"} {
    set source [open $::env(MODEL_CHECK_NETLIST)]
    set names ""
    set declarations {}
    set in_list 0
    while {[gets $source row] >= 0} {
        if {[regexp {^\s*module\s+(\w+)\s*\((.*)$} $row -> top row]} { set in_list 1 }
        if {$in_list} {
            append names $row
            if {[string first ")" $row] >= 0} { set in_list 0 }
        } elseif {[regexp {^\s*(input|output|inout)\s} $row]} {
            lappend declarations $row
        } elseif {[info exists top] && [string trim $row] ne ""} {
            break
        }
    }
    close $source
    if {![info exists top] || ![llength $declarations]} {
        error "model check: no module header in $::env(MODEL_CHECK_NETLIST)"
    }
    set names [split [string map {( "" ) "" ; ""} [regsub -all {\s+} $names {}]] ,]
    set connections [lmap name $names { format ".%s(%s)" $name $name }]
    set wrapper [file join [file dirname $table] ${top}_wrapper.v]
    set out [open $wrapper w]
    puts $out "module ${top}_wrapper ([join $names {, }]);"
    puts $out [join $declarations \n]
    puts $out "  $top u_block ([join $connections {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design ${top}_wrapper
    foreach port [get_ports *] {
        if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]] != 1} {
            error "model check: port [get_full_name $port] does not reach a pin of the model"
        }
    }
} else {
    error "model check: side $side is neither block nor model"
}

# Constraints
# Port delays count from the clock edge at the port, since no clock tree is
# declared built, so both sides see the same numbers.
foreach sdc $::env(MODEL_CHECK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Worst slack from or to each port, by edge and check
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
proc worst {arguments} {
    set slacks [lmap path [find_timing_paths {*}$arguments -group_path_count 1 -endpoint_path_count 1] {
        sta::time_sta_ui [$path slack]
    }]
    if {![llength $slacks]} { return none }
    format %.4f [tcl::mathfunc::min {*}$slacks]
}
proc listed {name} {
    foreach pattern $::env(MODEL_CHECK_PORTS) {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
set measured {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set way [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
    foreach edge {rise fall} {
        foreach {check delay} {setup max hold min} {
            dict set measured [list $name $edge $check] [worst [list -${edge}_$way $port -path_delay $delay]]
        }
    }
}

# Input setup under the model writer's slews
# The writer times each input's setup with every other input at the top of
# its slew tables, and a gate that two ports share passes the larger slew on.
# The block is timed the same way, so that only the model's own error is
# compared. Hold keeps the other inputs at 0, as the writer does. Only the
# listed ports are timed one by one, since a reset port's fanout takes
# minutes to time again.
if {$side eq "block"} {
    set others_slew $::env(MODEL_CHECK_INPUT_SLEW)
    set inputs [lmap port [all_inputs] {
        if {[get_full_name $port] in $clock_ports} continue
        set port
    }]
    set_input_transition $others_slew $inputs
    set merge_effect 0.0
    set merge_worst none
    foreach port $inputs {
        set name [get_full_name $port]
        if {![listed $name]} continue
        set_input_transition 0 $port
        foreach edge {rise fall} {
            set key [list $name $edge setup]
            set slack [worst [list -${edge}_from $port -path_delay max]]
            if {[string is double -strict $slack] && [string is double -strict [dict get $measured $key]]} {
                set effect [expr {[dict get $measured $key] - $slack}]
                if {$effect > $merge_effect} {
                    set merge_effect $effect
                    set merge_worst "$name $edge"
                }
            }
            dict set measured $key $slack
        }
        set_input_transition $others_slew $port
    }

    set out [open $table w]
    puts $out [format "# other inputs at %s ns take up to %.4f ns of input setup slack (%s)" $others_slew $merge_effect $merge_worst]
    dict for {key slack} $measured {
        puts $out "$key $slack"
    }
    close $out
    puts "model check: [dict size $measured] port slacks of the block at $corner"
    exit 0
}

# Comparison
# Ports of the listed interfaces must match within the tolerances, and have
# a path on both sides or on neither. The model may be pessimistic by more
# than it may be optimistic. The others (resets and scan data, bounded
# by set_max_delay, and ports under case analysis) are only counted.
set expected {}
set note ""
set source [open $table]
while {[gets $source row] >= 0} {
    if {[string index $row 0] eq "#"} {
        set note [string trimleft $row "# "]
        continue
    }
    dict set expected [lrange $row 0 2] [lindex $row 3]
}
close $source
set report [open $::env(MODEL_CHECK_REPORT) w]
set pessimism $::env(MODEL_CHECK_PESSIMISM)
set optimism $::env(MODEL_CHECK_OPTIMISM)
set compared 0
set failures 0
set lowest 0.0
set highest 0.0
set others {}
puts $report [format "%-18s %-4s %-5s %10s %10s %9s" port edge check block_ns model_ns diff_ns]
foreach key [lsort [dict keys [dict merge $expected $measured]]] {
    lassign $key port edge check
    set block [expr {[dict exists $expected $key] ? [dict get $expected $key] : "missing"}]
    set model [expr {[dict exists $measured $key] ? [dict get $measured $key] : "missing"}]
    if {![listed $port]} {
        dict set others $port 1
        continue
    }
    if {$block eq "none" && $model eq "none"} continue
    if {[string is double -strict $block] && [string is double -strict $model]} {
        set difference [expr {$model - $block}]
        set lowest [expr {min($lowest, $difference)}]
        set highest [expr {max($highest, $difference)}]
        incr compared
        set verdict [expr {$difference >= -$pessimism && $difference <= $optimism ? "" : "FAIL"}]
        set difference [format %9.4f $difference]
    } else {
        set difference -
        set verdict FAIL
    }
    if {$verdict ne ""} { incr failures }
    puts $report [format "%-18s %-4s %-5s %10s %10s %9s %s" $port $edge $check $block $model $difference $verdict]
}
set summary [format "model check at %s: %d slacks compared, model minus block %.4f to %.4f ns against %.4f to %.4f ns, %d failed (%d ports outside the listed interfaces not compared: %s)" \
    $corner $compared $lowest $highest -$pessimism $optimism $failures [dict size $others] [join [lsort [dict keys $others]] " "]]
puts $report "block: $note"
puts $report $summary
close $report
puts $summary
exit [expr {$failures || !$compared ? 1 : 0}]
