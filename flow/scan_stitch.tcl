# Scan chains stitched by location after a first global placement

# Chain order
# Registers are taken in a serpentine over horizontal strips of the die and
# cut into eight chains of nearly equal length, so each chain stays local.
set chains 8
set strip [expr {round(100.0 * $dbu)}]
# The timer and the database escape brackets in names differently, so both
# sides are compared without escapes.
set apb_registers {}
foreach cell [all_registers -clock clk_apb -cells] {
    dict set apb_registers [string map {\\ {}} [get_full_name $cell]] 1
}
# Spare flip-flops stay out of the chains. Their inputs are tied, and a
# metal change that takes one into use does not stitch it.
set registers {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend registers [list $row $key $inst]
}
set registers [lsort -integer -index 1 $registers]
set registers [lsort -integer -decreasing -index 0 $registers]
set registers [lmap entry $registers { lindex $entry 2 }]

# Synchronizer pairs
# The first stage of a synchronizer may feed only its second stage, so the
# second stage always follows it in the chain and no chain ends between them.
# A first stage loads a constant or a reset port (reset synchronizers) or a
# register of the other clock, also through the buffers that placement has
# added, and its second stage has its own clock.
proc register_domain {inst} {
    upvar apb_registers apb_registers
    expr {[dict exists $apb_registers [string map {\\ {}} [$inst getName]]] ? "apb" : "core"}
}
set follower {}
foreach inst $registers {
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} continue
    set loads {}
    foreach iterm [$q getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || [llength [$q getBTerms]]} continue
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] ne "D" || ![string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} continue
    if {[register_domain [$load getInst]] ne [register_domain $inst]} continue
    set source [[$inst findITerm D] getNet]
    set foreign 0
    while {$source ne "NULL"} {
        foreach bterm [$source getBTerms] {
            if {[$bterm getName] in {rst_core_n rst_apb_n}} { set foreign 1 }
        }
        set driver ""
        foreach iterm [$source getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} { set foreign 1 }
        if {[string match sg13g2_sdf* $master] && [register_domain $driver] ne [register_domain $inst]} { set foreign 1 }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} break
        set source [[$driver findITerm A] getNet]
    }
    if {$foreign} { dict set follower $inst [$load getInst] }
}
set second_stages [dict values $follower]
set units {}
foreach inst $registers {
    if {$inst in $second_stages} continue
    if {[dict exists $follower $inst]} {
        lappend units [list $inst [dict get $follower $inst]]
    } else {
        lappend units [list $inst]
    }
}

# Stitching
# A chain holds one clock domain, or the APB registers first and then a
# lockup latch on the APB clock before the core registers.
set scan_mode [[$block findBTerm scan_mode] getNet]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set per_chain [expr {double([llength $registers]) / $chains}]
set chain_units [lrepeat $chains {}]
set count 0
foreach unit $units {
    set chain [expr {min($chains - 1, int($count / $per_chain))}]
    lset chain_units $chain [concat [lindex $chain_units $chain] [list $unit]]
    incr count [llength $unit]
}
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set apb_part {}
    set core_part {}
    foreach unit [lindex $chain_units $chain] {
        if {[register_domain [lindex $unit 0]] eq "apb"} {
            lappend apb_part {*}$unit
        } else {
            lappend core_part {*}$unit
        }
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst [concat $apb_part $core_part] {
        if {[llength $apb_part] && $inst eq [lindex $core_part 0]} {
            set last [lindex $apb_part end]
            set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
            set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_$chain]
            set high [odb::dbNet_create $block scan_lockup_high_$chain]
            set latched [odb::dbNet_create $block scan_lockup_q_$chain]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            [$latch findITerm Q] connect $latched
            $latch setLocation {*}[$last getLocation]
            $tie setLocation {*}[$last getLocation]
            set previous $latched
            incr lockups
        }
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_q_[$inst getId]]
            [$inst findITerm Q] connect $previous
        }
    }

    # Output gate
    # The RTL ties the scan output low. That tie, and a buffer behind it, give
    # way to an AND gate with scan_mode, so the output stays constant in
    # functional mode.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set inputs {}
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $driver
        foreach net $inputs {
            set readers 0
            foreach pin [$net getITerms] {
                if {[$pin isInputSignal]} { incr readers }
            }
            if {$readers || [llength [$net getBTerms]]} continue
            foreach pin [$net getITerms] {
                odb::dbInst_destroy [$pin getInst]
            }
            odb::dbNet_destroy $net
        }
    }
    set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode
    [$gate findITerm X] connect $port_net
    $gate setLocation {*}[[lindex [concat $apb_part $core_part] end] getLocation]
    puts "scan chain $chain: [llength $apb_part] APB and [llength $core_part] core registers"
}
puts "scan: $chains chains, $lockups lockup latches, [dict size $follower] synchronizer first stages followed by their second"
