set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {req_valid req_pc[*] rslv_valid rslv_id[*] rslv_target[*] rslv_mispredict
  squash_valid squash_id[*] squash_next scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {req_ready pred_valid pred_target[*] pred_hit pred_low_margin pred_id[*]
  rslv_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7]}]

set_input_delay {*}$core_clock -max 5000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 5000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
