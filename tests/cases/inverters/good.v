// Two registers in a row with an inverter between them, and one into the output port.
module pipe(clk, d, q);
  input clk;
  input d;
  output q;
  wire a_q;
  wire a_true;
  wire b_q;
  DFFHQNx1_ASAP7_75t_L a (.CLK(clk), .D(d), .QN(a_q));
  INVx1_ASAP7_75t_L between (.A(a_q), .Y(a_true));
  DFFHQNx1_ASAP7_75t_L b (.CLK(clk), .D(a_true), .QN(b_q));
  INVx1_ASAP7_75t_L out (.A(b_q), .Y(q));
endmodule
