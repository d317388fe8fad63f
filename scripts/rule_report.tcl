# Manufacturability rule report on a layout database (DEF)
source flow/settings.tcl
source flow/lefs.tcl
read_kit_lefs
read_def $::env(RULE_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(RULE_REPORT) w]
set failures 0

proc line {text} {
    global report
    puts $text
    puts $report $text
}
proc verdict {name count detail} {
    global failures
    line [format "%-4s %-16s %8d  %s" [expr {$count == 0 ? "PASS" : "FAIL"}] $name $count $detail]
    if {$count != 0} { incr failures }
}
proc broken {name message} {
    global failures
    line [format "FAIL %-16s %8s  not computed: %s" $name - [lindex [split $message \n] 0]]
    incr failures
}
proc dbu {microns} {
    global dbu
    expr {round($microns * $dbu)}
}
proc um {value} {
    global dbu
    format %.3f [expr {$value / double($dbu)}]
}
proc level {layer} {
    global tech
    [$tech findLayer $layer] getRoutingLevel
}

# Metal shapes of a via at x y, by layer
proc via_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

# A master's box in the block, by the instance's orientation
proc place_box {inst box} {
    lassign $box x1 y1 x2 y2
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set placed [$inst getBBox]
    set x [$placed xMin]
    set y [$placed yMin]
    set corners {}
    foreach {u v} [list $x1 $y1 $x2 $y2] {
        switch [$inst getOrient] {
            R0 { lappend corners [expr {$x + $u}] [expr {$y + $v}] }
            MX { lappend corners [expr {$x + $u}] [expr {$y + $height - $v}] }
            MY { lappend corners [expr {$x + $width - $u}] [expr {$y + $v}] }
            R180 { lappend corners [expr {$x + $width - $u}] [expr {$y + $height - $v}] }
            R90 { lappend corners [expr {$x + $height - $v}] [expr {$y + $u}] }
            R270 { lappend corners [expr {$x + $v}] [expr {$y + $width - $u}] }
            MXR90 { lappend corners [expr {$x + $v}] [expr {$y + $u}] }
            MYR90 { lappend corners [expr {$x + $height - $v}] [expr {$y + $width - $u}] }
        }
    }
    lassign $corners ax ay bx by
    list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]
}

# Routed shapes of a net: {layer x1 y1 x2 y2 kind}, vias split into their metal layers
set wire_path [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]
proc net_shapes {net} {
    global wire_path wire_shape
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shapes {}
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $wire_path]} {
        while {[$iterator getNextShape $wire_shape]} {
            set shape [$wire_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set bbox [$via getBBox]
                set x [expr {[$shape xMin] - [$bbox xMin]}]
                set y [expr {[$shape yMin] - [$bbox yMin]}]
                foreach box [via_boxes $via $x $y] { lappend shapes [concat $box via] }
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
            }
        }
    }
    return $shapes
}

set signals 0
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr signals
    if {[$net getWire] ne "NULL"} { incr routed }
}
set state [expr {$routed ? "$routed of $signals signal nets routed" : "the database is unrouted"}]
line "Rule report on $::env(RULE_DEF) ($state)"

# Clock trunk layers
# A net of a clock tree belongs to the trunk when it feeds a further buffer,
# inverter or clock gate, so the nets into the last buffer stage are trunk
# and the nets from it to the registers are not. Pin access is every trunk
# shape below Metal4 that lies wholly within 1.5 um of a pin of its own net
# (the via stack and the stub at a cell pin or a block pin).
set access [dbu 1.5]
line "     pin access: shapes below Metal4 within [um $access] um of a pin of the same net"
if {[catch {
    set metal4 [level Metal4]
    set tree_cell {^sg13g2_(buf|inv|slgcp|lgcp)_}
    set trunk {}
    set visited {}
    set queue {}
    foreach port {clk_core clk_apb} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no clock port $port" }
        lappend queue [$bterm getNet]
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $visited $net]} continue
        dict set visited $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp $tree_cell [[$inst getMaster] getName]]} continue
            if {[[$iterm getMTerm] getName] ni {A CLK}} continue
            dict set trunk $net 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    set examined 0
    set low 0
    set examples {}
    foreach net [dict keys $trunk] {
        set pins {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend pins [list [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
                [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend pins [list [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
                        [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]]
                }
            }
        }
        foreach shape [net_shapes $net] {
            lassign $shape layer x1 y1 x2 y2
            incr examined
            if {[level $layer] >= $metal4} continue
            set near 0
            foreach pin $pins {
                lassign $pin px1 py1 px2 py2
                if {$x1 >= $px1 && $y1 >= $py1 && $x2 <= $px2 && $y2 <= $py2} { set near 1; break }
            }
            if {!$near} {
                incr low
                if {[llength $examples] < 5} { lappend examples "[$net getName] $layer ([um $x1] [um $y1]) ([um $x2] [um $y2])" }
            }
        }
    }
    set detail "clock-trunk shapes below Metal4 outside pin access ([dict size $trunk] trunk nets, $examined shapes)"
    if {!$routed} { append detail ", unrouted: no clock wiring to judge yet" }
    verdict clock_layers $low $detail
    foreach example $examples { line "     $example" }
} message]} {
    broken clock_layers $message
}

