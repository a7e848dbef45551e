// Reset synchronizer: asserts with its input at once, releases after two clock edges.
module pds_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first_stage_n;
  logic first_stage_q;
  logic second_stage_n;

  // Both stages preset asynchronously, so the output falls with the reset without waiting for a clock.
  // These cells have no scan twin and stay off the chains.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (reset_in_n),
    .RESETN (1'b1),
    .QN     (first_stage_n)
  );

  assign first_stage_q = ~first_stage_n;

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_stage_q),
    .SETN   (reset_in_n),
    .RESETN (1'b1),
    .QN     (second_stage_n)
  );

  assign reset_out_n = second_stage_n;

endmodule
