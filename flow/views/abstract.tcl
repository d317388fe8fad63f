# LEF abstract of the routed block
source flow/settings.tcl
source flow/lefs.tcl
read_kit_lefs
read_def $::env(VIEWS_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set die_width [expr {[$die xMax] - $die_x}]
set die_height [expr {[$die yMax] - $die_y}]

proc um {value} {
    global dbu
    format %.3f [expr {$value / double($dbu)}]
}
proc rect {x1 y1 x2 y2} {
    global die_x die_y
    format "RECT %s %s %s %s ;" [um [expr {$x1 - $die_x}]] [um [expr {$y1 - $die_y}]] \
        [um [expr {$x2 - $die_x}]] [um [expr {$y2 - $die_y}]]
}

set lef [open $::env(VIEWS_LEF) w]
puts $lef "# LEF abstract of [$block getName], written by flow/views/abstract.tcl from [file tail $::env(VIEWS_DEF)]"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO [$block getName]"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN [$block getName] 0 0 ;"
puts $lef "  SIZE [um $die_width] BY [um $die_height] ;"

# Pins
# Signal pins keep their own shapes. The supply pins are the TopMetal1
# stripes, which the grid made the block's VDD and VSS pins. Antenna areas
# are the gate and diffusion areas that the port's net reaches inside the
# block.
set allowed_layers {Metal1 Metal2 Metal3 Metal4 TopMetal1}
set pin_boxes {}
set supply_stripes 0
set bterms {}
foreach bterm [$block getBTerms] {
    dict set bterms [$bterm getName] $bterm
}
foreach name [lsort [dict keys $bterms]] {
    set bterm [dict get $bterms $name]
    set use [$bterm getSigType]
    set rects {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $allowed_layers || ($layer eq "TopMetal1") != ($use in {POWER GROUND})} {
                error "abstract: pin $name ($use) has a shape on $layer"
            }
            dict lappend rects $layer [rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            dict lappend pin_boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$layer eq "TopMetal1"} { incr supply_stripes }
        }
    }
    if {![dict size $rects]} {
        error "abstract: pin $name has no shape"
    }
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION [$bterm getIoType] ;"
    puts $lef "    USE $use ;"
    set net [$bterm getNet]
    if {$use ni {POWER GROUND} && $net ne "NULL"} {
        set gate 0.0
        set diffusion 0.0
        foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm hasDefaultAntennaModel]} {
                foreach {area layer} [concat {*}[[$mterm getDefaultAntennaModel] getGateArea]] {
                    set gate [expr {$gate + $area}]
                }
            }
            foreach {area layer} [concat {*}[$mterm getDiffArea]] {
                set diffusion [expr {$diffusion + $area}]
            }
        }
        if {$gate > 0} { puts $lef [format "    ANTENNAGATEAREA %.4f ;" $gate] }
        if {$diffusion > 0} { puts $lef [format "    ANTENNADIFFAREA %.4f ;" $diffusion] }
    }
    puts $lef "    PORT"
    dict for {layer shapes} $rects {
        puts $lef "      LAYER $layer ;"
        foreach shape $shapes {
            puts $lef "        $shape"
        }
    }
    puts $lef "    END"
    puts $lef "  END $name"
}

