# Holds a placed database and the layout settings to the floorplan and scan targets
read_db $::env(CHECK_DB)
source flow/settings.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set report [open $::env(CHECK_REPORT) w]
proc verdict {name ok detail} {
    global failures report
    set line [format "%-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    puts $line
    puts $report $line
    if {!$ok} { incr failures }
}
proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
verdict die_aspect [expr {$aspect >= 1.58 && $aspect <= 1.62}] [format "%.3f (1.58 to 1.62)" $aspect]
verdict die_area [expr {$die_width * $die_height <= 7.0e6}] [format "%.0f um2 (at most 7000000)" [expr {$die_width * $die_height}]]

# Utilization, padding not counted
# Spare cells take their place like any other and are also given apart.
set used 0.0
set spare_used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set used [expr {$used + $area}]
    if {[string match spare_* [$inst getName]]} { set spare_used [expr {$spare_used + $area}] }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * $used / $core_area}]
verdict utilization [expr {abs($utilization - 62.0) <= 2.0}] \
    [format "%.1f%% (62 +- 2), of it %.2f%% spare cells" $utilization [expr {100 * $spare_used / $core_area}]]
verdict setting_util [expr {$core_utilization == 0.62 && $die_aspect == 1.6}] "core_utilization $core_utilization, die_aspect $die_aspect"

# SRAM rows
# North and middle rows R0, south row MX, each flush with the west and east
# core edges, with inner gaps of at least 100 um and no cell in a halo.
set rows {}
set bad {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^g_sl\[(\d)\]\.} [string map {\\ {}} [$inst getName]] -> superlayer]} {
        lappend bad "[$inst getName] outside g_sl"
        continue
    }
    set box [$inst getBBox]
    set row [expr {$superlayer / 3}]
    set column [expr {$superlayer % 3}]
    set orient [expr {$row == 2 ? "MX" : "R0"}]
    if {[$inst getOrient] ne $orient} { lappend bad "superlayer $superlayer is [$inst getOrient], not $orient" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "superlayer $superlayer is not fixed" }
    if {$column == 0 && [$box xMin] != [$core xMin]} { lappend bad "superlayer $superlayer not flush west" }
    if {$column == 2 && [$box xMax] != [$core xMax]} { lappend bad "superlayer $superlayer not flush east" }
    if {$row == 0 && [$box yMax] != [$core yMax]} { lappend bad "superlayer $superlayer not against the north edge" }
    if {$row == 2 && [$box yMin] != [$core yMin]} { lappend bad "superlayer $superlayer not against the south edge" }
    dict set rows $row $column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach row {0 1 2} {
    if {![dict exists $rows $row] || [dict size [dict get $rows $row]] != 3} {
        lappend bad "row $row does not hold three SRAMs"
        continue
    }
    set boxes [dict get $rows $row]
    foreach left {0 1} {
        set gap [um [expr {[lindex [dict get $boxes [expr {$left + 1}]] 0] - [lindex [dict get $boxes $left] 2]}]]
        if {$gap < 100.0} { lappend bad [format "row %d gap %d is %.1f um" $row $left $gap] }
    }
    if {[lindex [dict get $boxes 0] 1] != [lindex [dict get $boxes 2] 1]} { lappend bad "row $row is not level" }
}
verdict sram_rows [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "9 SRAMs in three rows, R0 R0 MX, flush, gaps of 100 um or more"}]
lassign $sram_halo halo_x halo_y
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict for {row columns} $rows {
        dict for {column sram} $columns {
            lassign $sram x1 y1 x2 y2
            if {[$box xMax] > $x1 - $halo_x * $dbu && [$box xMin] < $x2 + $halo_x * $dbu &&
                [$box yMax] > $y1 - $halo_y * $dbu && [$box yMin] < $y2 + $halo_y * $dbu} {
                incr intruders
            }
        }
    }
}
verdict keepouts [expr {!$intruders}] "$intruders cells inside an SRAM halo of $halo_x x $halo_y um"

# Pin sides
# Segments enter on the west and tracks leave on the east, both between SRAM
# rows; everything else is on the north edge.
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    set side ""
    if {[$box xMin] <= [$die xMin]} { set side west }
    if {[$box xMax] >= [$die xMax]} { set side east }
    if {[$box yMax] >= [$die yMax]} { set side north }
    if {[$box yMin] <= [$die yMin]} { set side south }
    set wanted north
    if {[string match seg_* $name]} { set wanted west }
    if {[string match trk_* $name]} { set wanted east }
    if {$side ne $wanted} {
        lappend misplaced "$name on '$side'"
        continue
    }
    if {$wanted in {west east}} {
        dict for {row columns} $rows {
            lassign [dict get $columns 0] x1 y1 x2 y2
            if {[$box yMax] > $y1 && [$box yMin] < $y2} { lappend misplaced "$name in front of SRAM row $row" }
        }
    }
}
verdict pin_sides [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? "[llength $misplaced] pins: [join [lrange $misplaced 0 3] {; }]" : "signal pins on their edges"}]

