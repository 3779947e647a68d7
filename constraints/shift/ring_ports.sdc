set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in[*] scan_in[8]}]
set ring_outputs [get_ports {ring_out[*] scan_out[8]}]

set_input_delay {*}$ring_clock -max 5000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 5000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs
