# Spare cell clusters and the revision tie pairs, placed and fixed before global placement

# Rows and sites
set spare_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend spare_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set spare_rows [lsort -integer -index 0 $spare_rows]
set site [[lindex [$block getRows] 0] getSite]
set site_step [$site getWidth]
set row_step [$site getHeight]

# A pin-dense cell, one of the padded masters of the setup, is kept one site
# clear on each side.
proc dense {master} {
    expr {[$master getName] in $::padded}
}

# Places a list of instances side by side in the row segment that holds the
# whole run from x, with one free site beside every pin-dense cell.
proc place_run {insts x y} {
    global spare_rows site_step
    set width 0
    set previous ""
    foreach inst $insts {
        if {$previous ne "" && [dense [$previous getMaster]]} { incr width $site_step }
        if {$previous ne "" && [dense [$inst getMaster]]} { incr width $site_step }
        incr width [[$inst getMaster] getWidth]
        set previous $inst
    }
    set segment ""
    foreach row $spare_rows {
        lassign $row row_y row_x1 row_x2 orient
        if {$row_y != $y} continue
        set start [expr {$row_x1 + ($x - $row_x1) / $site_step * $site_step}]
        if {$start >= $row_x1 && $start + $width <= $row_x2} {
            set segment $row
            break
        }
    }
    if {$segment eq ""} {
        error "spares: no row at y [expr {$y / double($::dbu)}] um holds [expr {$width / double($::dbu)}] um from x [expr {$x / double($::dbu)}] um"
    }
    set previous ""
    foreach inst $insts {
        if {$previous ne "" && [dense [$previous getMaster]]} { incr start $site_step }
        if {$previous ne "" && [dense [$inst getMaster]]} { incr start $site_step }
        $inst setOrient $orient
        $inst setLocation $start $y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        incr start [[$inst getMaster] getWidth]
        set previous $inst
    }
    return $width
}

# The row whose bottom edge is nearest y
proc nearest_row {y} {
    global spare_rows
    set best ""
    foreach row $spare_rows {
        set row_y [lindex $row 0]
        if {$best eq "" || abs($row_y - $y) < abs($best - $y)} { set best $row_y }
    }
    return $best
}

# Cluster
# The spare cells of a cluster stand in rows of about the set width. Every
# row begins and ends with one of its tie cells, so a neighbour that the
# placer puts against the cluster never stands beside a pin-dense spare.
# Each tie drives at most the library's fanout limit of spare inputs.
set tie_master [[ord::get_db] findMaster $spare_tie_cell]
foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} { set tie_pin [$mterm getName] }
}
set spare_masters {}
dict for {name count} $spare_cluster {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    lappend spare_masters {*}[lrepeat $count $master]
}
set spare_counts {}
set spare_area 0.0

proc add_cluster {name x y} {
    global block dbu spare_masters spare_row_width tie_master tie_pin spare_tie_fanout row_step spare_counts spare_area
    set width_limit [expr {round($spare_row_width * $dbu)}]
    set runs {}
    set run {}
    set run_width 0
    foreach master $spare_masters {
        set width [expr {[$master getWidth] + 2 * $::site_step}]
        if {[llength $run] && $run_width + $width > $width_limit} {
            lappend runs $run
            set run {}
            set run_width 0
        }
        lappend run $master
        incr run_width $width
    }
    lappend runs $run

    set base [nearest_row [expr {round($y * $dbu) - [llength $runs] * $row_step / 2}]]
    set index 0
    set ties 0
    set row 0
    foreach run $runs {
        set cells {}
        set inputs {}
        foreach master $run {
            set inst [odb::dbInst_create $block $master ${name}_$index]
            incr index
            dict incr spare_counts [$master getName]
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { lappend inputs $iterm }
            }
        }
        set needed [expr {max(2, ([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout)}]
        set row_ties {}
        for {set tie 0} {$tie < $needed} {incr tie} {
            set inst [odb::dbInst_create $block $tie_master ${name}_tie_$ties]
            set net [odb::dbNet_create $block ${name}_low_$ties]
            [$inst findITerm $tie_pin] connect $net
            lappend row_ties $inst
            incr ties
            dict incr spare_counts [$tie_master getName]
        }
        foreach iterm $inputs position [lsearch -all $inputs *] {
            set tie [lindex $row_ties [expr {$position / $spare_tie_fanout}]]
            $iterm connect [[$tie findITerm $tie_pin] getNet]
        }
        foreach tie $row_ties {
            [[$tie findITerm $tie_pin] getNet] setDoNotTouch 1
        }
        set ordered [concat [lrange $row_ties 0 0] $cells [lrange $row_ties 1 end]]
        foreach inst $ordered {
            set spare_area [expr {$spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / ($dbu * $dbu)}]
        }
        set left [expr {round($x * $dbu) - $width_limit / 2}]
        place_run $ordered $left [expr {$base + $row * $row_step}]
        incr row
    }
    puts [format "spares: %s at %.1f %.1f um, %d cells and %d ties in %d rows" $name $x $y $index $ties [llength $runs]]
}

# Band grid
# The bands between the SRAM rows hold the lanes, the solver and the end
# units. Each band gets the set number of cluster rows across its height and
# of columns across the core, at the centres of equal cells of a grid.
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set sram_rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict set sram_rows [$box yMin] [$box yMax]
}
set bottoms [lsort -integer [dict keys $sram_rows]]
if {[llength $bottoms] != 3} {
    error "spares: found [llength $bottoms] SRAM rows, expected 3"
}
lassign $sram_halo halo_x halo_y
set bands [dict create \
    n [list [expr {[dict get $sram_rows [lindex $bottoms 1]] / double($dbu) + $halo_y}] [expr {[lindex $bottoms 2] / double($dbu) - $halo_y}]] \
    s [list [expr {[dict get $sram_rows [lindex $bottoms 0]] / double($dbu) + $halo_y}] [expr {[lindex $bottoms 1] / double($dbu) - $halo_y}]]]
