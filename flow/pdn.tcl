# Power grid: Metal1 rails, TopMetal1 stripes as the block's pins, Metal5 over the SRAMs

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_stripe_width -pitch $top_stripe_pitch \
    -offset $top_stripe_offset -spacing [expr {$top_stripe_pitch / 2 - $top_stripe_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# Metal5 stripes cross the SRAMs' Metal4 supply pins. Each stripe is centred
# between two reserved tracks, so the stripes of one SRAM start at an offset
# that depends on where its row stands.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
    set centre [expr {$reserved_offset + $reserved_pitch / 2}]
    set first [expr {$centre + ceil(($bottom + $sram_stripe_width / 2 - $centre) / $reserved_pitch) * $reserved_pitch}]
    regexp {(\d+)} [$inst getName] -> superlayer
    set grid sram_$superlayer
    set pattern ^[regsub -all {[][\\.^$*+?(){}|]} [$inst getName] {\\&}]$
    define_pdn_grid -name $grid -macro -instances [list $pattern] -halo {0 0 0 0}
    add_pdn_stripe -grid $grid -layer Metal5 -width $sram_stripe_width -pitch $sram_stripe_pitch \
        -offset [expr {$first - $bottom}] -spacing [expr {$reserved_pitch - $sram_stripe_width}]
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
pdngen

# Stepped via stacks
# The rails stand 3.78 um apart and the reserved tracks 1.68 um, so three
# rails in four would land their Metal5 via pads on or beside a reserved
# track. Those stacks step aside on Metal4 to the middle of the nearest free
# band, and rise to TopMetal1 from there.
set tech [[ord::get_db] getTech]
set metal4 [$tech findLayer Metal4]
set band_centre [expr {$reserved_offset + $reserved_pitch / 2}]
set stepped 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        set moves {}
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            if {"Metal5" ni $layers} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set target [expr {round(($band_centre + round(($y / double($dbu) - $band_centre) / $reserved_pitch) * $reserved_pitch) * $dbu)}]
            if {$target != $y} {
                lappend moves $box [expr {$target - $y}]
            }
        }
        foreach {box shift} $moves {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                lassign [$box getViaXY] x y
                odb::dbSBox_create $swire $via $x [expr {$y + $shift}] STRIPE
                if {[[$via getBottomLayer] getName] eq "Metal4"} {
                    foreach shape [$via getBoxes] {
                        if {[$shape getTechLayer] eq $metal4} {
                            set low [expr {min($y, $y + $shift) + [$shape yMin]}]
                            set high [expr {max($y, $y + $shift) + [$shape yMax]}]
                            odb::dbSBox_create $swire $metal4 [expr {$x + [$shape xMin]}] $low [expr {$x + [$shape xMax]}] $high STRIPE
                        }
                    }
                    incr stepped
                }
            } else {
                odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $shift}] \
                    [$box xMax] [expr {[$box yMax] + $shift}] [$box getWireShapeType]
            }
            odb::dbSBox_destroy $box
        }
    }
}
puts "power grid: $stepped via stacks stepped off the reserved tracks"
