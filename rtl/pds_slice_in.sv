// Slice input register, which also starts a reclaim in a cycle without an event.
module pds_slice_in (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  // EVENT IN
  input  logic        in_valid,
  input  logic        in_event,
  input  logic [31:0] in_src_addr,
  input  logic [15:0] in_src_pdc,
  input  logic [6:0]  in_set0,
  input  logic [6:0]  in_set1,
  input  logic [31:0] in_psn,
  input  logic [7:0]  in_psn_offset,
  input  logic [1:0]  in_mode,
  input  logic        in_open,
  input  logic        in_close,
  input  logic [15:0] in_tag,
  input  logic        in_op,

  // RECLAIM
  input  logic        reclaim_req,
  input  logic [6:0]  closed_head_index,
  input  logic [8:0]  closed_head_location,
  output logic        reclaim_launch,

  // INPUT REGISTER
  output logic        intake_valid,
  output logic        intake_send,
  output logic        intake_reclaim,
  output logic [47:0] intake_key,
  output logic [6:0]  intake_set0,
  output logic [6:0]  intake_set1,
  output logic [6:0]  intake_index,
  output logic [1:0]  intake_kind,
  output logic [31:0] intake_psn,
  output logic [7:0]  intake_psn_offset,
  output logic [1:0]  intake_mode,
  output logic        intake_open,
  output logic        intake_close,
  output logic [15:0] intake_tag,
  output logic        intake_op
);

  logic intake_clk;

  assign reclaim_launch = ~in_valid & reclaim_req;

  pds_clock_gate u_gate_intake (
    .clk         (clk_core),
    .enable      (in_valid | reclaim_launch),
    .test_enable (scan_en),
    .gated_clk   (intake_clk)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      intake_valid <= 1'b0;
    end else begin
      intake_valid <= in_valid | reclaim_launch;
    end
  end

  // A reclaim carries its slot in both set fields, so that lookups behind it compare
  // with it as with an insert.
  always_ff @(posedge intake_clk) begin
    intake_send <= in_valid & in_event;
    intake_reclaim <= reclaim_launch;
    intake_key <= {in_src_addr, in_src_pdc};
    intake_set0 <= reclaim_launch ? closed_head_location[6:0] : in_set0;
    intake_set1 <= reclaim_launch ? closed_head_location[6:0] : in_set1;
    intake_index <= closed_head_index;
    intake_kind <= closed_head_location[8:7];
    intake_psn <= in_psn;
    intake_psn_offset <= in_psn_offset;
    intake_mode <= in_mode;
    intake_open <= in_open;
    intake_close <= in_close;
    intake_tag <= in_tag;
    intake_op <= in_op;
  end

endmodule