set clusters 0
dict for {band edges} $bands {
    lassign $edges low high
    for {set row 0} {$row < $spare_band_rows} {incr row} {
        set y [expr {$low + ($row + 0.5) * ($high - $low) / $spare_band_rows}]
        for {set column 0} {$column < $spare_columns} {incr column} {
            set x [expr {$core_x1 + ($column + 0.5) * ($core_x2 - $core_x1) / $spare_columns}]
            add_cluster spare_$band${row}_$column $x $y
            incr clusters
        }
    }
}

# Port groups
# A cluster stands opposite the middle of each group of pins, the set inset
# from the core edge: the segment stream on the west, the track stream on
# the east, and on the north the APB slave and the core clock, reset and
# scan pins.
proc pin_centre {patterns} {
    global block dbu
    set xs {}
    set ys {}
    foreach bterm [$block getBTerms] {
        set found 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { set found 1 }
        }
        if {!$found} continue
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    if {![llength $xs]} { error "spares: no pin matches $patterns" }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
lassign [pin_centre seg_*] x y
add_cluster spare_west [expr {$core_x1 + $spare_port_inset + $spare_row_width / 2}] $y
lassign [pin_centre trk_*] x y
add_cluster spare_east [expr {$core_x2 - $spare_port_inset - $spare_row_width / 2}] $y
lassign [pin_centre {apb_* clk_apb rst_apb_n}] x y
add_cluster spare_apb $x [expr {$core_y2 - $spare_port_inset}]
lassign [pin_centre {clk_core rst_core_n scan_*}] x y
add_cluster spare_clock $x [expr {$core_y2 - $spare_port_inset}]
incr clusters 4
set counts [lmap {name count} $spare_counts { list $name $count }]
puts [format "spares: %d clusters, %d cells, %.1f um2: %s" $clusters \
    [tcl::mathop::+ {*}[dict values $spare_counts]] $spare_area [join [lmap entry $counts { join $entry " " }] ", "]]

# Revision tie pairs
# Each bit of the revision field has a tie cell of either value, and the ID
# read logic takes one of them. The two stand side by side, one pair a row,
# at the set depth below the core edge opposite the APB read data pins of
# bits 15:8, where the read data registers and the ID multiplexer end up. A
# metal change then moves one wire by one cell's width.
set x [lindex [pin_centre [list {apb_prdata\[[89]\]} {apb_prdata\[1[0-5]\]}]] 0]
set x [expr {round($x * $dbu)}]
set top [nearest_row [expr {round(($core_y2 - $revision_depth) * $dbu)}]]
set revision_ties {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match u_apb_regs.u_revision.* $name]} { dict set revision_ties $name $inst }
}
set pairs 0
for {set bit 0} {$bit < 8} {incr bit} {
    set pair {}
    foreach cell {u_high u_low} {
        set name "u_apb_regs.u_revision.g_bit\[$bit\].$cell"
        if {![dict exists $revision_ties $name]} { error "spares: no revision tie $name" }
        set inst [dict get $revision_ties $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
        lappend pair $inst
    }
    place_run $pair $x [expr {$top - $bit * $row_step}]
    incr pairs
}
puts [format "spares: %d revision tie pairs at x %.2f um from y %.2f um down" $pairs \
    [expr {$x / double($dbu)}] [expr {$top / double($dbu)}]]