# Padding of pin-dense cells
# Every cell with five or more signal pins needs a free site or a fill cell
# on each side. A row end counts as free.
if {[catch {
    set dense_pins 5
    set dense {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![$master isCore]} continue
            set pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} { incr pins }
            }
            if {$pins >= $dense_pins} { dict set dense [$master getName] 1 }
        }
    }
    set site_width 0
    foreach row [$block getRows] {
        set site_width [[$row getSite] getWidth]
        break
    }
    if {!$site_width} { error "no rows" }
    set rows {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict exists $dense [$master getName]] [$inst getName]]
    }
    set padded 0
    set tight 0
    set examples {}
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        set count [llength $cells]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $cells $i] x1 x2 is_dense name
            if {!$is_dense} continue
            incr padded
            set left [expr {$i > 0 && [lindex $cells $i-1 1] > $x1 - $site_width}]
            set right [expr {$i + 1 < $count && [lindex $cells $i+1 0] < $x2 + $site_width}]
            if {$left || $right} {
                incr tight
                if {[llength $examples] < 5} {
                    set side [expr {$left && $right ? "both sides" : $left ? "left" : "right"}]
                    lappend examples "$name at ([um $x1] [um $y]) has a neighbour on the $side"
                }
            }
        }
    }
    verdict padding $tight "of $padded cells with $dense_pins or more signal pins lack a free site beside them"
    foreach example $examples { line "     $example" }
} message]} {
    broken padding $message
}

