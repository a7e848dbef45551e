// Stand-in for the top with every control output reset.
module pds
  import pds_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                       clk_core,
  input  logic                       clk_mac,
  input  logic                       clk_reg,
  input  logic                       rst_core_n,
  input  logic                       rst_reg_n,

  // HEADERS
  input  logic                       hdr_valid,
  output logic                       hdr_ready,
  input  logic [31:0]                hdr_src_addr,
  input  logic [15:0]                hdr_src_pdc,
  input  logic [15:0]                hdr_dst_pdc,
  input  logic [31:0]                hdr_psn,
  input  logic [7:0]                 hdr_psn_offset,
  input  logic [1:0]                 hdr_mode,
  input  logic                       hdr_open,
  input  logic                       hdr_close,
  input  logic [15:0]                hdr_tag,

  // DELIVERY DECISIONS
  output logic                       dec_valid,
  output logic [15:0]                dec_tag,
  output logic [2:0]                 dec_code,
  output logic [8:0]                 dec_pdc,

  // SEND EVENTS
  input  logic                       evt_valid,
  output logic                       evt_ready,
  input  logic [31:0]                evt_src_addr,
  input  logic [15:0]                evt_src_pdc,
  input  logic                       evt_op,

  // ACKNOWLEDGMENTS
  output logic                       ack_valid,
  input  logic                       ack_ready,
  output logic [31:0]                ack_src_addr,
  output logic [15:0]                ack_src_pdc,
  output logic [8:0]                 ack_pdc,
  output logic [31:0]                ack_psn,
  output logic [2:0]                 ack_reason,
  output logic [3:0]                 ack_sack_base,
  output logic [31:0]                ack_sack,

  // CLOSE RECORDS
  output logic                       cls_valid,
  input  logic                       cls_ready,
  output logic [31:0]                cls_src_addr,
  output logic [15:0]                cls_src_pdc,
  output logic [8:0]                 cls_pdc,
  output logic                       cls_reason,

  // REGISTER PORT
  input  logic                       reg_req,
  input  logic                       reg_write,
  input  logic [7:0]                 reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,

  // PAYLOAD
  input  logic [PAYLOAD_BITS-1:0]    pld_in,
  output logic [PAYLOAD_BITS-1:0]    pld_out,

  // SCAN
  input  logic                       scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // Ready and the register acknowledge from reset registers, and a decision
  // valid from a register that is reset.
  logic ready_q;
  logic decision_q;
  logic acknowledge_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      decision_q <= 1'b0;
    end else begin
      decision_q <= hdr_valid && ready_q;
    end
  end

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= reg_req;
    end
  end

  assign hdr_ready = ready_q;
  assign evt_ready = ready_q;
  assign dec_valid = decision_q;
  assign dec_tag = '0;
  assign dec_code = '0;
  assign dec_pdc = '0;
  assign ack_valid = 1'b0;
  assign ack_src_addr = '0;
  assign ack_src_pdc = '0;
  assign ack_pdc = '0;
  assign ack_psn = '0;
  assign ack_reason = '0;
  assign ack_sack_base = '0;
  assign ack_sack = '0;
  assign cls_valid = 1'b0;
  assign cls_src_addr = '0;
  assign cls_src_pdc = '0;
  assign cls_pdc = '0;
  assign cls_reason = 1'b0;
  assign reg_ack = acknowledge_q;
  assign reg_rdata = '0;
  assign pld_out = pld_in;
  assign scan_out = '0;

endmodule
