# Scan shift mode
source /opt/signoff/sdc.tcl

# Clocks
# The tester drives both clock ports from one 25 MHz shift clock, so the two
# domains are timed together in this mode.
set shift_period 40.0
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_apb -period $shift_period [get_ports clk_apb]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Shift holds scan_en and scan_mode high: every register loads its scan input,
# the clock gates are open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Resets
# With the synchronizers bypassed the resets reach the registers straight from
# their ports, and are held to one core period.
set resets [get_ports {rst_core_n rst_apb_n}]
set_max_delay 7.86 -ignore_clock_latency -from $resets
# An asynchronous input has no hold relation to the shift clock.
set_false_path -hold -from $resets

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Ports
set core_budget [at_mean_arrival clk_core]
set apb_budget [at_mean_arrival clk_apb]
set core_inputs [get_ports {seg_valid seg_data[*] scan_in[*]}]
set core_outputs [get_ports {trk_valid trk_data[*] scan_out[*]}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$core_budget -max 10.0 $core_inputs
set_input_delay {*}$core_budget -min 0.0 $core_inputs
set_output_delay {*}$core_budget -max 10.0 $core_outputs
set_output_delay {*}$core_budget -min 0.0 $core_outputs
set_input_delay {*}$apb_budget -max 10.0 $apb_inputs
set_input_delay {*}$apb_budget -min 0.0 $apb_inputs
set_output_delay {*}$apb_budget -max 10.0 $apb_outputs
set_output_delay {*}$apb_budget -min 0.0 $apb_outputs
