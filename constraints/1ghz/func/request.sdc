set core_clock [at_mean_arrival clk]

set_input_delay {*}$core_clock -max 400 [get_ports {req_valid req_pc[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {req_valid req_pc[*]}]

set_output_delay {*}$core_clock -max 451 [get_ports req_ready]
set_output_delay {*}$core_clock -min 0 [get_ports req_ready]
