# Scan ports at the core period, read by layout after shama3df.sdc

# Layout leaves scan_en and scan_mode free, so the shift paths are timed at the
# core period and get hold repair. The sign-off modes fix both by case
# analysis, and time the scan ports in shift mode alone.
source /opt/signoff/sdc.tcl
set core_budget [at_mean_arrival clk_core]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_budget -max 2.0 $scan_inputs
set_input_delay {*}$core_budget -min 0.0 $scan_inputs
set_output_delay {*}$core_budget -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_budget -min 0.0 [get_ports {scan_out[*]}]

# Test mode
# scan_mode changes only while the tester switches modes with the clocks
# stopped, so its paths through the reset bypass and the output gates are not
# timed at the core period.
set_false_path -from [get_ports scan_mode]
