// Table initialization after reset: every hash and state row is written invalid.
module pds_slice_init
  import pds_pkg::*;
(
  input  logic       clk_core,
  input  logic       rst_core_n,
  output logic       init_active,
  output logic [6:0] init_address,
  output logic       init_done
);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      init_address <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_address <= init_address + 7'd1;
      init_done <= (init_address == 7'(CONTEXTS - 1));
    end
  end

  assign init_active = ~init_done;

endmodule
