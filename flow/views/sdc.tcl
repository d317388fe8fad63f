# Standalone SDC of one mode, resolved on the routed block, and its read-back
set step $::env(VIEWS_SDC_STEP)
set corners $::env(VIEWS_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(VIEWS_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(VIEWS_DB)
foreach corner $corners {
    read_spef -corner $corner $::env(VIEWS_SPEF_$corner)
}

# Constraints
# The project's SDC asks the sign-off command's at_mean_arrival for the
# register nearest the mean clock arrival at every corner, and write_sdc
# keeps that register as the reference pin of each port delay. The read-back
# session sources nothing, so the written file must stand alone.
if {$step eq "write"} {
    set ::clock_tree_built 1
    foreach sdc $::env(VIEWS_SDC) {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    write_sdc -digits 6 $::env(VIEWS_SDC_OUT)

    # The driving cells are written with the library of the first corner,
    # which a session of another corner lacks, so the library name goes.
    set source [open $::env(VIEWS_SDC_OUT)]
    set text [read $source]
    close $source
    set out [open $::env(VIEWS_SDC_OUT) w]
    puts -nonewline $out [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
    close $out
} elseif {$step eq "check"} {
    set source [open $::env(VIEWS_SDC_OUT)]
    set text [read $source]
    close $source
    if {[regexp -line {^\s*source\s.*$|/opt/signoff} $text found]} {
        error "mode SDC: $::env(VIEWS_SDC_OUT) still depends on another file: $found"
    }
    read_sdc $::env(VIEWS_SDC_OUT)
} else {
    error "mode SDC: step $step is neither write nor check"
}

# Figures of the constraints as timed
# Clocks, the worst slack of every path group and the worst slack from or to
# every port, at each corner. Any constraint lost in writing shows up here.
set figures {}
foreach clock [all_clocks] {
    dict set figures [list clock [get_name $clock]] \
        [list [get_property $clock period] [get_property $clock is_propagated] [lmap pin [get_property $clock sources] { get_full_name $pin }]]
}
dict set figures clocks [llength [all_clocks]]
proc worst {arguments} {
    set slacks [lmap path [find_timing_paths {*}$arguments -group_path_count 1 -endpoint_path_count 1] {
        sta::time_sta_ui [$path slack]
    }]
    if {![llength $slacks]} { return none }
    format %.4f [tcl::mathfunc::min {*}$slacks]
}
foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach delay {max min} {
        foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            dict set figures [list group $corner $delay [$path path_group_name]] [format %.4f [sta::time_sta_ui [$path slack]]]
        }
        foreach port [concat [all_inputs] [all_outputs]] {
            set way [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
            dict set figures [list port $corner $delay [get_full_name $port]] [worst [list -scenes $corner $way $port -path_delay $delay]]
        }
    }
}
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock }
dict set figures check_setup [llength [split [string trim $unconstrained] \n]]

if {$step eq "write"} {
    set out [open $::env(VIEWS_SDC_FIGURES) w]
    dict for {key value} $figures {
        puts $out [list $key $value]
    }
    close $out
    puts "mode SDC: wrote $::env(VIEWS_SDC_OUT) with [dict get $figures clocks] clocks, [dict size $figures] figures"
    exit 0
}

# Read-back against the project's constraints
# The session may hold fewer corners than the one that wrote the file, so
# only the figures of its own corners are compared.
set expected {}
set source [open $::env(VIEWS_SDC_FIGURES)]
while {[gets $source row] >= 0} {
    lassign $row key value
    if {[lindex $key 0] in {group port} && [lindex $key 1] ni $corners} continue
    dict set expected $key $value
}
close $source
set differences {}
foreach key [lsort -unique [concat [dict keys $expected] [dict keys $figures]]] {
    set before [expr {[dict exists $expected $key] ? [dict get $expected $key] : "missing"}]
    set after [expr {[dict exists $figures $key] ? [dict get $figures $key] : "missing"}]
    if {$before ne $after} {
        lappend differences "$key: $before as written, $after read back"
    }
}

# Commands by kind, as written and as written again from the read-back
proc commands {path} {
    set source [open $path]
    set text [read $source]
    close $source
    set counts {}
    foreach command [regexp -all -inline -line {^[a-z_]+} $text] {
        dict incr counts $command
    }
    return $counts
}
write_sdc -digits 6 $::env(VIEWS_SDC_FIGURES).sdc
set written [commands $::env(VIEWS_SDC_OUT)]
set again [commands $::env(VIEWS_SDC_FIGURES).sdc]
if {$written ne $again} {
    lappend differences "commands: $written as written, $again written again"
}
set groups [llength [lsearch -all -index 0 [dict keys $figures] group]]
set ports [llength [lsearch -all -index 0 [dict keys $figures] port]]
puts "mode SDC: $::env(VIEWS_SDC_OUT) read back alone at $corners, [dict get $figures clocks] clocks, $groups path group slacks, $ports port slacks, commands $written, [llength $differences] differences"
foreach difference [lrange $differences 0 9] {
    puts "  $difference"
}
exit [expr {[llength $differences] ? 1 : 0}]
