# Synthesis of one level with gatesyn, driven by tools.mk
set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Libraries, slow corner; the first sets the units, so macros come last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
    read_liberty $::env(MACRO_LIB_DIR)/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Cells left to layout
# Scan flip-flops come in when layout swaps the registers, and the platform
# bars the second-drive reset flip-flop and the bus keeper.
set_dont_use $::env(SYNTH_DONT_USE)

# Design
set options {}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
read_rtl -top $::env(TOP) {*}$options {*}$::env(RTL_FILES)

# Registers as written
# The sign-off check against the RTL pairs registers by name, so none may be
# merged, dropped for being constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach sdc $::env(SDC_FILES) {
    read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc
}
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Results
report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_cell_usage > $out/synth_cells.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
