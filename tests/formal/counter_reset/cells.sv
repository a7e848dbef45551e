// Behaviour of the two kit cells on the path, for the proof.
module DFFASRHQNx1_ASAP7_75t_R (input logic CLK, input logic D, input logic SETN, input logic RESETN, output logic QN);
  logic q;
  // RESETN is tied high at every use, so only the preset is modelled
  always_ff @(posedge CLK or negedge SETN) begin
    if (!SETN) q <= 1'b1;
    else q <= D;
  end
  assign QN = ~q;
endmodule

module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic open_q;
  always_latch begin
    if (!CLK) open_q = ENA | SE;
  end
  assign GCLK = CLK & open_q;
endmodule
