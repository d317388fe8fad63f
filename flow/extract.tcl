# Parasitics of a routed layout, one SPEF per timing corner
# The layout tool's own extraction read about 70 ps worse on setup paths than
# sign-off's, which extracts in OpenROAD with the kit's rules and scales the
# capacitance by corner. The flow extracts the same way, so that repair and
# reports aim at the figures that sign-off will find.
source flow/settings.tcl
set platform $::env(PLATFORM_DIR)
set layout $::env(EXTRACT_DEF)
set prefix $::env(EXTRACT_PREFIX)

source flow/lefs.tcl
read_kit_lefs
read_def $layout

# Via resistance in ohms per cut, as the technology LEF gives it
set tech [ord::get_db_tech]
dict for {via ohms} $via_resistance {
    [$tech findLayer $via] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $prefix.spef

# Corner copies
# Only the capacitance unit differs, so each copy rewrites that one header line.
set source [open $prefix.spef r]
set header {}
while {[gets $source line] >= 0} {
    lappend header $line
    if {[string match {\*C_UNIT *} $line]} break
}
set body [read $source]
close $source
if {![string match {\*C_UNIT 1 PF} [lindex $header end]]} {
    error "extract: unexpected capacitance unit line '[lindex $header end]' in $prefix.spef"
}
dict for {corner scale} $extraction_corners {
    set copy [open ${prefix}_$corner.spef w]
    puts $copy [join [lreplace $header end end "*C_UNIT $scale PF"] \n]
    puts -nonewline $copy $body
    close $copy
}
file delete $prefix.spef