# Obstructions on Metal1 to Metal4
# Each layer is blocked over the whole die but for a notch round each pin on
# it, the pin grown by the layer's minimum spacing, so the chip can reach the
# pin from the die edge.
proc covered_spans {x1 x2 cuts} {
    set spans {}
    set start $x1
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut a b
        if {$a > $start} { lappend spans [list $start $a] }
        set start [expr {max($start, $b)}]
    }
    if {$start < $x2} { lappend spans [list $start $x2] }
    return $spans
}
puts $lef "  OBS"
set die_x2 [$die xMax]
set die_y2 [$die yMax]
foreach layer {Metal1 Metal2 Metal3 Metal4} {
    set spacing [[$tech findLayer $layer] getSpacing]
    set notches {}
    if {[dict exists $pin_boxes $layer]} {
        foreach box [dict get $pin_boxes $layer] {
            lassign $box x1 y1 x2 y2
            lappend notches [list [expr {max($die_x, $x1 - $spacing)}] [expr {max($die_y, $y1 - $spacing)}] \
                [expr {min($die_x2, $x2 + $spacing)}] [expr {min($die_y2, $y2 + $spacing)}]]
        }
    }
    # Horizontal slabs between the notches' edges, joined where a slab
    # repeats the spans of the one below
    set edges [list $die_y $die_y2]
    foreach notch $notches {
        lappend edges [lindex $notch 1] [lindex $notch 3]
    }
    set edges [lsort -integer -unique $edges]
    set rects {}
    set previous {}
    set bottom $die_y
    for {set i 0} {$i + 1 < [llength $edges]} {incr i} {
        set y1 [lindex $edges $i]
        set y2 [lindex $edges $i+1]
        set cuts {}
        foreach notch $notches {
            lassign $notch nx1 ny1 nx2 ny2
            if {$ny1 <= $y1 && $ny2 >= $y2} { lappend cuts [list $nx1 $nx2] }
        }
        set spans [covered_spans $die_x $die_x2 $cuts]
        if {$spans ne $previous} {
            foreach span $previous {
                lappend rects [list [lindex $span 0] $bottom [lindex $span 1] $y1]
            }
            set previous $spans
            set bottom $y1
        }
    }
    foreach span $previous {
        lappend rects [list [lindex $span 0] $bottom [lindex $span 1] $die_y2]
    }
    puts $lef "    LAYER $layer ;"
    foreach box $rects {
        puts $lef "      [rect {*}$box]"
    }
    puts "abstract: $layer blocked in [llength $rects] rectangles, [llength $notches] pin notches"
}

# Metal5 obstruction
# Strips between the reserved tracks cover the block's Metal5 and leave the
# reserved wire plus the kit's minimum Metal5 spacing open on both sides of
# each centre line. A strip is a wide shape to a router, which would keep the
# wide-metal spacing from it and find no room for the wire. The strips are
# therefore declared at the reserved wire's width, so a router keeps only the
# minimum spacing. That holds for the block's own metal under them, because
# its wide shapes keep the wide-metal spacing from a centred reserved wire,
# which the rule report and the LEF check hold.
set metal5 [$tech findLayer Metal5]
set pitch [expr {round($reserved_pitch * $dbu)}]
set offset [expr {round($reserved_offset * $dbu)}]
set rule_width [expr {round($reserved_width * $dbu)}]
if {$rule_width < [$metal5 getWidth]} {
    error "abstract: reserved wire of [um $rule_width] um below the Metal5 minimum width of [um [$metal5 getWidth]] um"
}
set envelope_half [expr {$rule_width / 2 + [$metal5 getSpacing]}]
set strips 0
puts $lef "    LAYER Metal5 DESIGNRULEWIDTH [um $rule_width] ;"
set first [expr {int(floor(double($die_y - $offset) / $pitch)) - 1}]
set last [expr {int(ceil(double($die_y2 - $offset) / $pitch))}]
for {set line $first} {$line <= $last} {incr line} {
    set y1 [expr {max($die_y, $offset + $line * $pitch + $envelope_half)}]
    set y2 [expr {min($die_y2, $offset + ($line + 1) * $pitch - $envelope_half)}]
    if {$y2 <= $y1} continue
    puts $lef "      [rect $die_x $y1 $die_x2 $y2]"
    incr strips
}
puts $lef "  END"
puts $lef "END [$block getName]"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
puts "abstract: [llength [$block getBTerms]] pins, $supply_stripes supply stripes, $strips Metal5 strips with an envelope of [um [expr {2 * $envelope_half}]] um, DESIGNRULEWIDTH [um $rule_width]"

# The layout tool reads the abstract back as a master
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL" || [llength [$master getMTerms]] != [llength [$block getBTerms]] ||
    [$master getWidth] != $die_width || [$master getHeight] != $die_height} {
    error "abstract: the written LEF does not read back as [$block getName] with [llength [$block getBTerms]] pins"
}
set declared 0
foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $metal5} {
        if {[$box getDesignRuleWidth] != $rule_width} {
            error "abstract: a Metal5 strip reads back with DESIGNRULEWIDTH [$box getDesignRuleWidth] dbu"
        }
        incr declared
    }
}
if {$declared != $strips} {
    error "abstract: $declared of $strips Metal5 strips read back"
}
puts "abstract: read back as a [$master getType] of [um [$master getWidth]] x [um [$master getHeight]] um with [llength [$master getMTerms]] pins and $declared Metal5 strips at DESIGNRULEWIDTH [um $rule_width]"
