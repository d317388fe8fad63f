# Metal-only change of shama3df on a released database
set ::clock_tree_built 1
set timing_corners {slow typ fast}
set design_input $::env(METAL_BASE)
set change_file $::env(METAL_CHANGE_FILE)
set stage $::env(METAL_STAGE)
set ::env(SDC_FILES) {constraints/shama3df.sdc constraints/func.sdc}
source flow/setup.tcl
set reports $build/reports
file mkdir $reports $build/logs

proc change_error {line message} {
    error "metal change: $::change_file line $line: $message"
}

# Objects by the names of the netlist
# The database keeps the netlist's escaped brackets, so a name written
# plainly (g_bit[0].low) is looked up in both forms.
proc find_object {kind name} {
    set escaped [string map {[ \\[ ] \\]} $name]
    foreach candidate [list $name $escaped] {
        set object [$::block find$kind $candidate]
        if {$object ne "NULL"} { return $object }
    }
    return NULL
}

proc find_pin {line text} {
    set cut [string last / $text]
    if {$cut < 1} { change_error $line "'$text' is not INSTANCE/PIN" }
    set inst_name [string range $text 0 [expr {$cut - 1}]]
    set pin_name [string range $text [expr {$cut + 1}] end]
    set inst [find_object Inst $inst_name]
    if {$inst eq "NULL"} { change_error $line "unknown instance '$inst_name'" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { change_error $line "instance '$inst_name' ([[$inst getMaster] getName]) has no pin '$pin_name'" }
    if {[$iterm getSigType] in {POWER GROUND}} { change_error $line "'$text' is a supply pin" }
    return $iterm
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc signal_net {line name} {
    set net [find_object Net $name]
    if {$net eq "NULL"} {
        if {[dict exists $::new_nets $name]} { return [dict get $::new_nets $name] }
        change_error $line "unknown net '$name'"
    }
    if {[$net getSigType] in {POWER GROUND}} { change_error $line "net '$name' is a supply net" }
    if {[$net isSpecial]} { change_error $line "net '$name' is a special net" }
    return $net
}

proc output_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr count }
    }
    return $count
}

# A spare cell drives nothing, and every input of it is held by a tie cell.
proc is_spare {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return 0 }
        } else {
            if {$net eq "NULL"} { return 0 }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { return 0 }
        }
    }
    return 1
}

