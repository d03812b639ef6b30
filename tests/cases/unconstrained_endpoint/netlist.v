// Two flops with an unconstrained output

module unconstrained_endpoint (clk, a, y, z);
  input clk;
  input a;
  output y;
  output z;

  wire first_q;

  DFFHQNx1_ASAP7_75t_R u_first (.CLK(clk), .D(a), .QN(first_q));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(clk), .D(first_q), .QN(y));

  assign z = first_q;
endmodule
