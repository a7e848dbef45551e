// Acknowledgment build register: selective field rotated to the cumulative PSN, and its base.
module pds_ack_build
  import pds_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_core_n,
  input  logic                     scan_en,

  // UPDATE REGISTER
  input  logic                     update_valid,
  input  logic                     update_header,
  input  logic [6:0]               update_index,
  input  logic [47:0]              update_key,
  input  logic [15:0]              update_tag,
  input  logic [2:0]               update_code,
  input  logic                     update_ack,
  input  logic [2:0]               update_reason,
  input  logic                     update_retire,
  input  logic                     update_retire_reason,
  input  logic                     update_closed,
  input  logic [31:0]              update_next_psn,
  input  logic [BITMAP_WINDOW-1:0] update_bitmap,

  // BUILD REGISTER AND SELECTIVE FIELD
  output logic                     build_dec_valid,
  output logic                     build_ack_valid,
  output logic                     build_cls_valid,
  output logic [6:0]               build_index,
  output logic [47:0]              build_key,
  output logic [15:0]              build_tag,
  output logic [2:0]               build_code,
  output logic [31:0]              build_psn,
  output logic [2:0]               build_reason,
  output logic                     build_retire_reason,
  output logic [3:0]               build_sack_base,
  output logic [31:0]              build_sack
);

  localparam int W = BITMAP_WINDOW;
  localparam int LW = $clog2(W);
  localparam int GROUPS = W / 8;
  localparam int LAST_BASE = GROUPS - 4;

  // EDGE 7 TO 8: ROTATION AND BASE
  // R[i] is the bit of PSN C + 1 + i, which sits at ring position C + 1 + i.
  logic [W-1:0]     received;
  logic [W-1:0]     received_q;
  logic [W+31:0]    received_padded;
  logic [W-1:0]     rotated;
  logic [W-1:0]     step;
  logic [GROUPS-1:0] group_any;
  logic [3:0]       lowest_group;
  logic [3:0]       sack_base;
  logic             build_clk;

  always_comb begin
    rotated = update_bitmap;
    for (int stage = 0; stage < LW; stage++) begin
      for (int i = 0; i < W; i++) begin
        step[i] = update_next_psn[stage] ? rotated[(i + (1 << stage)) % W] : rotated[i];
      end
      rotated = step;
    end
    received = update_closed ? '0 : rotated;
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group] = |received[8*group +: 8];
    end
    lowest_group = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (group_any[group]) begin
        lowest_group = 4'(group);
      end
    end
    sack_base = (lowest_group > 4'(LAST_BASE)) ? 4'(LAST_BASE) : lowest_group;
  end

  pds_clock_gate u_gate_build (
    .clk         (clk_core),
    .enable      (update_valid),
    .test_enable (scan_en),
    .gated_clk   (build_clk)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      build_dec_valid <= 1'b0;
      build_ack_valid <= 1'b0;
      build_cls_valid <= 1'b0;
    end else begin
      build_dec_valid <= update_valid & update_header;
      build_ack_valid <= update_valid & update_ack;
      build_cls_valid <= update_valid & update_retire;
    end
  end

  always_ff @(posedge build_clk) begin
    build_index <= update_index;
    build_key <= update_key;
    build_tag <= update_tag;
    build_code <= update_code;
    build_psn <= update_next_psn - 32'd1;
    build_reason <= update_reason;
    build_retire_reason <= update_retire_reason;
    build_sack_base <= sack_base;
    received_q <= received;
  end

  // EDGE 8 TO 9: SELECTIVE FIELD
  // The base never passes LAST_BASE, but the select is four bits wide, so the
  // field is cut from a copy padded with zeros past the window's end.
  assign received_padded = {32'd0, received_q};
  assign build_sack = received_padded[8*build_sack_base +: 32];

endmodule
