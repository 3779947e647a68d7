###############################################################################
# Created by write_sdc
###############################################################################
current_design itp
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 1176.0000 [get_ports {clk}]
set_clock_uncertainty -setup 35.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_propagated_clock [get_clocks {clk}]
create_clock -name ring_clk -period 10000.0000 [get_ports {ring_clk}]
set_clock_uncertainty -setup 35.0000 ring_clk
set_clock_uncertainty -hold 8.0000 ring_clk
set_propagated_clock [get_clocks {ring_clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[0]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[10]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[11]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[12]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[13]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[14]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[15]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[16]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[17]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[18]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[19]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[1]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[20]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[21]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[22]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[23]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[24]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[25]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[26]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[27]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[28]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[29]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[2]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[30]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[31]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[32]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[32]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[33]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[33]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[34]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[34]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[35]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[35]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[36]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[36]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[37]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[37]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[38]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[38]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[39]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[39]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[3]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[40]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[40]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[41]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[41]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[42]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[42]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[43]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[43]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[44]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[44]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[45]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[45]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[4]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[5]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[6]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[7]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[8]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[9]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_pc[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_valid}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_valid}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {ring_in[0]}]
set_input_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {ring_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {ring_in[1]}]
set_input_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {ring_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {ring_in[2]}]
set_input_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {ring_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {ring_in[3]}]
set_input_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {ring_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {ring_in[4]}]
set_input_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {ring_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {ring_in[5]}]
set_input_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {ring_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {ring_in[6]}]
set_input_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {ring_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {ring_in[7]}]
set_input_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {ring_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_id[0]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_id[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_id[1]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_id[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_id[2]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_id[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_id[3]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_id[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_mispredict}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_mispredict}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[0]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[10]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[11]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[12]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[13]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[14]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[15]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[16]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[17]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[18]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[19]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[1]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[20]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[21]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[22]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[23]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[24]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[25]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[26]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[27]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[28]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[29]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[2]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[30]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[31]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[32]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[32]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[33]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[33]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[34]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[34]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[35]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[35]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[36]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[36]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[37]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[37]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[38]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[38]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[39]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[39]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[3]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[40]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[40]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[41]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[41]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[42]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[42]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[43]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[43]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[44]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[44]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[45]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[45]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[4]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[5]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[6]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[7]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[8]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[9]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_target[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_valid}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_en}]
set_input_delay 588.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_in[0]}]
set_input_delay 588.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_in[1]}]
set_input_delay 588.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_in[2]}]
set_input_delay 588.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_in[3]}]
set_input_delay 588.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_in[4]}]
set_input_delay 588.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_in[5]}]
set_input_delay 588.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_in[6]}]
set_input_delay 588.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_in[7]}]
set_input_delay 588.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {scan_in[8]}]
set_input_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {scan_in[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {squash_id[0]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {squash_id[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {squash_id[1]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {squash_id[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {squash_id[2]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {squash_id[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {squash_id[3]}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {squash_id[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {squash_next}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {squash_next}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {squash_valid}]
set_input_delay 645.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {squash_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_hit}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_hit}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_id[0]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_id[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_id[1]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_id[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_id[2]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_id[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_id[3]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_id[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_low_margin}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_low_margin}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[0]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[10]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[11]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[12]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[13]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[14]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[15]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[16]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[17]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[18]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[19]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[1]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[20]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[21]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[22]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[23]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[24]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[25]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[26]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[27]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[28]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[29]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[2]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[30]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[31]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[32]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[32]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[33]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[33]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[34]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[34]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[35]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[35]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[36]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[36]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[37]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[37]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[38]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[38]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[39]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[39]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[3]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[40]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[40]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[41]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[41]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[42]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[42]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[43]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[43]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[44]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[44]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[45]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[45]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[4]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[5]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[6]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[7]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[8]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[9]}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_target[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_valid}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {pred_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_ready}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {req_ready}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {ring_out[0]}]
set_output_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {ring_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {ring_out[1]}]
set_output_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {ring_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {ring_out[2]}]
set_output_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {ring_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {ring_out[3]}]
set_output_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {ring_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {ring_out[4]}]
set_output_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {ring_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {ring_out[5]}]
set_output_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {ring_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {ring_out[6]}]
set_output_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {ring_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {ring_out[7]}]
set_output_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {ring_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_ready}]
set_output_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {rslv_ready}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_out[0]}]
set_output_delay 588.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_out[1]}]
set_output_delay 588.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_out[2]}]
set_output_delay 588.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_out[3]}]
set_output_delay 588.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_out[4]}]
set_output_delay 588.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_out[5]}]
set_output_delay 588.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_out[6]}]
set_output_delay 588.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_out[7]}]
set_output_delay 588.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_record_table.g_record[10].lookup_q[0]/CLK}] [get_ports {scan_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {scan_out[8]}]
set_output_delay 5000.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring.holding[0]/CLK}] [get_ports {scan_out[8]}]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk}]\
    -to [list [get_pins {u_ring.u_cfg_ack_sync.stage/D}]\
           [get_pins {u_ring.u_cnt_ack_sync.stage/D}]\
           [get_pins {u_ring.u_core_reset_n_sync.stage/D}]] 1176.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk}]\
    -to [list [get_pins {u_ring.shadows[0]/D}]\
           [get_pins {u_ring.shadows[100]/D}]\
           [get_pins {u_ring.shadows[101]/D}]\
           [get_pins {u_ring.shadows[102]/D}]\
           [get_pins {u_ring.shadows[103]/D}]\
           [get_pins {u_ring.shadows[104]/D}]\
           [get_pins {u_ring.shadows[105]/D}]\
           [get_pins {u_ring.shadows[106]/D}]\
           [get_pins {u_ring.shadows[107]/D}]\
           [get_pins {u_ring.shadows[108]/D}]\
           [get_pins {u_ring.shadows[109]/D}]\
           [get_pins {u_ring.shadows[10]/D}]\
           [get_pins {u_ring.shadows[110]/D}]\
           [get_pins {u_ring.shadows[111]/D}]\
           [get_pins {u_ring.shadows[112]/D}]\
           [get_pins {u_ring.shadows[113]/D}]\
           [get_pins {u_ring.shadows[114]/D}]\
           [get_pins {u_ring.shadows[115]/D}]\
           [get_pins {u_ring.shadows[116]/D}]\
           [get_pins {u_ring.shadows[117]/D}]\
           [get_pins {u_ring.shadows[118]/D}]\
           [get_pins {u_ring.shadows[119]/D}]\
           [get_pins {u_ring.shadows[11]/D}]\
           [get_pins {u_ring.shadows[120]/D}]\
           [get_pins {u_ring.shadows[121]/D}]\
           [get_pins {u_ring.shadows[122]/D}]\
           [get_pins {u_ring.shadows[123]/D}]\
           [get_pins {u_ring.shadows[124]/D}]\
           [get_pins {u_ring.shadows[125]/D}]\
           [get_pins {u_ring.shadows[126]/D}]\
           [get_pins {u_ring.shadows[127]/D}]\
           [get_pins {u_ring.shadows[128]/D}]\
           [get_pins {u_ring.shadows[129]/D}]\
           [get_pins {u_ring.shadows[12]/D}]\
           [get_pins {u_ring.shadows[130]/D}]\
           [get_pins {u_ring.shadows[131]/D}]\
           [get_pins {u_ring.shadows[132]/D}]\
           [get_pins {u_ring.shadows[133]/D}]\
           [get_pins {u_ring.shadows[134]/D}]\
           [get_pins {u_ring.shadows[135]/D}]\
           [get_pins {u_ring.shadows[136]/D}]\
           [get_pins {u_ring.shadows[137]/D}]\
           [get_pins {u_ring.shadows[138]/D}]\
           [get_pins {u_ring.shadows[139]/D}]\
           [get_pins {u_ring.shadows[13]/D}]\
           [get_pins {u_ring.shadows[140]/D}]\
           [get_pins {u_ring.shadows[141]/D}]\
           [get_pins {u_ring.shadows[142]/D}]\
           [get_pins {u_ring.shadows[143]/D}]\
           [get_pins {u_ring.shadows[144]/D}]\
           [get_pins {u_ring.shadows[145]/D}]\
           [get_pins {u_ring.shadows[146]/D}]\
           [get_pins {u_ring.shadows[147]/D}]\
           [get_pins {u_ring.shadows[148]/D}]\
           [get_pins {u_ring.shadows[149]/D}]\
           [get_pins {u_ring.shadows[14]/D}]\
           [get_pins {u_ring.shadows[150]/D}]\
           [get_pins {u_ring.shadows[151]/D}]\
           [get_pins {u_ring.shadows[152]/D}]\
           [get_pins {u_ring.shadows[153]/D}]\
           [get_pins {u_ring.shadows[154]/D}]\
           [get_pins {u_ring.shadows[155]/D}]\
           [get_pins {u_ring.shadows[156]/D}]\
           [get_pins {u_ring.shadows[157]/D}]\
           [get_pins {u_ring.shadows[158]/D}]\
           [get_pins {u_ring.shadows[159]/D}]\
           [get_pins {u_ring.shadows[15]/D}]\
           [get_pins {u_ring.shadows[160]/D}]\
           [get_pins {u_ring.shadows[161]/D}]\
           [get_pins {u_ring.shadows[162]/D}]\
           [get_pins {u_ring.shadows[163]/D}]\
           [get_pins {u_ring.shadows[164]/D}]\
           [get_pins {u_ring.shadows[165]/D}]\
           [get_pins {u_ring.shadows[166]/D}]\
           [get_pins {u_ring.shadows[167]/D}]\
           [get_pins {u_ring.shadows[168]/D}]\
           [get_pins {u_ring.shadows[169]/D}]\
           [get_pins {u_ring.shadows[16]/D}]\
           [get_pins {u_ring.shadows[170]/D}]\
           [get_pins {u_ring.shadows[171]/D}]\
           [get_pins {u_ring.shadows[172]/D}]\
           [get_pins {u_ring.shadows[173]/D}]\
           [get_pins {u_ring.shadows[174]/D}]\
           [get_pins {u_ring.shadows[175]/D}]\
           [get_pins {u_ring.shadows[176]/D}]\
           [get_pins {u_ring.shadows[177]/D}]\
           [get_pins {u_ring.shadows[178]/D}]\
           [get_pins {u_ring.shadows[179]/D}]\
           [get_pins {u_ring.shadows[17]/D}]\
           [get_pins {u_ring.shadows[180]/D}]\
           [get_pins {u_ring.shadows[181]/D}]\
           [get_pins {u_ring.shadows[182]/D}]\
           [get_pins {u_ring.shadows[183]/D}]\
           [get_pins {u_ring.shadows[184]/D}]\
           [get_pins {u_ring.shadows[185]/D}]\
           [get_pins {u_ring.shadows[186]/D}]\
           [get_pins {u_ring.shadows[187]/D}]\
           [get_pins {u_ring.shadows[188]/D}]\
           [get_pins {u_ring.shadows[189]/D}]\
           [get_pins {u_ring.shadows[18]/D}]\
           [get_pins {u_ring.shadows[190]/D}]\
           [get_pins {u_ring.shadows[191]/D}]\
           [get_pins {u_ring.shadows[192]/D}]\
           [get_pins {u_ring.shadows[193]/D}]\
           [get_pins {u_ring.shadows[194]/D}]\
           [get_pins {u_ring.shadows[195]/D}]\
           [get_pins {u_ring.shadows[196]/D}]\
           [get_pins {u_ring.shadows[197]/D}]\
           [get_pins {u_ring.shadows[198]/D}]\
           [get_pins {u_ring.shadows[199]/D}]\
           [get_pins {u_ring.shadows[19]/D}]\
           [get_pins {u_ring.shadows[1]/D}]\
           [get_pins {u_ring.shadows[200]/D}]\
           [get_pins {u_ring.shadows[201]/D}]\
           [get_pins {u_ring.shadows[202]/D}]\
           [get_pins {u_ring.shadows[203]/D}]\
           [get_pins {u_ring.shadows[204]/D}]\
           [get_pins {u_ring.shadows[205]/D}]\
           [get_pins {u_ring.shadows[206]/D}]\
           [get_pins {u_ring.shadows[207]/D}]\
           [get_pins {u_ring.shadows[208]/D}]\
           [get_pins {u_ring.shadows[209]/D}]\
           [get_pins {u_ring.shadows[20]/D}]\
           [get_pins {u_ring.shadows[210]/D}]\
           [get_pins {u_ring.shadows[211]/D}]\
           [get_pins {u_ring.shadows[212]/D}]\
           [get_pins {u_ring.shadows[213]/D}]\
           [get_pins {u_ring.shadows[214]/D}]\
           [get_pins {u_ring.shadows[215]/D}]\
           [get_pins {u_ring.shadows[216]/D}]\
           [get_pins {u_ring.shadows[217]/D}]\
           [get_pins {u_ring.shadows[218]/D}]\
           [get_pins {u_ring.shadows[219]/D}]\
           [get_pins {u_ring.shadows[21]/D}]\
           [get_pins {u_ring.shadows[220]/D}]\
           [get_pins {u_ring.shadows[221]/D}]\
           [get_pins {u_ring.shadows[222]/D}]\
           [get_pins {u_ring.shadows[223]/D}]\
           [get_pins {u_ring.shadows[22]/D}]\
           [get_pins {u_ring.shadows[23]/D}]\
           [get_pins {u_ring.shadows[24]/D}]\
           [get_pins {u_ring.shadows[25]/D}]\
           [get_pins {u_ring.shadows[26]/D}]\
           [get_pins {u_ring.shadows[27]/D}]\
           [get_pins {u_ring.shadows[28]/D}]\
           [get_pins {u_ring.shadows[29]/D}]\
           [get_pins {u_ring.shadows[2]/D}]\
           [get_pins {u_ring.shadows[30]/D}]\
           [get_pins {u_ring.shadows[31]/D}]\
           [get_pins {u_ring.shadows[32]/D}]\
           [get_pins {u_ring.shadows[33]/D}]\
           [get_pins {u_ring.shadows[34]/D}]\
           [get_pins {u_ring.shadows[35]/D}]\
           [get_pins {u_ring.shadows[36]/D}]\
           [get_pins {u_ring.shadows[37]/D}]\
           [get_pins {u_ring.shadows[38]/D}]\
           [get_pins {u_ring.shadows[39]/D}]\
           [get_pins {u_ring.shadows[3]/D}]\
           [get_pins {u_ring.shadows[40]/D}]\
           [get_pins {u_ring.shadows[41]/D}]\
           [get_pins {u_ring.shadows[42]/D}]\
           [get_pins {u_ring.shadows[43]/D}]\
           [get_pins {u_ring.shadows[44]/D}]\
           [get_pins {u_ring.shadows[45]/D}]\
           [get_pins {u_ring.shadows[46]/D}]\
           [get_pins {u_ring.shadows[47]/D}]\
           [get_pins {u_ring.shadows[48]/D}]\
           [get_pins {u_ring.shadows[49]/D}]\
           [get_pins {u_ring.shadows[4]/D}]\
           [get_pins {u_ring.shadows[50]/D}]\
           [get_pins {u_ring.shadows[51]/D}]\
           [get_pins {u_ring.shadows[52]/D}]\
           [get_pins {u_ring.shadows[53]/D}]\
           [get_pins {u_ring.shadows[54]/D}]\
           [get_pins {u_ring.shadows[55]/D}]\
           [get_pins {u_ring.shadows[56]/D}]\
           [get_pins {u_ring.shadows[57]/D}]\
           [get_pins {u_ring.shadows[58]/D}]\
           [get_pins {u_ring.shadows[59]/D}]\
           [get_pins {u_ring.shadows[5]/D}]\
           [get_pins {u_ring.shadows[60]/D}]\
           [get_pins {u_ring.shadows[61]/D}]\
           [get_pins {u_ring.shadows[62]/D}]\
           [get_pins {u_ring.shadows[63]/D}]\
           [get_pins {u_ring.shadows[64]/D}]\
           [get_pins {u_ring.shadows[65]/D}]\
           [get_pins {u_ring.shadows[66]/D}]\
           [get_pins {u_ring.shadows[67]/D}]\
           [get_pins {u_ring.shadows[68]/D}]\
           [get_pins {u_ring.shadows[69]/D}]\
           [get_pins {u_ring.shadows[6]/D}]\
           [get_pins {u_ring.shadows[70]/D}]\
           [get_pins {u_ring.shadows[71]/D}]\
           [get_pins {u_ring.shadows[72]/D}]\
           [get_pins {u_ring.shadows[73]/D}]\
           [get_pins {u_ring.shadows[74]/D}]\
           [get_pins {u_ring.shadows[75]/D}]\
           [get_pins {u_ring.shadows[76]/D}]\
           [get_pins {u_ring.shadows[77]/D}]\
           [get_pins {u_ring.shadows[78]/D}]\
           [get_pins {u_ring.shadows[79]/D}]\
           [get_pins {u_ring.shadows[7]/D}]\
           [get_pins {u_ring.shadows[80]/D}]\
           [get_pins {u_ring.shadows[81]/D}]\
           [get_pins {u_ring.shadows[82]/D}]\
           [get_pins {u_ring.shadows[83]/D}]\
           [get_pins {u_ring.shadows[84]/D}]\
           [get_pins {u_ring.shadows[85]/D}]\
           [get_pins {u_ring.shadows[86]/D}]\
           [get_pins {u_ring.shadows[87]/D}]\
           [get_pins {u_ring.shadows[88]/D}]\
           [get_pins {u_ring.shadows[89]/D}]\
           [get_pins {u_ring.shadows[8]/D}]\
           [get_pins {u_ring.shadows[90]/D}]\
           [get_pins {u_ring.shadows[91]/D}]\
           [get_pins {u_ring.shadows[92]/D}]\
           [get_pins {u_ring.shadows[93]/D}]\
           [get_pins {u_ring.shadows[94]/D}]\
           [get_pins {u_ring.shadows[95]/D}]\
           [get_pins {u_ring.shadows[96]/D}]\
           [get_pins {u_ring.shadows[97]/D}]\
           [get_pins {u_ring.shadows[98]/D}]\
           [get_pins {u_ring.shadows[99]/D}]\
           [get_pins {u_ring.shadows[9]/D}]] 1176.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {ring_clk}]\
    -to [list [get_pins {u_core_registers.u_cfg_req_sync.stage/D}]\
           [get_pins {u_core_registers.u_cnt_req_sync.stage/D}]] 1176.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {ring_clk}]\
    -to [list [get_pins {u_core_registers.config_copy[0]/D}]\
           [get_pins {u_core_registers.config_copy[1]/D}]\
           [get_pins {u_core_registers.config_copy[2]/D}]\
           [get_pins {u_core_registers.config_copy[3]/D}]\
           [get_pins {u_core_registers.config_copy[4]/D}]\
           [get_pins {u_core_registers.config_copy[5]/D}]\
           [get_pins {u_core_registers.config_copy[6]/D}]\
           [get_pins {u_core_registers.config_copy[7]/D}]\
           [get_pins {u_core_registers.config_copy[8]/D}]\
           [get_pins {u_core_registers.config_copy[9]/D}]] 1176.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {ring_rst_n}]\
           [get_ports {rst_n}]] 1176.0000
