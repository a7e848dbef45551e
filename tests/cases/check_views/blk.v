module blk (clk,
    a,
    b,
    spare,
    y);
  input clk;
  input a;
  input [1:0] b;
  input spare;
  output y;

  DFFHQNx1_ASAP7_75t_R flop (.CLK(clk), .D(a), .QN(y));
endmodule
