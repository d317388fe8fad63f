# Placement guides for the first global placement

# Units
# Registers and kept cells carry their unit's path. The flattened logic
# between them takes the unit that most of its neighbours have, over nets of
# up to 64 pins, so broadcast nets decide nothing. The formatter's result
# stores of each lane count as that lane's, because they load its fit's last
# logic directly: with the formatter they drew that logic to the east end of
# the south band, away from a lane in the north band. The sequencer casts no
# vote: its copies of the constants feed the lanes' arithmetic through wide
# selects, and with a vote it took over 2,500 cells of lane logic, which were
# then placed in its zone across the middle SRAM row from their lane.
set voiceless {u_event_seq}
set unit_of {}
set instances {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set id [$inst getId]
    dict set instances $id $inst
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_trk_format\.g_phase\[\d+\]\.(g_lane\[\d+\])\.} $name -> unit]} {
        dict set unit_of $id $unit
    } elseif {[regexp {^(g_lane\[\d+\]|g_sl\[\d+\]|u_[a-z0-9_]+)\.} $name -> unit]} {
        dict set unit_of $id $unit
    }
}
# The cells that carry their unit's name, before any vote
set named $unit_of
set groups {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] > 64} continue
    set group {}
    foreach iterm $iterms {
        set id [[$iterm getInst] getId]
        if {[dict exists $instances $id]} { lappend group $id }
    }
    lappend groups $group
}
for {set round 0} {$round < 30} {incr round} {
    set votes {}
    foreach group $groups {
        set known {}
        foreach id $group {
            if {[dict exists $unit_of $id] && [dict get $unit_of $id] ni $voiceless} {
                lappend known [dict get $unit_of $id]
            }
        }
        if {![llength $known]} continue
        foreach id $group {
            if {[dict exists $unit_of $id]} continue
            foreach unit $known { dict incr votes $id,$unit }
        }
    }
    if {![dict size $votes]} break
    set best {}
    dict for {key count} $votes {
        lassign [split $key ,] id unit
        if {![dict exists $best $id] || $count > [lindex [dict get $best $id] 1]} {
            dict set best $id [list $unit $count]
        }
    }
    dict for {id choice} $best {
        dict set unit_of $id [lindex $choice 0]
    }
}
puts "guides: [dict size $unit_of] of [dict size $instances] cells given a unit in $round rounds"

# Lane logic by its loads
# Flattening merges equal registers of the three lanes, so one lane's copy
# of a context store feeds the selects of all three. The vote reads nets
# without direction, and gates that lie wholly in one lane's cone could take
# another lane from those shared inputs: on the layout with spare cells and
# the APB-side guide, seven gates of lane 2's arc-length selects (a22oi,
# nand4 and their and-or inputs at x 1400 to 1430 um) were voted lane 0 and
# held in the north band, and the worst setup path went across the middle
# SRAM row and back through its west gap (record *Spare cells in the
# base*). Working back from the registers, a gate voted into a lane whose
# loads all belong to one other lane takes that lane. Cells named for their
# unit, gates of other units and gates whose loads are shared keep theirs.
set relaned 0
for {set round 0} {$round < 30} {incr round} {
    set moved 0
    dict for {id inst} $instances {
        if {[dict exists $named $id] || ![dict exists $unit_of $id]} continue
        set own [dict get $unit_of $id]
        if {![string match g_lane* $own]} continue
        set units {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set load_id [[$load getInst] getId]
                if {![dict exists $unit_of $load_id]} continue
                set unit [dict get $unit_of $load_id]
                if {$unit ni $voiceless} { dict set units $unit 1 }
            }
        }
        if {[dict size $units] != 1} continue
        set unit [lindex [dict keys $units] 0]
        if {[string match g_lane* $unit] && $unit ne $own} {
            dict set unit_of $id $unit
            incr moved
        }
    }
    incr relaned $moved
    if {!$moved} break
}
puts "guides: $relaned lane cells moved to the lane of their loads in $round rounds"