# Base layers before the change
# Every instance keeps its master, place, orientation and status, fill cells
# included. The stage checks this itself before it writes anything.
proc base_layers {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set box [$wire getBBox]
    return [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set base_cells [base_layers $block]
set base_wires {}
foreach net [$block getNets] {
    dict set base_wires [$net getName] [wire_signature $net]
}

# Written change
# Statements are checked in full before the database is touched. Only
# statements that metal and via layers can make are known. Any other verb
# fails, and those that would add, remove, resize or move a cell fail as
# base-layer edits.
set base_layer_verbs {add remove delete insert place move resize size swap replace fill buffer}
set new_nets {}
set used_spares {}
set edits {}
set source [open $change_file r]
set line_number 0
while {[gets $source text] >= 0} {
    incr line_number
    set text [string trim [regsub {#.*$} $text {}]]
    if {$text eq ""} continue
    set words [regexp -all -inline {\S+} $text]
    set verb [lindex $words 0]
    switch -- $verb {
        base {
            # The release's commit and checksums, which make compares
            if {[llength $words] != 3 || [lindex $words 1] ni {commit def_sha256 odb_sha256}} {
                change_error $line_number "base takes commit HASH, def_sha256 SUM or odb_sha256 SUM"
            }
        }
        spare {
            if {[llength $words] != 4} { change_error $line_number "spare takes INSTANCE MASTER FUNCTION" }
            lassign $words - inst_name master_name function
            set inst [find_object Inst $inst_name]
            if {$inst eq "NULL"} { change_error $line_number "unknown spare cell '$inst_name'" }
            set master [[$inst getMaster] getName]
            if {$master ne $master_name} {
                change_error $line_number "spare '$inst_name' is $master, not $master_name; another master is a base-layer change"
            }
            if {![is_spare $inst]} { change_error $line_number "'$inst_name' is not a free spare cell" }
            if {[dict exists $used_spares $inst]} { change_error $line_number "spare '$inst_name' is named twice" }
            dict set used_spares $inst $function
            puts "metal change: spare [$inst getName] ($master) takes $function"
        }
        net {
            if {[llength $words] != 2} { change_error $line_number "net takes NAME" }
            set name [lindex $words 1]
            if {[find_object Net $name] ne "NULL" || [dict exists $new_nets $name]} {
                change_error $line_number "net '$name' exists already"
            }
            dict set new_nets $name [odb::dbNet_create $block $name]
        }
        connect {
            if {[llength $words] != 3} { change_error $line_number "connect takes INSTANCE/PIN NET" }
            set iterm [find_pin $line_number [lindex $words 1]]
            set net [signal_net $line_number [lindex $words 2]]
            lappend edits [list $line_number $iterm $net]
        }
        move_loads {
            if {[llength $words] != 3} { change_error $line_number "move_loads takes FROM_NET TO_NET" }
            set from [signal_net $line_number [lindex $words 1]]
            set to [signal_net $line_number [lindex $words 2]]
            if {$from eq $to} { change_error $line_number "move_loads from a net to itself" }
            set loads [lmap iterm [$from getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
            if {![llength $loads]} { change_error $line_number "net '[lindex $words 1]' has no load to move" }
            foreach iterm $loads {
                lappend edits [list $line_number $iterm $to]
            }
        }
        default {
            if {$verb in $base_layer_verbs} {
                change_error $line_number "'$verb' is a base-layer edit, which a metal change can not make"
            }
            change_error $line_number "unknown statement '$verb'"
        }
    }
}
close $source
if {![llength $edits]} { error "metal change: $change_file connects no pin" }

# A pin is connected once, and no net may end up with two drivers.
set taken {}
foreach edit $edits {
    lassign $edit line iterm net
    if {[dict exists $taken $iterm]} { change_error $line "pin [pin_name $iterm] is connected twice" }
    dict set taken $iterm 1
    if {[$iterm isOutputSignal] && [output_count $net] > 0} {
        set old [$iterm getNet]
        if {$old eq "NULL" || $old ne $net} {
            change_error $line "net [$net getName] has a driver already, and [pin_name $iterm] is an output"
        }
    }
}

# Every net that gives up its driver must give up its loads too.
foreach edit $edits {
    lassign $edit line iterm net
    set old [$iterm getNet]
    if {$old eq "NULL" || ![$iterm isOutputSignal]} continue
    set staying [lmap load [$old getITerms] { if {[dict exists $taken $load] || [$load isOutputSignal]} continue; set load }]
    if {[llength $staying] && [output_count $old] == 1} {
        change_error $line "[pin_name $iterm] leaves [$old getName], whose [llength $staying] loads would be undriven"
    }
}

# Edits
# Spare cells, their tie nets and the revision nets are dont_touch, and the
# database refuses to connect a pin on them. The mark is lifted for the edit
# and set again after it.
set touched {}
proc move_pin {iterm net} {
    set old [$iterm getNet]
    set held {}
    foreach object [list [$iterm getInst] $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        dict set ::touched $old 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched $net 1
    foreach object $held { $object setDoNotTouch 1 }
    puts "metal change: [pin_name $iterm] from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$net getName]"
}

# The nets of a round lose their wires, and the incremental session routes
# them again, globally and then in detail. Wires of other nets are kept as
# far as the router allows. Touched clock trunks keep to the trunk layers.
# The router also moves wires of nets next to the touched ones, clock trunks
# among them, and a trunk that has left its layers is routed once more on
# them, as in the flow's ECO.
source flow/trunks.tcl
set lowest_trunk_layer [lindex [split $clock_trunk_layers -] 0]
proc route_round {nets {retry 1}} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set trunks [clock_trunk_nets $::block]
    set touched_trunks [lmap net $trunks { if {$net ni $nets} continue; $net getName }]
    if {[llength $touched_trunks]} { run_hook clock_trunks $touched_trunks }
    global_route -end_incremental
    detailed_route {*}[tool_options metal_detailed_route] -output_drc $::reports/${::stage}_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

    set strayed [strayed_trunk_nets $::block $trunks $::lowest_trunk_layer $::trunk_pin_access]
    puts "metal change: [llength $strayed] clock trunk nets off their layers: [lmap net $strayed { $net getName }]"
    if {[llength $strayed] && $retry} {
        global_route -start_incremental
        route_round $strayed 0
    } elseif {[llength $strayed]} {
        error "metal change: clock trunk nets still off their layers"
    }
}

global_route -start_incremental
foreach edit $edits {
    lassign $edit line iterm net
    move_pin $iterm $net
}
puts "metal change: [llength $edits] pins on [dict size $touched] nets"
route_round [dict keys $touched]

# Timing of the touched nets
# The routed layout is extracted as sign-off extracts it (flow/extract.tcl)
# and timed in the functional mode at every corner. Where a touched net
# fails setup, its loads that meet setup go behind the free spare buffer
# nearest its driver, which takes their wire and pins off the late ones; if
# every load fails, they all go behind the spare buffer nearest the middle
# of the net. A net gets one such buffer, and if it still fails the stage
# stops, since a second one would only lengthen the path. A load that fails
# hold gets the free spare delay cell nearest it in front of it. The round
# routes these and times again.
set repair_rounds 3
set setup_spares {sg13g2_buf_2 sg13g2_buf_1 sg13g2_buf_4}
set hold_spares {sg13g2_dlygate4sd3_1}
set spare_pattern spare_*

proc time_layout {round} {
    global build stage timing_corners
    set prefix $build/logs/${stage}_timing_$round
    write_def $prefix.def
    exec env EXTRACT_DEF=$prefix.def EXTRACT_PREFIX=$prefix {*}$::env(METAL_EXTRACTOR) \
        -no_init -no_splash -exit -threads $::env(THREADS) -log ${prefix}_extract.log flow/extract.tcl >& /dev/null
    foreach corner $timing_corners {
        read_spef -corner $corner ${prefix}_$corner.spef
        file delete ${prefix}_$corner.spef
    }
    file delete $prefix.def
}

proc sta_pin {iterm} {
    get_pins [get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]
}

proc loads_of {net} {
    lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
        set iterm
    }
}

# A register's clock pin reports the slack of the paths that it launches,
# which a buffer on the clock would only make later, so clock pins are left
# out.
proc failing_loads {nets} {
    set failing {}
    foreach net $nets {
        foreach iterm [loads_of $net] {
            set pin [sta_pin $iterm]
            if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} continue
            foreach {check property} {setup slack_max hold slack_min} {
                set slack [get_property $pin $property]
                if {$slack ne "INF" && $slack < 0.0} { lappend failing [list $check $iterm $slack] }
            }
        }
    }
    return $failing
}

proc centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# A spare further than one cluster's reach from the point would add more wire
# than it takes off, so none is taken then.
set spare_reach 300000
proc nearest_spare {masters x y} {
    set best NULL
    set best_distance $::spare_reach
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ni $masters || ![string match $::spare_pattern [$inst getName]]} continue
        if {[dict exists $::used_spares $inst] || ![is_spare $inst]} continue
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# Puts the spare of one of the masters nearest x y between net and the loads
proc insert_spare {masters x y net loads purpose} {
    set spare [nearest_spare $masters $x $y]
    if {$spare eq "NULL"} { error "metal change: no free spare cell of $masters within [expr {$::spare_reach / 1000}] um for $purpose" }
    dict set ::used_spares $spare $purpose
    dict set ::repair_spares $spare $purpose
    set input [lindex [lmap pin [$spare getITerms] { if {![$pin isInputSignal]} continue; set pin }] 0]
    set output [lindex [lmap pin [$spare getITerms] { if {![$pin isOutputSignal]} continue; set pin }] 0]
    set branch [odb::dbNet_create $::block metal_[$spare getName]]
    puts "metal change: spare [$spare getName] ([[$spare getMaster] getName]) for $purpose, [llength $loads] loads behind it"
    move_pin $input $net
    move_pin $output $branch
    foreach iterm $loads { move_pin $iterm $branch }
    return $branch
}

set isolated {}
set repair_spares {}
for {set round 1} {1} {incr round} {
    time_layout $round
    set failing [failing_loads [dict keys $touched]]
    puts "metal change: timing round $round, [llength $failing] load pins of the touched nets with negative slack"
    foreach entry $failing {
        lassign $entry check iterm slack
        puts [format "metal change:   %s %.3f ns at %s on %s" $check $slack [pin_name $iterm] [[$iterm getNet] getName]]
    }
    if {![llength $failing]} break
    if {$round > $repair_rounds} {
        error "metal change: timing still fails on the touched nets after $repair_rounds rounds of spare cells"
    }

    global_route -start_incremental
    set before [dict keys $touched]
    set touched {}
    set late {}
    foreach entry $failing {
        lassign $entry check iterm slack
        if {$check eq "setup"} { dict lappend late [$iterm getNet] $iterm }
    }
    dict for {net pins} $late {
        if {[dict exists $isolated $net]} {
            error "metal change: setup of [$net getName] still fails behind a spare buffer, so no spare cell near enough can mend it"
        }
        dict set isolated $net 1
        set others [lmap iterm [loads_of $net] { if {$iterm in $pins} continue; set iterm }]
        set driver [$net getFirstOutput]
        if {[llength $others] && $driver ne "NULL"} {
            lassign [centre [list $driver]] x y
            set branch [insert_spare $setup_spares $x $y $net $others "setup of [$net getName]"]
        } else {
            set ends [expr {$driver eq "NULL" ? $pins : [concat [list $driver] $pins]}]
            lassign [centre $ends] x y
            set branch [insert_spare $setup_spares $x $y $net $pins "setup of [$net getName]"]
        }
        # The buffer's own net counts as mended too, or a load failing behind
        # it would get a second buffer in series.
        dict set isolated $branch 1
    }
    foreach entry $failing {
        lassign $entry check iterm slack
        if {$check ne "hold" || [dict exists $late [$iterm getNet]]} continue
        lassign [centre [list $iterm]] x y
        insert_spare $hold_spares $x $y [$iterm getNet] [list $iterm] "hold of [pin_name $iterm]"
    }
    route_round [dict keys $touched]
    foreach net $before { dict set touched $net 1 }
}

# Checks
# Antenna diodes would be new cells, so an antenna violation stops the stage.
set changed_cells {}
set after_cells [base_layers $block]
dict for {name figures} $base_cells {
    if {![dict exists $after_cells $name]} {
        lappend changed_cells "$name removed"
    } elseif {[dict get $after_cells $name] ne $figures} {
        lappend changed_cells "$name [dict get $after_cells $name], was $figures"
    }
}
foreach name [dict keys $after_cells] {
    if {![dict exists $base_cells $name]} { lappend changed_cells "$name added" }
}
puts "metal change: [llength $changed_cells] cells added, removed, moved or resized"
if {[llength $changed_cells]} {
    error "metal change: the base layers changed: [lrange $changed_cells 0 9]"
}

set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    set before [expr {[dict exists $base_wires $name] ? [dict get $base_wires $name] : {}}]
    if {[wire_signature $net] ne $before} { lappend rerouted $name }
}
set untouched [lmap name $rerouted { if {[dict exists $touched [$block findNet $name]]} continue; set name }]
puts "metal change: [llength $rerouted] nets with other wires, [llength $untouched] of them not touched by the change"
set listing [open $reports/${stage}_rerouted.txt w]
puts $listing [join $rerouted \n]
close $listing

set violations [check_antennas -report_file $reports/${stage}_antennas.txt]
if {$violations} {
    error "metal change: $violations antenna violations after routing ($reports/${stage}_antennas.txt)"
}
check_placement -verbose
detailed_route -check_only -output_drc $reports/${stage}_drc.rpt

# Spares taken for timing, as spare statements for the rule report
set listing [open $reports/${stage}_spares.txt w]
dict for {spare purpose} $repair_spares {
    puts $listing "spare [$spare getName] [[$spare getMaster] getName] [lindex [split $purpose] 0]  # $purpose"
}
close $listing
puts "metal change: [dict size $repair_spares] spare cells taken for timing ($reports/${stage}_spares.txt)"

write_db $build/$stage.odb
write_def $build/$stage.def
write_verilog -remove_cells $fill_cells $build/$stage.v
