// Two register stages of the neighbor's payload bus.
module pds_payload_pipe
  import pds_pkg::*;
(
  input  logic                    clk_mac,
  input  logic [PAYLOAD_BITS-1:0] pld_in,
  output logic [PAYLOAD_BITS-1:0] pld_out
);

  logic [PAYLOAD_BITS-1:0] west_stage;

  // The bus is never interpreted and the neighbor qualifies it, so neither stage has a reset.
  always_ff @(posedge clk_mac) begin
    west_stage <= pld_in;
    pld_out <= west_stage;
  end

endmodule
