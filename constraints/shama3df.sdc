# Shama-3DF functional timing, also read by synthesis and layout
source /opt/signoff/sdc.tcl

# Clocks
set core_period 7.86
set apb_period 20.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_apb -period $apb_period [get_ports clk_apb]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Clock domain crossings
# The two clocks are asynchronous. Every crossing carries held data behind a
# synchronized request, so its path only has to settle within one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# Resets
# Both resets assert asynchronously and are released through a synchronizer in
# their own domain. Their raw paths reach the registers only through the scan
# bypass, and are held to one core period.
set resets [get_ports {rst_core_n rst_apb_n}]
set_max_delay $core_period -ignore_clock_latency -from $resets
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from $resets

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# West segment stream
set core_budget [at_mean_arrival clk_core]
set_input_delay {*}$core_budget -max 3.5 [get_ports {seg_valid seg_data[*]}]
set_input_delay {*}$core_budget -min 0.0 [get_ports {seg_valid seg_data[*]}]

# East track stream
set_output_delay {*}$core_budget -max 3.1 [get_ports {trk_valid trk_data[*]}]
set_output_delay {*}$core_budget -min 0.0 [get_ports {trk_valid trk_data[*]}]

# APB slave
set apb_budget [at_mean_arrival clk_apb]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_budget -max 9.0 $apb_inputs
set_input_delay {*}$apb_budget -min 0.0 $apb_inputs
set_output_delay {*}$apb_budget -max 9.0 $apb_outputs
set_output_delay {*}$apb_budget -min 0.0 $apb_outputs
