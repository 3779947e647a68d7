set ring_clock [at_mean_arrival ring_clk]

set_input_delay {*}$ring_clock -max 5000 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in[*]}]

set_output_delay {*}$ring_clock -max 5000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out[*]}]
