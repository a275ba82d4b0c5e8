# Loimaa-ICS scan shift mode

set core_period 20.0
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]

# Shift with the reset synchronizers bypassed and the clock gates open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/loimaa_common.sdc

# Streams keep their functional budgets
set_input_delay {*}$core_outside -max 2.55 [get_ports {rx_i[*] rx_q[*] rx_valid}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {rx_i[*] rx_q[*] rx_valid}]
set_input_delay {*}$core_outside -max 3.3 [get_ports {ref_i[*] ref_q[*] ref_valid}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {ref_i[*] ref_q[*] ref_valid}]
set_output_delay {*}$core_outside -max 3.3 [get_ports {out_i[*] out_q[*] out_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {out_i[*] out_q[*] out_valid}]

# Register port at half the shift period
set_input_delay {*}$port_outside -max 10.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$port_outside -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$port_outside -max 10.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$port_outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]
