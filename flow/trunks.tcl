# Clock trunk nets, and trunk wires that have left the trunk layers

# A clock net is trunk when it feeds a further buffer, inverter or clock gate,
# so the nets into the last buffer stage are trunk and the nets from it to the
# registers are not.
proc clock_trunk_nets {block} {
    set trunks {}
    set queue [lmap port {clk_core clk_apb} { [$block findBTerm $port] getNet }]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $trunks $net]} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} continue
            dict set trunks $net 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    dict keys $trunks
}

# Trunk nets with a wire below the lowest trunk layer farther than the pin
# access distance from every pin of the net
proc strayed_trunk_nets {block nets lowest access} {
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($access * $dbu)}]
    set floor [[[ord::get_db_tech] findLayer $lowest] getRoutingLevel]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set strayed {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
        set iterator [odb::dbWirePathItr]
        $iterator begin $wire
        set low 0
        while {!$low && [$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} continue
                if {[[$shape getTechLayer] getRoutingLevel] >= $floor} continue
                set near 0
                foreach pin $pins {
                    lassign $pin x1 y1 x2 y2
                    if {[$shape xMin] >= $x1 && [$shape yMin] >= $y1 && [$shape xMax] <= $x2 && [$shape yMax] <= $y2} {
                        set near 1
                        break
                    }
                }
                if {!$near} {
                    set low 1
                    break
                }
            }
        }
        if {$low} { lappend strayed $net }
    }
    return $strayed
}
