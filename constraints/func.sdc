# Functional mode on top of shama3df.sdc

# Test controls
# In functional operation the scan enable and test mode are tied low, which
# closes the scan multiplexers, the reset bypass and the scan_out gates.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Scan data
# Each scan_in reaches only the scan input of its chain's first flip-flop,
# which ignores it while scan_en is low. The liberty's checks on that pin
# have no condition, so the input is held to one core period like an
# asynchronous one.
set scan_inputs [get_ports {scan_in[*]}]
set_max_delay 7.86 -ignore_clock_latency -from $scan_inputs
# The flip-flop does not load this data in functional operation.
set_false_path -hold -from $scan_inputs
