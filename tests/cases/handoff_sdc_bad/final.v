module handoff_case (clk, scan_en, din, dout, done);
  input clk;
  input scan_en;
  input [1:0] din;
  output dout;
  output done;

  wire both;
  wire dout_n;
  wire done_n;

  AND2x2_ASAP7_75t_R u_and (.A(din[0]), .B(din[1]), .Y(both));
  DFFHQNx1_ASAP7_75t_R u_both_reg (.CLK(clk), .D(both), .QN(dout_n));
  DFFHQNx1_ASAP7_75t_R u_done_reg (.CLK(clk), .D(scan_en), .QN(done_n));
  INVx2_ASAP7_75t_R u_dout (.A(dout_n), .Y(dout));
  INVx2_ASAP7_75t_R u_done (.A(done_n), .Y(done));
endmodule