# Routing layers and reserved Metal5 tracks
set tech [[ord::get_db] getTech]
set lowest $::env(MIN_ROUTING_LAYER)
set highest $::env(MAX_ROUTING_LAYER)
verdict routing_layers [expr {$lowest eq "Metal2" && $highest eq "Metal5"}] "$lowest to $highest (Metal2 to Metal5)"
set grid [$block findTrackGrid [$tech findLayer Metal5]]
set pitches [$grid getGridPatternY 0]
lassign $pitches origin count step
verdict metal5_tracks [expr {$step == round(0.42 * $dbu) && ($origin - round($reserved_offset * $dbu)) % $step == 0}] \
    [format "pitch %.2f um, first track %.2f um" [um $step] [um $origin]]
set lines {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "Metal5"} continue
    if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
    set centre [expr {([$box yMin] + [$box yMax]) / 2 - round($reserved_offset * $dbu)}]
    dict set lines [expr {round($centre / (1.68 * $dbu))}] 1
}
set missing 0
for {set y [expr {round($reserved_offset * $dbu)}]; set line 0} {$y <= [$die yMax]} {incr y [expr {round(1.68 * $dbu)}]; incr line} {
    if {![dict exists $lines $line]} { incr missing }
}
verdict reserved_tracks [expr {!$missing && [dict size $lines]}] "[dict size $lines] die-wide Metal5 blockages, $missing reserved lines without one"

# Scan chains
# Each chain runs from scan_in through the scan inputs of its flip-flops,
# buffers and inverter pairs allowed, to the AND gate that drives scan_out,
# and has a lockup latch wherever it passes to another clock.
proc next_stage {net} {
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue head]
        lassign $head net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} { return [list [expr {$inverted ? "inverted" : "register"}] [[$inst findITerm Q] getNet]] }
            if {$master eq "sg13g2_dllrq_1" && $pin eq "D"} { return [list latch [[$inst findITerm Q] getNet]] }
            if {[string match sg13g2_and2_* $master] && [string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
                return [list gate [[$inst findITerm X] getNet]]
            }
            if {[string match sg13g2_buf_* $master]} { lappend queue [list [[$inst findITerm X] getNet] $inverted] }
            if {[string match sg13g2_inv_* $master]} { lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]] }
        }
    }
    return {}
}
# The clock port behind a register, through buffers, inverters and clock gates
proc clock_root {net} {
    global roots
    if {[info exists roots($net)]} { return $roots($net) }
    set root ""
    foreach bterm [$net getBTerms] { set root [$bterm getName] }
    foreach iterm [$net getITerms] {
        if {$root ne "" || ![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        foreach pin {A CLK} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} { set root [clock_root [$input getNet]]; break }
        }
    }
    set roots($net) $root
    return $root
}
set lengths {}
set broken {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domain ""
    set latched 0
    while {1} {
        lassign [next_stage $net] kind net
        if {$kind eq "register"} {
            incr length
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set clock [clock_root [[[$iterm getInst] findITerm CLK] getNet]] }
            }
            if {$domain ne "" && $clock ne $domain && !$latched} {
                lappend broken "chain $chain passes from $domain to $clock without a lockup latch"
            }
            set domain $clock
            set latched 0
            continue
        }
        if {$kind eq "latch"} { set latched 1; continue }
        break
    }
    if {$kind ne "gate"} {
        lappend broken "chain $chain ends after $length registers ([expr {$kind eq {} ? {open} : $kind}])"
        continue
    }
    set reached 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} { set reached 1 }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            foreach bterm [[[[$iterm getInst] findITerm X] getNet] getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} { set reached 1 }
            }
        }
    }
    if {!$reached} { lappend broken "chain $chain does not reach scan_out\[$chain\]" }
    lappend lengths $length
}
# Spare flip-flops stay out of the chains and are counted apart.
set registers 0
set spares 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} { incr spares; continue }
    incr registers
}
set total [tcl::mathop::+ 0 {*}$lengths]
verdict scan_chains [expr {![llength $broken] && $total == $registers}] \
    [expr {[llength $broken] ? [join $broken "; "] : "8 chains hold $total of $registers scan flip-flops, $spares spare flip-flops outside"}]
if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    verdict chain_balance [expr {$spread <= max(2, 0.01 * [tcl::mathfunc::max {*}$lengths])}] "lengths $lengths"
}

puts $report "$failures failed"
close $report
if {$failures} { exit 1 }
