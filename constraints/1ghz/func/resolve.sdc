set core_clock [at_mean_arrival clk]
set resolve_ports [get_ports {rslv_valid rslv_id[*] rslv_target[*] rslv_mispredict}]
set squash_ports [get_ports {squash_valid squash_id[*] squash_next}]

set_input_delay {*}$core_clock -max 549 $resolve_ports
set_input_delay {*}$core_clock -min 0 $resolve_ports
set_input_delay {*}$core_clock -max 549 $squash_ports
set_input_delay {*}$core_clock -min 0 $squash_ports

set_output_delay {*}$core_clock -max 451 [get_ports rslv_ready]
set_output_delay {*}$core_clock -min 0 [get_ports rslv_ready]
