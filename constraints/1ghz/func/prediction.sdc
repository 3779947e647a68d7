set core_clock [at_mean_arrival clk]
set prediction_ports [get_ports {pred_valid pred_target[*] pred_hit pred_low_margin pred_id[*]}]

set_output_delay {*}$core_clock -max 451 $prediction_ports
set_output_delay {*}$core_clock -min 0 $prediction_ports
