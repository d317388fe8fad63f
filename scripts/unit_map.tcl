# Writes each placed cell's unit and place, for scripts/unit_map.py
read_db $::env(MAP_DB)
set block [ord::get_db_block]
set out [open $::env(MAP_CELLS) w]
set die [$block getDieArea]
puts $out "die [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
    set unit other
    regexp {^(g_lane\[\d+\]|g_sl\[\d+\]|u_[a-z0-9_]+)\.} [string map {\\ {}} [$inst getName]] -> unit
    if {[[$inst getMaster] isBlock]} { set unit sram }
    set box [$inst getBBox]
    puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