# Reserved Metal5 tracks
# Reserved centre lines lie at reserved_offset + k * reserved_pitch. No Metal5
# shape may enter the envelope of 0.20 um plus 0.21 um each side, and a shape
# wider than 0.39 um with more than 1 um of parallel run keeps 0.24 um from
# the 0.20 um wire. The flow's own minimum-width blockages on the centre
# lines mark the reservation and are left out.
if {[catch {
    set pitch [dbu $reserved_pitch]
    set offset [dbu $reserved_offset]
    set wire_half [dbu 0.10]
    set envelope_half [expr {$wire_half + [dbu 0.21]}]
    set wide_width [dbu 0.39]
    set wide_run [dbu 1.00]
    set wide_half [expr {$wire_half + [dbu 0.24]}]
    set metal5 [$tech findLayer Metal5]
    set shapes {}

    foreach net [$block getNets] {
        foreach shape [net_shapes $net] {
            lassign $shape layer x1 y1 x2 y2 kind
            if {$layer eq "Metal5"} { lappend shapes [list $x1 $y1 $x2 $y2 "[$net getName] $kind"] }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    lassign [$box getViaXY] x y
                    foreach piece [via_boxes $via $x $y] {
                        lassign $piece layer x1 y1 x2 y2
                        if {$layer eq "Metal5"} { lappend shapes [list $x1 $y1 $x2 $y2 "[$net getName] via [$via getName]"] }
                    }
                } elseif {[$box getTechLayer] eq $metal5} {
                    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "[$net getName] stripe"]
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $metal5} {
                    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "pin [$bterm getName]"]
                }
            }
        }
    }

    # Cell and macro geometry on Metal5, placed by each instance's transform
    set masters {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![dict exists $masters $name]} {
            set boxes {}
            foreach box [$master getObstructions] {
                if {[$box getTechLayer] eq $metal5} { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
            }
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        if {[$box getTechLayer] eq $metal5} { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
                    }
                }
            }
            dict set masters $name $boxes
        }
        set boxes [dict get $masters $name]
        if {![llength $boxes]} continue
        foreach box $boxes {
            lappend shapes [concat [place_box $inst $box] [list "$name [$inst getName]"]]
        }
    }

    set markers 0
    set die [$block getDieArea]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $metal5} continue
        set centre [expr {$offset + round(double(([$box yMin] + [$box yMax]) / 2 - $offset) / $pitch) * $pitch}]
        if {[$box yMin] >= $centre - $wire_half && [$box yMax] <= $centre + $wire_half &&
            [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
            incr markers
            continue
        }
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "obstruction"]
    }

    set in_envelope 0
    set too_close 0
    set examples {envelope {} {wide spacing} {}}
    foreach shape $shapes {
        lassign $shape x1 y1 x2 y2 what
        set wide [expr {min($x2 - $x1, $y2 - $y1) > $wide_width && $x2 - $x1 > $wide_run}]
        set first [expr {int(floor(double($y1 - $wide_half - $offset) / $pitch))}]
        set last [expr {int(ceil(double($y2 + $wide_half - $offset) / $pitch))}]
        for {set k $first} {$k <= $last} {incr k} {
            set centre [expr {$offset + $k * $pitch}]
            if {$y1 < $centre + $envelope_half && $y2 > $centre - $envelope_half} {
                incr in_envelope
                set fault "envelope"
            } elseif {$wide && $y1 < $centre + $wide_half && $y2 > $centre - $wide_half} {
                incr too_close
                set fault "wide spacing"
            } else {
                continue
            }
            if {[llength [dict get $examples $fault]] < 5} {
                dict lappend examples $fault "$what ([um $x1] [um $y1]) ([um $x2] [um $y2]), line at [um $centre]"
            }
            break
        }
    }
    verdict reserved_tracks $in_envelope "Metal5 shapes in a reserved envelope of 0.62 um (pitch [um $pitch], offset [um $offset], [llength $shapes] shapes, $markers reservation blockages left out)"
    foreach example [dict get $examples envelope] { line "     $example" }
    verdict reserved_wide $too_close "Metal5 shapes over 0.39 um wide and 1 um long closer than 0.24 um to a reserved wire"
    foreach example [dict get $examples {wide spacing}] { line "     $example" }
} message]} {
    broken reserved_tracks $message
}

