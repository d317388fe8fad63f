# Register paths that set a clock's least period in a timing model
# Run with the same settings as flow/views/timing_model.tcl (VIEWS_LIBS,
# VIEWS_DB, VIEWS_PARASITICS, VIEWS_SDC), so the session matches the model
# writer's, and PERIOD_CLOCK and PERIOD_COUNT for the clock and list length.
set clock_name [expr {[info exists ::env(PERIOD_CLOCK)] ? $::env(PERIOD_CLOCK) : "clk_core"}]
set count [expr {[info exists ::env(PERIOD_COUNT)] ? $::env(PERIOD_COUNT) : 10}]
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_PARASITICS)

set ::clock_tree_built 1
foreach sdc $::env(VIEWS_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Least period as the timer gives it
set clock [get_clocks -quiet $clock_name]
if {![llength $clock]} {
    error "least period: no clock $clock_name"
}
set period [get_property $clock period]
report_clock_min_period -clocks $clock_name

# Worst register paths of the clock, ports left out as the model leaves them out
set rows {}
foreach path [find_timing_paths -path_group $clock_name -group_path_count 5000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start_clock [get_property $path startpoint_clock]
    if {$start_clock eq "" || [get_name $start_clock] ne $clock_name} continue
    if {[llength [get_ports -quiet $start]] || [llength [get_ports -quiet $end]]} continue
    lappend rows [list [get_property $path slack] $start $end]
}
if {![llength $rows]} {
    error "least period: no register path of $clock_name"
}
set rows [lsort -real -index 0 $rows]
foreach row [lrange $rows 0 [expr {$count - 1}]] {
    lassign $row slack start end
    puts [format "least period %.4f ns (slack %.4f) from %s to %s" [expr {$period - $slack}] $slack $start $end]
}

# The worst one in full, with wires and cells apart
lassign [lindex $rows 0] slack start end
report_checks -from [get_pins $start] -to [get_pins $end] -path_delay max -format full_clock_expanded \
    -fields {input_pin slew cap fanout} -digits 4
