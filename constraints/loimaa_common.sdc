# Loimaa-ICS constraints shared by both modes; the mode file creates the clocks first

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_fanout 8 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {out_i[*] out_q[*] out_valid}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set port_outside [at_mean_arrival reg_clk]

# Scan chains, chain 7 on reg_clk. The scan ports get a budget in both modes,
# because in the functional mode the last flop of each chain still drives its pin.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 2.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 2.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$port_outside -max 2.0 [get_ports {scan_in[7]}]
set_input_delay {*}$port_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$port_outside -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$port_outside -min 0.0 [get_ports {scan_out[7]}]

# The register port holds address, data and direction while its request flag
# passes a synchronizer, and the core holds read data while its acknowledge
# flag passes back. Each word only has to settle within one core period of its
# flag, so we bound the crossings by that period and leave hold to the
# synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Both resets assert asynchronously and release through a synchronizer in
# each domain, so they only need to reach every register within one core
# period; hold does not apply to an asynchronous assertion.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
