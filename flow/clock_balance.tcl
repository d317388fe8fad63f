# Clock balance on the routed block: late register groups get stronger clock cells
#
# The tree builder balances the clock gates' subtrees on placement estimates.
# Once routed, a subtree whose weak inverters drive long wires can come out
# late: on the release 1.1 layout the 64 capture registers of one x-t port,
# spread over 750 um under one gate, were 0.20 ns behind the mean at the slow
# corner, because two sg13g2_inv_2 stages on 248 um and 90 um of Metal5 took
# 0.20 and 0.23 ns against 0.12 and 0.09 ns estimated (record *Clock
# gating*). Each ECO round reads the routed latencies at the slow corner and
# sizes up clock cells whose registers are all late, one drive step at a
# time, until the late registers are within the aimed spread from the
# earliest register. It only sizes cells: the tree keeps its shape, and the
# round places and routes the resized cells like any other.

# Latency of a register clock pin at the slow corner, midway between early
# and late
proc balance_latency {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 6 $pin }
    set head "(clk_core ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clock balance: no rising arrival of clk_core at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# The next drive strength of a clock buffer or inverter, or "" at the top
proc balance_upsize {master} {
    if {![regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} $master -> family drive]} { return "" }
    set steps {1 2 4 8 16}
    set at [lsearch $steps $drive]
    if {$at < 0 || $at == [llength $steps] - 1} { return "" }
    return ${family}_[lindex $steps [expr {$at + 1}]]
}

proc clock_balance {block spread rounds} {
    # Register leaves of clk_core and the clock cells above each, up to the
    # nearest clock gate or fixed cell
    set leaves {}
    foreach pin [get_pins -quiet [all_registers -clock clk_core -edge_triggered -clock_pins] -filter "is_register_clock"] {
        set inst [get_property $pin instance]
        if {[get_property $inst ref_name] eq $::sram_master} continue
        lappend leaves $pin
    }
    if {![llength $leaves]} {
        error "clock balance: clk_core reaches no register"
    }
    set above [dict create]
    set below [dict create]
    foreach pin $leaves {
        set name [get_full_name $pin]
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
            error "clock balance: no pin $name in the database"
        }
        set path {}
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set cell [$driver getInst]
            if {[$cell isDoNotTouch] || [$cell getPlacementStatus] eq "FIRM"} break
            if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$cell getMaster] getName]]} break
            lappend path $cell
            set net [[$cell findITerm A] getNet]
        }
        dict set above $name $path
        foreach cell $path { dict lappend below $cell $name }
    }

    set latency [dict create]
    foreach pin $leaves { dict set latency [get_full_name $pin] [balance_latency $pin] }
    set low [tcl::mathfunc::min {*}[dict values $latency]]
    set high [tcl::mathfunc::max {*}[dict values $latency]]
    set bound [expr {$low + $spread}]
    puts [format "clock balance: clk_core registers %.3f to %.3f ns at slow, %.3f ns apart, aim %.3f ns" \
        $low $high [expr {$high - $low}] $spread]

    set resized 0
    for {set round 1} {$round <= $rounds} {incr round} {
        # A late register's cells that may grow: all registers below the cell
        # are past the bound less the margin, so none of them comes early.
        # Timing stands still until the chosen cells are resized, so each
        # cell's stage delay is read once a round, however many late
        # registers lie below it.
        set chosen [dict create]
        set stage [dict create]
        dict for {name value} $latency {
            if {$value <= $bound} continue
            set best ""
            set best_delay -1
            foreach cell [dict get $above $name] {
                if {[dict exists $chosen $cell]} { set best ""; break }
                set bigger [balance_upsize [[$cell getMaster] getName]]
                if {$bigger eq ""} continue
                set least [tcl::mathfunc::min {*}[lmap sink [dict get $below $cell] { dict get $latency $sink }]]
                if {$least < $bound - $::clock_balance_margin} continue
                if {![dict exists $stage $cell]} {
                    set cell_name [$cell getName]
                    set input [balance_pin_arrival [get_pins $cell_name/A]]
                    set output [balance_pin_arrival [get_pins $cell_name/[balance_output $cell]]]
                    dict set stage $cell [expr {$output - $input}]
                }
                if {[dict get $stage $cell] > $best_delay} {
                    set best $cell
                    set best_delay [dict get $stage $cell]
                }
            }
            if {$best ne ""} { dict set chosen $best [balance_upsize [[$best getMaster] getName]] }
        }
        if {![dict size $chosen]} break
        set touched {}
        dict for {cell bigger} $chosen {
            replace_cell [get_cells [$cell getName]] [get_lib_cells $bigger]
            incr resized
            foreach sink [dict get $below $cell] { dict set touched $sink 1 }
        }
        foreach name [dict keys $touched] {
            dict set latency $name [balance_latency [get_pins $name]]
        }
        set late 0
        dict for {name value} $latency { if {$value > $bound} { incr late } }
        puts [format "clock balance: round %d sized up %d clock cells, %d registers still past %.3f ns" \
            $round [dict size $chosen] $late $bound]
    }
    set high [tcl::mathfunc::max {*}[dict values $latency]]
    puts [format "clock balance: %d clock cells sized up, latest register %.3f ns, %.3f ns after the earliest" \
        $resized $high [expr {$high - $low}]]
}

proc balance_output {cell} {
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getMTerm] getName] }
    }
    error "clock balance: [$cell getName] has no output"
}

# Late arrival of clk_core's rising edge at a pin of the tree, at slow. Behind
# an odd number of inverters the edge arrives falling, so the report gives a
# value for one of the two edges and dashes for the other; the value is taken
# whichever it is.
proc balance_pin_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 6 $pin }
    set values {}
    foreach line [regexp -all -inline {\(clk_core \^\)[^\n]*} $text] {
        foreach {all edge early late} [regexp -all -inline {(r|f) +(-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $line] {
            lappend values $late
        }
    }
    if {![llength $values]} {
        error "clock balance: no arrival of clk_core at [get_full_name $pin]"
    }
    tcl::mathfunc::max {*}$values
}
