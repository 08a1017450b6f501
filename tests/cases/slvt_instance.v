// One SLVT inverter among RVT and LVT cells

module slvt_instance (
  input  wire a,
  input  wire clk,
  output wire y
);

  wire n1;
  wire n2;

  INVx1_ASAP7_75t_R u_rvt (.A(a), .Y(n1));
  INVx2_ASAP7_75t_SL u_slvt (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L \state_q[0]  (.CLK(clk), .D(n2), .QN(y));

endmodule
