// Merge of the slices' acknowledgment records into one skid.
module pds_ack_merge
  import pds_pkg::*;
#(
  parameter int SKID_DEPTH = 8
) (
  input  logic                    clk_core,
  input  logic                    reset_n,
  input  logic                    scan_en,

  // SLICE ACKNOWLEDGMENTS
  input  logic [SLICES-1:0]       ack_valid,
  input  logic [SLICES-1:0][31:0] ack_src_addr,
  input  logic [SLICES-1:0][15:0] ack_src_pdc,
  input  logic [SLICES-1:0][6:0]  ack_index,
  input  logic [SLICES-1:0][31:0] ack_psn,
  input  logic [SLICES-1:0][2:0]  ack_reason,
  input  logic [SLICES-1:0][3:0]  ack_sack_base,
  input  logic [SLICES-1:0][31:0] ack_sack,

  // SKID HEAD
  output logic                    head_valid,
  output logic [127:0]            head,
  input  logic                    pop,
  output logic [3:0]              skid_used
);

  // RECORD PACKING
  logic [SLICES-1:0][127:0] record;

  for (genvar s = 0; s < SLICES; s++) begin : g_record
    assign record[s] = {ack_src_addr[s], ack_src_pdc[s], 2'(s), ack_index[s], ack_psn[s],
                        ack_reason[s], ack_sack_base[s], ack_sack[s]};
  end

  pds_merge_skid #(
    .WIDTH (128),
    .DEPTH (SKID_DEPTH)
  ) u_skid (
    .clk_core     (clk_core),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .record_valid (ack_valid),
    .record       (record),
    .head_valid   (head_valid),
    .head         (head),
    .pop          (pop),
    .used         (skid_used)
  );

endmodule
