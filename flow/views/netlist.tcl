# Netlist of the routed block with supply pins and every physical cell, for the chip's LVS
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
write_verilog -include_pwr_gnd $::env(VIEWS_NETLIST)

# Instances by master, in the database and in the written file
set expected {}
foreach inst [$block getInsts] {
    dict incr expected [[$inst getMaster] getName]
}
set source [open $::env(VIEWS_NETLIST)]
set text [read $source]
close $source
set written {}
foreach {match master} [regexp -all -inline -line {^\s*(\w+)\s+\\?\S+\s*\(} $text] {
    if {$master ni {module}} { dict incr written $master }
}
set missing {}
dict for {master count} $expected {
    set found [expr {[dict exists $written $master] ? [dict get $written $master] : 0}]
    if {$found != $count} { lappend missing "$master $found of $count" }
}
dict for {master count} $written {
    if {![dict exists $expected $master]} { lappend missing "$master $count not in the database" }
}

# Supply connections
set supplies 0
foreach {match net} [regexp -all -inline {\.\\?(?:VDD|VSS|VDDARRAY)!?\s*\((\w+)\)} $text] {
    if {$net ni {VDD VSS}} { lappend missing "supply pin on net $net" }
    incr supplies
}
set ports [regexp -all -line {^\s*inout\s+(VDD|VSS)\s*;} $text]
if {$ports != 2} { lappend missing "$ports supply ports" }

set physical 0
dict for {master count} $expected {
    if {[regexp {^sg13g2_(fill|decap|antenna)} $master]} { incr physical $count }
}
puts "netlist: [tcl::mathop::+ {*}[dict values $written]] instances of [dict size $written] masters ($physical fill, decap and antenna cells), $supplies supply connections, [llength $missing] differences from the database"
foreach problem [lrange $missing 0 9] {
    puts "  $problem"
}
exit [expr {[llength $missing] ? 1 : 0}]
