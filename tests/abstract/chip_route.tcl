# Chip-side routing over the block's abstract along its reserved Metal5 tracks
source flow/settings.tcl
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(ABSTRACT_LEF)

set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set macro $::env(ABSTRACT_MACRO)
set master [$db findMaster $macro]
if {$master eq "NULL"} {
    error "chip: no macro $macro in $::env(ABSTRACT_LEF)"
}
proc dbu {value} {
    global dbu
    expr {round($value * $dbu)}
}

# Chip outline
# The block stands between two margins of chip area on the west and east, and
# the die ends at the block's south and north edges, so a net from a west pin
# to an east pin can only cross the block's width.
set margin [dbu $::env(ABSTRACT_TEST_MARGIN)]
set block_width [$master getWidth]
set block_height [$master getHeight]
set die_width [expr {$block_width + 2 * $margin}]

# Nets along reserved lines, one on every line whose wire lies inside the
# die, each from a pin on the west die edge to one on the east edge
set metal5 [$tech findLayer Metal5]
set wire_half [expr {[$metal5 getWidth] / 2}]
set pitch [dbu $reserved_pitch]
set offset [dbu $reserved_offset]
set pin_length [dbu 1.0]
set pins {}
set nets {}
for {set line 0} {$offset + $line * $pitch + $wire_half <= $block_height} {incr line} {
    set y [expr {$offset + $line * $pitch}]
    if {$y - $wire_half < 0} continue
    set name reserved_$line
    lappend nets "- $name ( PIN ${name}_west ) ( PIN ${name}_east ) + USE SIGNAL ;"
    foreach {side direction x} [list west INPUT [expr {$pin_length / 2}] east OUTPUT [expr {$die_width - $pin_length / 2}]] {
        lappend pins "- ${name}_$side + NET $name + DIRECTION $direction + USE SIGNAL\
            + PORT + LAYER Metal5 ( [expr {-$pin_length / 2}] [expr {-$wire_half}] ) ( [expr {$pin_length / 2}] $wire_half )\
            + FIXED ( $x $y ) N ;"
    }
}
if {![llength $nets]} {
    error "chip: no reserved line inside the block"
}

# Chip DEF, read back by the router like any other design
set chip_def $::env(ABSTRACT_TEST_DIR)/chip_in.def
set out [open $chip_def w]
puts $out "VERSION 5.8 ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DESIGN chip ;"
puts $out "UNITS DISTANCE MICRONS $dbu ;"
puts $out "DIEAREA ( 0 0 ) ( $die_width $block_height ) ;"
puts $out "COMPONENTS 1 ;"
puts $out "- u_block $macro + FIXED ( $margin 0 ) N ;"
puts $out "END COMPONENTS"
puts $out "PINS [llength $pins] ;"
puts $out [join $pins "\n"]
puts $out "END PINS"
puts $out "NETS [llength $nets] ;"
puts $out [join $nets "\n"]
puts $out "END NETS"
puts $out "END DESIGN"
close $out
read_def $chip_def
puts "chip: block at ([expr {$margin / double($dbu)}] 0), die [expr {$die_width / double($dbu)}] x [expr {$block_height / double($dbu)}] um, [llength $nets] nets on reserved lines"

# Tracks from the technology LEF, whose Metal5 pitch and offset must put a
# track on every reserved centre line
make_tracks
set track_y {}
foreach y [[[ord::get_db_block] findTrackGrid $metal5] getGridY] {
    dict set track_y $y 1
}
foreach net $nets {
    set line [lindex [split [lindex $net 1] _] 1]
    if {![dict exists $track_y [expr {$offset + $line * $pitch}]]} {
        error "chip: reserved line $line is off the Metal5 tracks"
    }
}

# Routing on Metal4 and Metal5. The global router needs a vertical layer,
# and Metal4 is blocked over the whole block.
set_routing_layers -signal Metal4-Metal5
global_route -verbose
detailed_route -output_drc $::env(ABSTRACT_TEST_DIR)/route_drc.rpt -verbose 1
write_def $::env(ABSTRACT_TEST_DEF)