# Spare cells
# Every cluster keeps the settings' mix, fixed in place, each input on a tie
# of its own cluster and each output open. On a metal change's layout the
# spares in use are read from the change's spare statements and the stage's
# list of spares taken for timing (RULE_SPARE_FILES). They still count in the
# mix and must stay fixed, but their pins are the change's.
if {[catch {
    set spares_in_use {}
    if {[info exists ::env(RULE_SPARE_FILES)]} {
        foreach path $::env(RULE_SPARE_FILES) {
            set source [open $path]
            foreach text [split [read $source] \n] {
                set words [regexp -all -inline {\S+} [regsub {#.*$} $text {}]]
                if {[lindex $words 0] ne "spare"} continue
                if {[llength $words] != 4} { error "$path: '$text' is not spare INSTANCE MASTER FUNCTION" }
                dict set spares_in_use [lindex $words 1] [lindex $words 2]
            }
            close $source
        }
    }
    set expected_clusters [expr {2 * $spare_band_rows * $spare_columns + 4}]
    set clusters {}
    set faults 0
    set examples {}
    set spare_cells 0
    set found_in_use {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^(spare_.+?)_(tie_)?(\d+)$} $name -> cluster tie]} continue
        set master [[$inst getMaster] getName]
        if {$tie eq ""} {
            dict incr clusters $cluster
            dict incr cluster_masters $cluster,$master
            incr spare_cells
        }
        set problems {}
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend problems "not fixed" }
        if {[dict exists $spares_in_use $name]} {
            dict set found_in_use $name 1
            if {[dict get $spares_in_use $name] ne $master} { lappend problems "in use as [dict get $spares_in_use $name]" }
            if {[llength $problems]} {
                incr faults
                if {[llength $examples] < 5} { lappend examples "$name $master: [join $problems {, }]" }
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$tie ne ""} {
                    if {$net eq "NULL"} { lappend problems "tie output open"; continue }
                    foreach load [$net getITerms] {
                        if {[$load getInst] eq $inst} continue
                        if {![regexp {^(spare_.+?)_(\d+)$} [[$load getInst] getName] -> owner] || $owner ne $cluster} {
                            lappend problems "tie drives [[$load getInst] getName]"
                        }
                    }
                    if {[llength [$net getITerms]] - 1 > $spare_tie_fanout} { lappend problems "tie fanout over $spare_tie_fanout" }
                    if {[llength [$net getBTerms]]} { lappend problems "tie drives a pin" }
                } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                    lappend problems "output [$mterm getName] drives [expr {[llength [$net getITerms]] - 1}] pins"
                }
                continue
            }
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $spare_tie_cell ||
                ![string match ${cluster}_tie_* [[$driver getInst] getName]]} {
                lappend problems "input [$mterm getName] not on a tie of its cluster"
            }
        }
        if {[llength $problems]} {
            incr faults
            if {[llength $examples] < 5} { lappend examples "$name $master: [join $problems {, }]" }
        }
    }
    dict for {cluster count} $clusters {
        dict for {master wanted} $spare_cluster {
            set found [expr {[info exists cluster_masters] && [dict exists $cluster_masters $cluster,$master] ? [dict get $cluster_masters $cluster,$master] : 0}]
            if {$found != $wanted} {
                incr faults
                if {[llength $examples] < 5} { lappend examples "$cluster holds $found $master, not $wanted" }
            }
        }
    }
    if {[dict size $clusters] != $expected_clusters} {
        incr faults
        lappend examples "[dict size $clusters] clusters, not $expected_clusters"
    }
    foreach name [dict keys $spares_in_use] {
        if {[dict exists $found_in_use $name]} continue
        incr faults
        if {[llength $examples] < 5} { lappend examples "$name is named in use but is no spare cell of the layout" }
    }
    verdict spare_cells $faults "faults in $spare_cells spare cells of [dict size $clusters] clusters (mix, fixed, inputs tied, outputs open; [dict size $spares_in_use] in use)"
    foreach example $examples { line "     $example" }
} message]} {
    broken spare_cells $message
}

# Revision tie pairs
# Both cells of every bit stay, fixed and side by side in one row, and the
# ID read logic takes exactly one of their nets.
if {[catch {
    set faults 0
    set examples {}
    set revision {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {^u_apb_regs\.u_revision\.g_bit\[(\d)\]\.u_(high|low)$} $name -> bit value]} {
            dict set revision $bit $value $inst
        }
    }
    for {set bit 0} {$bit < 8} {incr bit} {
        set problems {}
        set boxes {}
        set readers 0
        foreach value {high low} master {sg13g2_tiehi sg13g2_tielo} {
            if {![dict exists $revision $bit $value]} { lappend problems "no u_$value"; continue }
            set inst [dict get $revision $bit $value]
            if {[[$inst getMaster] getName] ne $master} { lappend problems "u_$value is [[$inst getMaster] getName]" }
            if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend problems "u_$value not fixed" }
            lappend boxes [$inst getBBox]
            set net ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
            }
            if {$net eq "" || $net eq "NULL"} { lappend problems "u_$value has no net"; continue }
            incr readers [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {[llength $boxes] == 2} {
            lassign $boxes high low
            if {[$high yMin] != [$low yMin] || ([$high xMax] != [$low xMin] && [$low xMax] != [$high xMin])} {
                lappend problems "cells not side by side"
            }
        }
        if {$readers != 1} { lappend problems "$readers readers of the pair" }
        if {[llength $problems]} {
            incr faults
            lappend examples "bit $bit: [join $problems {, }]"
        }
    }
    verdict revision_ties $faults "of 8 revision tie pairs broken (both cells, fixed, side by side, one reader)"
    foreach example $examples { line "     $example" }
} message]} {
    broken revision_ties $message
}

line "$failures failed"
close $report
exit [expr {$failures ? 1 : 0}]
