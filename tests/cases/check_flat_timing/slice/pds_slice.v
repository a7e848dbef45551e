module pds_slice (clk_core, in_a, out_a);
  input clk_core;
  input in_a;
  output out_a;
  wire n1, n2, c0, c1;
  BUFx2_ASAP7_75t_R cb (.A(clk_core), .Y(c0));
  assign c1 = c0;
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(c0), .D(in_a), .QN(n1));
  INVx1_ASAP7_75t_R i0 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(c1), .D(n2), .QN(out_a));
endmodule
