// Slice output register for decisions, acknowledgments and close records.
module pds_slice_out
  import pds_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  // BUILD REGISTER
  input  logic        build_dec_valid,
  input  logic        build_ack_valid,
  input  logic        build_cls_valid,
  input  logic [6:0]  build_index,
  input  logic [47:0] build_key,
  input  logic [15:0] build_tag,
  input  logic [2:0]  build_code,
  input  logic [31:0] build_psn,
  input  logic [2:0]  build_reason,
  input  logic        build_retire_reason,
  input  logic [3:0]  build_sack_base,
  input  logic [31:0] build_sack,

  // DECISION OUT
  output logic        dec_valid,
  output logic [15:0] dec_tag,
  output logic [2:0]  dec_code,
  output logic [6:0]  dec_index,

  // ACKNOWLEDGMENT OUT
  output logic        ack_valid,
  output logic [31:0] ack_src_addr,
  output logic [15:0] ack_src_pdc,
  output logic [6:0]  ack_index,
  output logic [31:0] ack_psn,
  output logic [2:0]  ack_reason,
  output logic [3:0]  ack_sack_base,
  output logic [31:0] ack_sack,

  // CLOSE RECORD OUT
  output logic        cls_valid,
  output logic [31:0] cls_src_addr,
  output logic [15:0] cls_src_pdc,
  output logic [6:0]  cls_index,
  output logic        cls_reason
);

  logic output_clk;
  logic no_index;

  assign no_index = (build_code == DEC_NO_CONTEXT) | (build_code == DEC_TABLE_FULL);

  pds_clock_gate u_gate_output (
    .clk         (clk_core),
    .enable      (build_dec_valid | build_ack_valid | build_cls_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      dec_valid <= 1'b0;
      ack_valid <= 1'b0;
      cls_valid <= 1'b0;
    end else begin
      dec_valid <= build_dec_valid;
      ack_valid <= build_ack_valid;
      cls_valid <= build_cls_valid;
    end
  end

  // Decision
  always_ff @(posedge output_clk) begin
    dec_tag <= build_tag;
    dec_code <= build_code;
    dec_index <= no_index ? 7'd0 : build_index;
  end

  // Acknowledgment and close record share the key and index.
  always_ff @(posedge output_clk) begin
    ack_src_addr <= build_key[47:16];
    ack_src_pdc <= build_key[15:0];
    ack_index <= build_index;
    ack_psn <= build_psn;
    ack_reason <= build_reason;
    ack_sack_base <= build_sack_base;
    ack_sack <= build_sack;
    cls_reason <= build_retire_reason;
  end

  assign cls_src_addr = ack_src_addr;
  assign cls_src_pdc = ack_src_pdc;
  assign cls_index = ack_index;

endmodule