set_false_path -hold\
    -from [get_clocks {clk}]\
    -to [list [get_pins {u_ring.shadows[0]/D}]\
           [get_pins {u_ring.shadows[100]/D}]\
           [get_pins {u_ring.shadows[101]/D}]\
           [get_pins {u_ring.shadows[102]/D}]\
           [get_pins {u_ring.shadows[103]/D}]\
           [get_pins {u_ring.shadows[104]/D}]\
           [get_pins {u_ring.shadows[105]/D}]\
           [get_pins {u_ring.shadows[106]/D}]\
           [get_pins {u_ring.shadows[107]/D}]\
           [get_pins {u_ring.shadows[108]/D}]\
           [get_pins {u_ring.shadows[109]/D}]\
           [get_pins {u_ring.shadows[10]/D}]\
           [get_pins {u_ring.shadows[110]/D}]\
           [get_pins {u_ring.shadows[111]/D}]\
           [get_pins {u_ring.shadows[112]/D}]\
           [get_pins {u_ring.shadows[113]/D}]\
           [get_pins {u_ring.shadows[114]/D}]\
           [get_pins {u_ring.shadows[115]/D}]\
           [get_pins {u_ring.shadows[116]/D}]\
           [get_pins {u_ring.shadows[117]/D}]\
           [get_pins {u_ring.shadows[118]/D}]\
           [get_pins {u_ring.shadows[119]/D}]\
           [get_pins {u_ring.shadows[11]/D}]\
           [get_pins {u_ring.shadows[120]/D}]\
           [get_pins {u_ring.shadows[121]/D}]\
           [get_pins {u_ring.shadows[122]/D}]\
           [get_pins {u_ring.shadows[123]/D}]\
           [get_pins {u_ring.shadows[124]/D}]\
           [get_pins {u_ring.shadows[125]/D}]\
           [get_pins {u_ring.shadows[126]/D}]\
           [get_pins {u_ring.shadows[127]/D}]\
           [get_pins {u_ring.shadows[128]/D}]\
           [get_pins {u_ring.shadows[129]/D}]\
           [get_pins {u_ring.shadows[12]/D}]\
           [get_pins {u_ring.shadows[130]/D}]\
           [get_pins {u_ring.shadows[131]/D}]\
           [get_pins {u_ring.shadows[132]/D}]\
           [get_pins {u_ring.shadows[133]/D}]\
           [get_pins {u_ring.shadows[134]/D}]\
           [get_pins {u_ring.shadows[135]/D}]\
           [get_pins {u_ring.shadows[136]/D}]\
           [get_pins {u_ring.shadows[137]/D}]\
           [get_pins {u_ring.shadows[138]/D}]\
           [get_pins {u_ring.shadows[139]/D}]\
           [get_pins {u_ring.shadows[13]/D}]\
           [get_pins {u_ring.shadows[140]/D}]\
           [get_pins {u_ring.shadows[141]/D}]\
           [get_pins {u_ring.shadows[142]/D}]\
           [get_pins {u_ring.shadows[143]/D}]\
           [get_pins {u_ring.shadows[144]/D}]\
           [get_pins {u_ring.shadows[145]/D}]\
           [get_pins {u_ring.shadows[146]/D}]\
           [get_pins {u_ring.shadows[147]/D}]\
           [get_pins {u_ring.shadows[148]/D}]\
           [get_pins {u_ring.shadows[149]/D}]\
           [get_pins {u_ring.shadows[14]/D}]\
           [get_pins {u_ring.shadows[150]/D}]\
           [get_pins {u_ring.shadows[151]/D}]\
           [get_pins {u_ring.shadows[152]/D}]\
           [get_pins {u_ring.shadows[153]/D}]\
           [get_pins {u_ring.shadows[154]/D}]\
           [get_pins {u_ring.shadows[155]/D}]\
           [get_pins {u_ring.shadows[156]/D}]\
           [get_pins {u_ring.shadows[157]/D}]\
           [get_pins {u_ring.shadows[158]/D}]\
           [get_pins {u_ring.shadows[159]/D}]\
           [get_pins {u_ring.shadows[15]/D}]\
           [get_pins {u_ring.shadows[160]/D}]\
           [get_pins {u_ring.shadows[161]/D}]\
           [get_pins {u_ring.shadows[162]/D}]\
           [get_pins {u_ring.shadows[163]/D}]\
           [get_pins {u_ring.shadows[164]/D}]\
           [get_pins {u_ring.shadows[165]/D}]\
           [get_pins {u_ring.shadows[166]/D}]\
           [get_pins {u_ring.shadows[167]/D}]\
           [get_pins {u_ring.shadows[168]/D}]\
           [get_pins {u_ring.shadows[169]/D}]\
           [get_pins {u_ring.shadows[16]/D}]\
           [get_pins {u_ring.shadows[170]/D}]\
           [get_pins {u_ring.shadows[171]/D}]\
           [get_pins {u_ring.shadows[172]/D}]\
           [get_pins {u_ring.shadows[173]/D}]\
           [get_pins {u_ring.shadows[174]/D}]\
           [get_pins {u_ring.shadows[175]/D}]\
           [get_pins {u_ring.shadows[176]/D}]\
           [get_pins {u_ring.shadows[177]/D}]\
           [get_pins {u_ring.shadows[178]/D}]\
           [get_pins {u_ring.shadows[179]/D}]\
           [get_pins {u_ring.shadows[17]/D}]\
           [get_pins {u_ring.shadows[180]/D}]\
           [get_pins {u_ring.shadows[181]/D}]\
           [get_pins {u_ring.shadows[182]/D}]\
           [get_pins {u_ring.shadows[183]/D}]\
           [get_pins {u_ring.shadows[184]/D}]\
           [get_pins {u_ring.shadows[185]/D}]\
           [get_pins {u_ring.shadows[186]/D}]\
           [get_pins {u_ring.shadows[187]/D}]\
           [get_pins {u_ring.shadows[188]/D}]\
           [get_pins {u_ring.shadows[189]/D}]\
           [get_pins {u_ring.shadows[18]/D}]\
           [get_pins {u_ring.shadows[190]/D}]\
           [get_pins {u_ring.shadows[191]/D}]\
           [get_pins {u_ring.shadows[192]/D}]\
           [get_pins {u_ring.shadows[193]/D}]\
           [get_pins {u_ring.shadows[194]/D}]\
           [get_pins {u_ring.shadows[195]/D}]\
           [get_pins {u_ring.shadows[196]/D}]\
           [get_pins {u_ring.shadows[197]/D}]\
           [get_pins {u_ring.shadows[198]/D}]\
           [get_pins {u_ring.shadows[199]/D}]\
           [get_pins {u_ring.shadows[19]/D}]\
           [get_pins {u_ring.shadows[1]/D}]\
           [get_pins {u_ring.shadows[200]/D}]\
           [get_pins {u_ring.shadows[201]/D}]\
           [get_pins {u_ring.shadows[202]/D}]\
           [get_pins {u_ring.shadows[203]/D}]\
           [get_pins {u_ring.shadows[204]/D}]\
           [get_pins {u_ring.shadows[205]/D}]\
           [get_pins {u_ring.shadows[206]/D}]\
           [get_pins {u_ring.shadows[207]/D}]\
           [get_pins {u_ring.shadows[208]/D}]\
           [get_pins {u_ring.shadows[209]/D}]\
           [get_pins {u_ring.shadows[20]/D}]\
           [get_pins {u_ring.shadows[210]/D}]\
           [get_pins {u_ring.shadows[211]/D}]\
           [get_pins {u_ring.shadows[212]/D}]\
           [get_pins {u_ring.shadows[213]/D}]\
           [get_pins {u_ring.shadows[214]/D}]\
           [get_pins {u_ring.shadows[215]/D}]\
           [get_pins {u_ring.shadows[216]/D}]\
           [get_pins {u_ring.shadows[217]/D}]\
           [get_pins {u_ring.shadows[218]/D}]\
           [get_pins {u_ring.shadows[219]/D}]\
           [get_pins {u_ring.shadows[21]/D}]\
           [get_pins {u_ring.shadows[220]/D}]\
           [get_pins {u_ring.shadows[221]/D}]\
           [get_pins {u_ring.shadows[222]/D}]\
           [get_pins {u_ring.shadows[223]/D}]\
           [get_pins {u_ring.shadows[22]/D}]\
           [get_pins {u_ring.shadows[23]/D}]\
           [get_pins {u_ring.shadows[24]/D}]\
           [get_pins {u_ring.shadows[25]/D}]\
           [get_pins {u_ring.shadows[26]/D}]\
           [get_pins {u_ring.shadows[27]/D}]\
           [get_pins {u_ring.shadows[28]/D}]\
           [get_pins {u_ring.shadows[29]/D}]\
           [get_pins {u_ring.shadows[2]/D}]\
           [get_pins {u_ring.shadows[30]/D}]\
           [get_pins {u_ring.shadows[31]/D}]\
           [get_pins {u_ring.shadows[32]/D}]\
           [get_pins {u_ring.shadows[33]/D}]\
           [get_pins {u_ring.shadows[34]/D}]\
           [get_pins {u_ring.shadows[35]/D}]\
           [get_pins {u_ring.shadows[36]/D}]\
           [get_pins {u_ring.shadows[37]/D}]\
           [get_pins {u_ring.shadows[38]/D}]\
           [get_pins {u_ring.shadows[39]/D}]\
           [get_pins {u_ring.shadows[3]/D}]\
           [get_pins {u_ring.shadows[40]/D}]\
           [get_pins {u_ring.shadows[41]/D}]\
           [get_pins {u_ring.shadows[42]/D}]\
           [get_pins {u_ring.shadows[43]/D}]\
           [get_pins {u_ring.shadows[44]/D}]\
           [get_pins {u_ring.shadows[45]/D}]\
           [get_pins {u_ring.shadows[46]/D}]\
           [get_pins {u_ring.shadows[47]/D}]\
           [get_pins {u_ring.shadows[48]/D}]\
           [get_pins {u_ring.shadows[49]/D}]\
           [get_pins {u_ring.shadows[4]/D}]\
           [get_pins {u_ring.shadows[50]/D}]\
           [get_pins {u_ring.shadows[51]/D}]\
           [get_pins {u_ring.shadows[52]/D}]\
           [get_pins {u_ring.shadows[53]/D}]\
           [get_pins {u_ring.shadows[54]/D}]\
           [get_pins {u_ring.shadows[55]/D}]\
           [get_pins {u_ring.shadows[56]/D}]\
           [get_pins {u_ring.shadows[57]/D}]\
           [get_pins {u_ring.shadows[58]/D}]\
           [get_pins {u_ring.shadows[59]/D}]\
           [get_pins {u_ring.shadows[5]/D}]\
           [get_pins {u_ring.shadows[60]/D}]\
           [get_pins {u_ring.shadows[61]/D}]\
           [get_pins {u_ring.shadows[62]/D}]\
           [get_pins {u_ring.shadows[63]/D}]\
           [get_pins {u_ring.shadows[64]/D}]\
           [get_pins {u_ring.shadows[65]/D}]\
           [get_pins {u_ring.shadows[66]/D}]\
           [get_pins {u_ring.shadows[67]/D}]\
           [get_pins {u_ring.shadows[68]/D}]\
           [get_pins {u_ring.shadows[69]/D}]\
           [get_pins {u_ring.shadows[6]/D}]\
           [get_pins {u_ring.shadows[70]/D}]\
           [get_pins {u_ring.shadows[71]/D}]\
           [get_pins {u_ring.shadows[72]/D}]\
           [get_pins {u_ring.shadows[73]/D}]\
           [get_pins {u_ring.shadows[74]/D}]\
           [get_pins {u_ring.shadows[75]/D}]\
           [get_pins {u_ring.shadows[76]/D}]\
           [get_pins {u_ring.shadows[77]/D}]\
           [get_pins {u_ring.shadows[78]/D}]\
           [get_pins {u_ring.shadows[79]/D}]\
           [get_pins {u_ring.shadows[7]/D}]\
           [get_pins {u_ring.shadows[80]/D}]\
           [get_pins {u_ring.shadows[81]/D}]\
           [get_pins {u_ring.shadows[82]/D}]\
           [get_pins {u_ring.shadows[83]/D}]\
           [get_pins {u_ring.shadows[84]/D}]\
           [get_pins {u_ring.shadows[85]/D}]\
           [get_pins {u_ring.shadows[86]/D}]\
           [get_pins {u_ring.shadows[87]/D}]\
           [get_pins {u_ring.shadows[88]/D}]\
           [get_pins {u_ring.shadows[89]/D}]\
           [get_pins {u_ring.shadows[8]/D}]\
           [get_pins {u_ring.shadows[90]/D}]\
           [get_pins {u_ring.shadows[91]/D}]\
           [get_pins {u_ring.shadows[92]/D}]\
           [get_pins {u_ring.shadows[93]/D}]\
           [get_pins {u_ring.shadows[94]/D}]\
           [get_pins {u_ring.shadows[95]/D}]\
           [get_pins {u_ring.shadows[96]/D}]\
           [get_pins {u_ring.shadows[97]/D}]\
           [get_pins {u_ring.shadows[98]/D}]\
           [get_pins {u_ring.shadows[99]/D}]\
           [get_pins {u_ring.shadows[9]/D}]\
           [get_pins {u_ring.u_cfg_ack_sync.stage/D}]\
           [get_pins {u_ring.u_cnt_ack_sync.stage/D}]\
           [get_pins {u_ring.u_core_reset_n_sync.stage/D}]]
