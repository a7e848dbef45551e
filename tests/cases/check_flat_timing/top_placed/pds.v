module pds (clk_core, din, dout);
  input clk_core;
  input din;
  output dout;
  wire a, b0, b1;
  DFFHQNx1_ASAP7_75t_R t0 (.CLK(clk_core), .D(din), .QN(a));
  pds_slice u_slice0 (.clk_core(clk_core), .in_a(a), .out_a(b0));
  pds_slice u_slice1 (.clk_core(clk_core), .in_a(b0), .out_a(b1));
  DFFHQNx1_ASAP7_75t_R t1 (.CLK(clk_core), .D(b1), .QN(dout));
endmodule
