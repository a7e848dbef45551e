// Merge of the slices' delivery decisions and the decision output register.
module pds_dec_merge
  import pds_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    reset_n,
  input  logic                    port_reset_n,  // synchronizer output, falls at once with the reset
  input  logic                    scan_en,

  // SLICE DECISIONS
  input  logic [SLICES-1:0]       slice_valid,
  input  logic [SLICES-1:0][15:0] slice_tag,
  input  logic [SLICES-1:0][2:0]  slice_code,
  input  logic [SLICES-1:0][6:0]  slice_index,

  // PORT
  output logic                    dec_valid,
  output logic [15:0]             dec_tag,
  output logic [2:0]              dec_code,
  output logic [8:0]              dec_pdc
);

  // SELECT
  // Slices never give two decisions in one cycle, so the valid-qualified fields are ORed.
  logic        any_valid;
  logic [15:0] tag;
  logic [2:0]  code;
  logic [6:0]  index;
  logic [1:0]  slice;
  logic        no_context;

  always_comb begin
    tag = 16'd0;
    code = 3'd0;
    index = 7'd0;
    slice = 2'd0;
    for (int s = 0; s < SLICES; s++) begin
      tag = tag | (slice_tag[s] & {16{slice_valid[s]}});
      code = code | (slice_code[s] & {3{slice_valid[s]}});
      index = index | (slice_index[s] & {7{slice_valid[s]}});
      slice = slice | (2'(s) & {2{slice_valid[s]}});
    end
  end

  assign any_valid = |slice_valid;
  assign no_context = code == DEC_NO_CONTEXT || code == DEC_TABLE_FULL;

  // MERGE REGISTER
  logic        merge_valid;
  logic [15:0] merge_tag;
  logic [2:0]  merge_code;
  logic [8:0]  merge_pdc;
  logic        merge_clk;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= any_valid;
    end
  end

  pds_clock_gate u_merge_gate (
    .clk         (clk_core),
    .enable      (any_valid),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_tag <= tag;
    merge_code <= code;
    merge_pdc <= no_context ? 9'd0 : {slice, index};
  end

  // OUTPUT REGISTER
  // The fields are cleared in a cycle without a decision, and from the first edge of a
  // reset, so the port's fields need no gate of their own.
  logic out_valid;
  logic out_change;
  logic out_clk;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= merge_valid;
    end
  end

  assign out_change = merge_valid | out_valid | !port_reset_n;

  pds_clock_gate u_out_gate (
    .clk         (clk_core),
    .enable      (out_change),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (merge_valid && port_reset_n) begin
      dec_tag <= merge_tag;
      dec_code <= merge_code;
      dec_pdc <= merge_pdc;
    end else begin
      dec_tag <= 16'd0;
      dec_code <= 3'd0;
      dec_pdc <= 9'd0;
    end
  end

  assign dec_valid = port_reset_n & out_valid;

  // CHECKS
  one_decision : assert property (@(posedge clk_core) disable iff (!reset_n)
    $onehot0(slice_valid));

endmodule