set_false_path -hold\
    -from [get_clocks {ring_clk}]\
    -to [list [get_pins {u_core_registers.config_copy[0]/D}]\
           [get_pins {u_core_registers.config_copy[1]/D}]\
           [get_pins {u_core_registers.config_copy[2]/D}]\
           [get_pins {u_core_registers.config_copy[3]/D}]\
           [get_pins {u_core_registers.config_copy[4]/D}]\
           [get_pins {u_core_registers.config_copy[5]/D}]\
           [get_pins {u_core_registers.config_copy[6]/D}]\
           [get_pins {u_core_registers.config_copy[7]/D}]\
           [get_pins {u_core_registers.config_copy[8]/D}]\
           [get_pins {u_core_registers.config_copy[9]/D}]\
           [get_pins {u_core_registers.u_cfg_req_sync.stage/D}]\
           [get_pins {u_core_registers.u_cnt_req_sync.stage/D}]]
set_false_path -hold\
    -from [list [get_ports {ring_rst_n}]\
           [get_ports {rst_n}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 5.0000 [get_ports {pred_hit}]
set_load -pin_load 5.0000 [get_ports {pred_low_margin}]
set_load -pin_load 5.0000 [get_ports {pred_valid}]
set_load -pin_load 5.0000 [get_ports {req_ready}]
set_load -pin_load 5.0000 [get_ports {rslv_ready}]
set_load -pin_load 5.0000 [get_ports {pred_id[3]}]
set_load -pin_load 5.0000 [get_ports {pred_id[2]}]
set_load -pin_load 5.0000 [get_ports {pred_id[1]}]
set_load -pin_load 5.0000 [get_ports {pred_id[0]}]
set_load -pin_load 5.0000 [get_ports {pred_target[45]}]
set_load -pin_load 5.0000 [get_ports {pred_target[44]}]
set_load -pin_load 5.0000 [get_ports {pred_target[43]}]
set_load -pin_load 5.0000 [get_ports {pred_target[42]}]
set_load -pin_load 5.0000 [get_ports {pred_target[41]}]
set_load -pin_load 5.0000 [get_ports {pred_target[40]}]
set_load -pin_load 5.0000 [get_ports {pred_target[39]}]
set_load -pin_load 5.0000 [get_ports {pred_target[38]}]
set_load -pin_load 5.0000 [get_ports {pred_target[37]}]
set_load -pin_load 5.0000 [get_ports {pred_target[36]}]
set_load -pin_load 5.0000 [get_ports {pred_target[35]}]
set_load -pin_load 5.0000 [get_ports {pred_target[34]}]
set_load -pin_load 5.0000 [get_ports {pred_target[33]}]
set_load -pin_load 5.0000 [get_ports {pred_target[32]}]
set_load -pin_load 5.0000 [get_ports {pred_target[31]}]
set_load -pin_load 5.0000 [get_ports {pred_target[30]}]
set_load -pin_load 5.0000 [get_ports {pred_target[29]}]
set_load -pin_load 5.0000 [get_ports {pred_target[28]}]
set_load -pin_load 5.0000 [get_ports {pred_target[27]}]
set_load -pin_load 5.0000 [get_ports {pred_target[26]}]
set_load -pin_load 5.0000 [get_ports {pred_target[25]}]
set_load -pin_load 5.0000 [get_ports {pred_target[24]}]
set_load -pin_load 5.0000 [get_ports {pred_target[23]}]
set_load -pin_load 5.0000 [get_ports {pred_target[22]}]
set_load -pin_load 5.0000 [get_ports {pred_target[21]}]
set_load -pin_load 5.0000 [get_ports {pred_target[20]}]
set_load -pin_load 5.0000 [get_ports {pred_target[19]}]
set_load -pin_load 5.0000 [get_ports {pred_target[18]}]
set_load -pin_load 5.0000 [get_ports {pred_target[17]}]
set_load -pin_load 5.0000 [get_ports {pred_target[16]}]
set_load -pin_load 5.0000 [get_ports {pred_target[15]}]
set_load -pin_load 5.0000 [get_ports {pred_target[14]}]
set_load -pin_load 5.0000 [get_ports {pred_target[13]}]
set_load -pin_load 5.0000 [get_ports {pred_target[12]}]
set_load -pin_load 5.0000 [get_ports {pred_target[11]}]
set_load -pin_load 5.0000 [get_ports {pred_target[10]}]
set_load -pin_load 5.0000 [get_ports {pred_target[9]}]
set_load -pin_load 5.0000 [get_ports {pred_target[8]}]
set_load -pin_load 5.0000 [get_ports {pred_target[7]}]
set_load -pin_load 5.0000 [get_ports {pred_target[6]}]
set_load -pin_load 5.0000 [get_ports {pred_target[5]}]
set_load -pin_load 5.0000 [get_ports {pred_target[4]}]
set_load -pin_load 5.0000 [get_ports {pred_target[3]}]
set_load -pin_load 5.0000 [get_ports {pred_target[2]}]
set_load -pin_load 5.0000 [get_ports {pred_target[1]}]
set_load -pin_load 5.0000 [get_ports {pred_target[0]}]
set_load -pin_load 5.0000 [get_ports {ring_out[7]}]
set_load -pin_load 5.0000 [get_ports {ring_out[6]}]
set_load -pin_load 5.0000 [get_ports {ring_out[5]}]
set_load -pin_load 5.0000 [get_ports {ring_out[4]}]
set_load -pin_load 5.0000 [get_ports {ring_out[3]}]
set_load -pin_load 5.0000 [get_ports {ring_out[2]}]
set_load -pin_load 5.0000 [get_ports {ring_out[1]}]
set_load -pin_load 5.0000 [get_ports {ring_out[0]}]
set_load -pin_load 5.0000 [get_ports {scan_out[8]}]
set_load -pin_load 5.0000 [get_ports {scan_out[7]}]
set_load -pin_load 5.0000 [get_ports {scan_out[6]}]
set_load -pin_load 5.0000 [get_ports {scan_out[5]}]
set_load -pin_load 5.0000 [get_ports {scan_out[4]}]
set_load -pin_load 5.0000 [get_ports {scan_out[3]}]
set_load -pin_load 5.0000 [get_ports {scan_out[2]}]
set_load -pin_load 5.0000 [get_ports {scan_out[1]}]
set_load -pin_load 5.0000 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_valid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_rst_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_mispredict}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_valid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {squash_next}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {squash_valid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[45]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[44]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[43]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[42]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[41]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[40]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[39]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[38]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[37]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[36]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[35]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[34]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[33]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[32]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[31]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[30]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[29]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[28]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[27]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[26]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[25]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[24]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[23]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[22]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[21]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[20]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[19]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[18]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[17]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[16]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {req_pc[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_id[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_id[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_id[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_id[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[45]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[44]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[43]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[42]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[41]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[40]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[39]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[38]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[37]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[36]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[35]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[34]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[33]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[32]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[31]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[30]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[29]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[28]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[27]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[26]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[25]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[24]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[23]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[22]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[21]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[20]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[19]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[18]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[17]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[16]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rslv_target[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {squash_id[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {squash_id[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {squash_id[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {squash_id[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_128x64/fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_128x64/fakeram7_128x64}]
###############################################################################
# Design Rules
###############################################################################