# Band geometry from the SRAM rows
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {(\d+)} [$inst getName] -> superlayer
    set box [$inst getBBox]
    dict set rows [expr {$superlayer / 3}] [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    dict set sram_box $superlayer [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
lassign $sram_halo halo_x halo_y
set north_top [expr {[lindex [dict get $rows 0] 0] - $halo_y}]
set north_bottom [expr {[lindex [dict get $rows 1] 1] + $halo_y}]
set south_top [expr {[lindex [dict get $rows 1] 0] - $halo_y}]
set south_bottom [expr {[lindex [dict get $rows 2] 1] + $halo_y}]

# Regions
# The x-t ports take a strip along their SRAM's pin edge, and the lanes the
# rest of the bands, west to east. The solver and the sequencer share a zone
# below the middle row's centre, and the unpacker and formatter take the ends
# of the south band. Zones are sized for the guide density. The APB side has
# no region: it fills the north row's gap beside its pins.
proc add_region {name boxes members {type EXCLUSIVE}} {
    global block dbu
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
        lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
        odb::dbBox_create $region $x1 $y1 $x2 $y2
    }
    foreach inst $members {
        $region addInst $inst
    }
    puts [format "guides: %s holds %d cells" $name [llength $members]]
}
set members {}
set member_names {}
dict for {id unit} $unit_of {
    dict lappend members $unit [dict get $instances $id]
    dict lappend member_names $unit [[dict get $instances $id] getName]
}
proc cell_area {insts} {
    global dbu
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    return $area
}

# Strip depth
# The x-t port strips are as deep as the largest port needs at the guide
# density, and no shallower than the set minimum.
set port_depth $port_depth_min
dict for {superlayer box} $sram_box {
    lassign $box x1 x2
    set need [expr {[cell_area [dict get $members "g_sl\[$superlayer\]"]] / ($x2 - $x1) / $guide_density}]
    set port_depth [expr {max($port_depth, $need)}]
}
puts [format "guides: x-t port strips %.1f um deep" $port_depth]
dict for {superlayer box} $sram_box {
    lassign $box x1 x2 y1 y2
    if {$superlayer < 6} {
        set strip [list $x1 [expr {$y1 - $halo_y - $port_depth}] $x2 [expr {$y1 - $halo_y}]]
    } else {
        set strip [list $x1 [expr {$y2 + $halo_y}] $x2 [expr {$y2 + $halo_y + $port_depth}]]
    }
    add_region xt_port_$superlayer [list $strip] [dict get $members "g_sl\[$superlayer\]"]
}

# Lanes by band
# The north band holds one strip of x-t ports and the south band two, along
# with the solver and both end units, so the north band takes half the lanes
# rounded up (three of six, two of three).
set lanes [llength [lsearch -all -glob [dict keys $members] {g_lane*}]]
set north_lanes [expr {($lanes + 1) / 2}]
set south_lanes [expr {$lanes - $north_lanes}]
set south_low [expr {$south_bottom + $port_depth}]
set south_high [expr {$south_top - $port_depth}]

# End zones
# The unpacker and the formatter stand at the west and east ends of the south
# band, beside their pins, each as wide as the larger of the two needs.
set end_zone $end_zone_min
foreach unit {u_seg_unpack u_trk_format} {
    set need [expr {[cell_area [dict get $members $unit]] / ($south_high - $south_low) / $guide_density}]
    set end_zone [expr {max($end_zone, $need)}]
}
set south_left [expr {$core_llx + $end_zone}]
set south_right [expr {$core_urx - $end_zone}]
add_region seg_unpack [list [list $core_llx $south_low $south_left $south_high]] [dict get $members u_seg_unpack]
add_region trk_format [list [list $south_right $south_low $core_urx $south_high]] [dict get $members u_trk_format]
set centre [expr {($core_llx + $core_urx) / 2}]
set solver_members [concat [dict get $members u_t0_solver] [dict get $members u_event_seq]]
set zone_width $solver_zone_width
set zone_height [expr {[cell_area $solver_members] / $zone_width / $guide_density}]
set zone_left [expr {$centre - $zone_width / 2}]
set zone_right [expr {$centre + $zone_width / 2}]
set zone_bottom [expr {$south_high - $zone_height}]

# Free area of the south band west of x, without the solver's zone
proc south_area {x} {
    global south_left south_low south_high zone_left zone_right zone_height
    set area [expr {($x - $south_left) * ($south_high - $south_low)}]
    set overlap [expr {max(0.0, min($x, $zone_right) - $zone_left)}]
    expr {$area - $overlap * $zone_height}
}

# South lane edges
# The south lanes share the band by equal areas, so the lane beside the
# solver's zone is wider by what the zone takes.
set edges [list $south_left]
set share [expr {[south_area $south_right] / $south_lanes}]
for {set lane 1} {$lane < $south_lanes} {incr lane} {
    set low $south_left
    set high $south_right
    for {set step 0} {$step < 40} {incr step} {
        set middle [expr {($low + $high) / 2}]
        if {[south_area $middle] < $lane * $share} { set low $middle } else { set high $middle }
    }
    lappend edges $low
}
lappend edges $south_right

for {set lane 0} {$lane < $lanes} {incr lane} {
    if {$lane < $north_lanes} {
        set width [expr {($core_urx - $core_llx) / $north_lanes}]
        set x [expr {$core_llx + $lane * $width}]
        set boxes [list [list $x $north_bottom [expr {$x + $width}] [expr {$north_top - $port_depth}]]]
    } else {
        set x1 [lindex $edges [expr {$lane - $north_lanes}]]
        set x2 [lindex $edges [expr {$lane - $north_lanes + 1}]]
        if {$zone_left < $x2 && $zone_right > $x1} {
            set boxes [list [list $x1 $south_low $x2 $zone_bottom]]
            if {$zone_left > $x1} { lappend boxes [list $x1 $zone_bottom $zone_left $south_high] }
            if {$zone_right < $x2} { lappend boxes [list $zone_right $zone_bottom $x2 $south_high] }
        } else {
            set boxes [list [list $x1 $south_low $x2 $south_high]]
        }
    }
    add_region lane_$lane $boxes [dict get $members "g_lane\[$lane\]"]
}
add_region t0_solver [list [list $zone_left $zone_bottom $zone_right $south_high]] $solver_members
