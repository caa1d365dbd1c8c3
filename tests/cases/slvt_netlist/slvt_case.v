module slvt_case (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;
  wire stored_n;
  wire stored;
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(core_clk), .D(data_in), .QN(stored_n));
  INVx1_ASAP7_75t_SL u_invert (.A(stored_n), .Y(stored));
  BUFx2_ASAP7_75t_L u_drive (.A(stored), .Y(data_out));
endmodule
