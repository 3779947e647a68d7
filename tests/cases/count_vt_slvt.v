// Half of these cells are SLVT, over the 35% limit: count_vt must fail on it.
module count_vt_slvt (input a, output y);
  wire n1, n2, n3;
  INVx1_ASAP7_75t_SL u_inverter_1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inverter_2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u_inverter_3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R u_buffer (.A(n3), .Y(y));
endmodule
