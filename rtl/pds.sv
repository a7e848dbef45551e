// PDS engine top: port registers, dispatch, four context slices, merges, queues and registers.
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

  localparam int SKID_DEPTH = 8;
  localparam int ACK_ENTRIES = 128;
  localparam int CLOSE_ENTRIES = 64;
  localparam int SLICE_CHAIN_BITS = SLICES * SLICE_SCAN_CHAINS;

  // RESET SYNCHRONIZERS
  logic core_reset_n;
  logic reg_reset_n;

  pds_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .reset_out_n (core_reset_n)
  );

  // The synchronizer output gates the ready and valid outputs alone. The registers and the
  // slices take their synchronous reset from a second synchronizer behind the first, so that
  // the large reset net does not sit on the short port paths. It asserts with the first at
  // once, so the design's assertions are off from the moment a reset falls, and it releases
  // two edges later, while the readies are still held low by the registers it resets.
  logic core_register_reset_n;

  pds_reset_sync u_core_register_reset_sync (
    .clk         (clk_core),
    .reset_in_n  (core_reset_n),
    .reset_out_n (core_register_reset_n)
  );

  pds_reset_sync u_reg_reset_sync (
    .clk         (clk_reg),
    .reset_in_n  (rst_reg_n),
    .reset_out_n (reg_reset_n)
  );

  // HEADER PORT
  logic        hdr_stage_valid;
  logic [31:0] hdr_stage_src_addr;
  logic [15:0] hdr_stage_src_pdc;
  logic [31:0] hdr_stage_psn;
  logic [7:0]  hdr_stage_psn_offset;
  logic [1:0]  hdr_stage_mode;
  logic        hdr_stage_open;
  logic        hdr_stage_close;
  logic [15:0] hdr_stage_tag;
  logic [15:0] hdr_stage_hash;

  pds_hdr_in u_hdr_in (
    .clk_core         (clk_core),
    .reset_n          (core_register_reset_n),
    .scan_en          (scan_en),
    .hdr_valid        (hdr_valid),
    .hdr_ready        (hdr_ready),
    .hdr_src_addr     (hdr_src_addr),
    .hdr_src_pdc      (hdr_src_pdc),
    .hdr_psn          (hdr_psn),
    .hdr_psn_offset   (hdr_psn_offset),
    .hdr_mode         (hdr_mode),
    .hdr_open         (hdr_open),
    .hdr_close        (hdr_close),
    .hdr_tag          (hdr_tag),
    .stage_valid      (hdr_stage_valid),
    .stage_src_addr   (hdr_stage_src_addr),
    .stage_src_pdc    (hdr_stage_src_pdc),
    .stage_psn        (hdr_stage_psn),
    .stage_psn_offset (hdr_stage_psn_offset),
    .stage_mode       (hdr_stage_mode),
    .stage_open       (hdr_stage_open),
    .stage_close      (hdr_stage_close),
    .stage_tag        (hdr_stage_tag),
    .stage_hash       (hdr_stage_hash)
  );

  // The destination PDC identifier is part of the header but plays no part in delivery.
  logic unused_dst_pdc;

  assign unused_dst_pdc = ^hdr_dst_pdc;

  // EVENT PORT
  logic        evt_stage_valid;
  logic [31:0] evt_stage_src_addr;
  logic [15:0] evt_stage_src_pdc;
  logic        evt_stage_op;
  logic [15:0] evt_stage_hash;

  pds_evt_in u_evt_in (
    .clk_core       (clk_core),
    .reset_n        (core_register_reset_n),
    .scan_en        (scan_en),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_src_addr   (evt_src_addr),
    .evt_src_pdc    (evt_src_pdc),
    .evt_op         (evt_op),
    .stage_valid    (evt_stage_valid),
    .stage_src_addr (evt_stage_src_addr),
    .stage_src_pdc  (evt_stage_src_pdc),
    .stage_op       (evt_stage_op),
    .stage_hash     (evt_stage_hash)
  );

  // DISPATCH
  logic [SLICES-1:0]       slice_init_done;
  logic [SLICES-1:0]       slice_reclaim_req;
  logic [SLICES-1:0]       in_valid;
  logic [SLICES-1:0]       in_event;
  logic [SLICES-1:0][31:0] in_src_addr;
  logic [SLICES-1:0][15:0] in_src_pdc;
  logic [SLICES-1:0][6:0]  in_set0;
  logic [SLICES-1:0][6:0]  in_set1;
  logic [SLICES-1:0][31:0] in_psn;
  logic [SLICES-1:0][7:0]  in_psn_offset;
  logic [SLICES-1:0][1:0]  in_mode;
  logic [SLICES-1:0]       in_open;
  logic [SLICES-1:0]       in_close;
  logic [SLICES-1:0][15:0] in_tag;
  logic [SLICES-1:0]       in_op;
  logic [7:0]              ack_used;
  logic [3:0]              ack_skid_used;
  logic [7:0]              close_used;
  logic [3:0]              close_skid_used;
  logic                    all_init_done;
  logic                    header_stall;

  pds_dispatch #(
    .SKID_DEPTH    (SKID_DEPTH),
    .ACK_ENTRIES   (ACK_ENTRIES),
    .CLOSE_ENTRIES (CLOSE_ENTRIES)
  ) u_dispatch (
    .clk_core             (clk_core),
    .reset_n              (core_register_reset_n),
    .port_reset_n         (core_reset_n),
    .scan_en              (scan_en),
    .evt_valid            (evt_valid),
    .hdr_ready            (hdr_ready),
    .evt_ready            (evt_ready),
    .hdr_stage_valid      (hdr_stage_valid),
    .hdr_stage_src_addr   (hdr_stage_src_addr),
    .hdr_stage_src_pdc    (hdr_stage_src_pdc),
    .hdr_stage_psn        (hdr_stage_psn),
    .hdr_stage_psn_offset (hdr_stage_psn_offset),
    .hdr_stage_mode       (hdr_stage_mode),
    .hdr_stage_open       (hdr_stage_open),
    .hdr_stage_close      (hdr_stage_close),
    .hdr_stage_tag        (hdr_stage_tag),
    .hdr_stage_hash       (hdr_stage_hash),
    .evt_stage_valid      (evt_stage_valid),
    .evt_stage_src_addr   (evt_stage_src_addr),
    .evt_stage_src_pdc    (evt_stage_src_pdc),
    .evt_stage_op         (evt_stage_op),
    .evt_stage_hash       (evt_stage_hash),
    .init_done            (slice_init_done),
    .reclaim_req          (slice_reclaim_req),
    .ack_used             (ack_used),
    .ack_skid_used        (ack_skid_used),
    .close_used           (close_used),
    .close_skid_used      (close_skid_used),
    .in_valid             (in_valid),
    .in_event             (in_event),
    .in_src_addr          (in_src_addr),
    .in_src_pdc           (in_src_pdc),
    .in_set0              (in_set0),
    .in_set1              (in_set1),
    .in_psn               (in_psn),
    .in_psn_offset        (in_psn_offset),
    .in_mode              (in_mode),
    .in_open              (in_open),
    .in_close             (in_close),
    .in_tag               (in_tag),
    .in_op                (in_op),
    .all_init_done        (all_init_done),
    .header_stall         (header_stall)
  );

  // SLICES
  logic [7:0]              ack_coalesce;
  logic                    retain_tick;
  logic                    retain_off;
  logic [2:0]              cnt_sel;
  logic [SLICES-1:0]       cnt_write;
  logic [31:0]             cnt_wdata;
  logic [SLICES-1:0][31:0] cnt_rdata;
  logic [SLICES-1:0]       slice_dec_valid;
  logic [SLICES-1:0][15:0] slice_dec_tag;
  logic [SLICES-1:0][2:0]  slice_dec_code;
  logic [SLICES-1:0][6:0]  slice_dec_index;
  logic [SLICES-1:0]       slice_ack_valid;
  logic [SLICES-1:0][31:0] slice_ack_src_addr;
  logic [SLICES-1:0][15:0] slice_ack_src_pdc;
  logic [SLICES-1:0][6:0]  slice_ack_index;
  logic [SLICES-1:0][31:0] slice_ack_psn;
  logic [SLICES-1:0][2:0]  slice_ack_reason;
  logic [SLICES-1:0][3:0]  slice_ack_sack_base;
  logic [SLICES-1:0][31:0] slice_ack_sack;
  logic [SLICES-1:0]       slice_cls_valid;
  logic [SLICES-1:0][31:0] slice_cls_src_addr;
  logic [SLICES-1:0][15:0] slice_cls_src_pdc;
  logic [SLICES-1:0][6:0]  slice_cls_index;
  logic [SLICES-1:0]       slice_cls_reason;

  pds_slice u_slice0 (
    .clk_core         (clk_core),
    .rst_core_n       (core_register_reset_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[0 +: SLICE_SCAN_CHAINS]),
    .scan_out         (scan_out[0 +: SLICE_SCAN_CHAINS]),
    .in_valid         (in_valid[0]),
    .in_event         (in_event[0]),
    .in_src_addr      (in_src_addr[0]),
    .in_src_pdc       (in_src_pdc[0]),
    .in_set0          (in_set0[0]),
    .in_set1          (in_set1[0]),
    .in_psn           (in_psn[0]),
    .in_psn_offset    (in_psn_offset[0]),
    .in_mode          (in_mode[0]),
    .in_open          (in_open[0]),
    .in_close         (in_close[0]),
    .in_tag           (in_tag[0]),
    .in_op            (in_op[0]),
    .cfg_ack_coalesce (ack_coalesce),
    .cfg_retain_tick  (retain_tick),
    .cfg_retain_off   (retain_off),
    .init_done        (slice_init_done[0]),
    .reclaim_req      (slice_reclaim_req[0]),
    .dec_valid        (slice_dec_valid[0]),
    .dec_tag          (slice_dec_tag[0]),
    .dec_code         (slice_dec_code[0]),
    .dec_index        (slice_dec_index[0]),
    .ack_valid        (slice_ack_valid[0]),
    .ack_src_addr     (slice_ack_src_addr[0]),
    .ack_src_pdc      (slice_ack_src_pdc[0]),
    .ack_index        (slice_ack_index[0]),
    .ack_psn          (slice_ack_psn[0]),
    .ack_reason       (slice_ack_reason[0]),
    .ack_sack_base    (slice_ack_sack_base[0]),
    .ack_sack         (slice_ack_sack[0]),
    .cls_valid        (slice_cls_valid[0]),
    .cls_src_addr     (slice_cls_src_addr[0]),
    .cls_src_pdc      (slice_cls_src_pdc[0]),
    .cls_index        (slice_cls_index[0]),
    .cls_reason       (slice_cls_reason[0]),
    .cnt_sel          (cnt_sel),
    .cnt_write        (cnt_write[0]),
    .cnt_wdata        (cnt_wdata),
    .cnt_rdata        (cnt_rdata[0])
  );

  pds_slice u_slice1 (
    .clk_core         (clk_core),
    .rst_core_n       (core_register_reset_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out         (scan_out[SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .in_valid         (in_valid[1]),
    .in_event         (in_event[1]),
    .in_src_addr      (in_src_addr[1]),
    .in_src_pdc       (in_src_pdc[1]),
    .in_set0          (in_set0[1]),
    .in_set1          (in_set1[1]),
    .in_psn           (in_psn[1]),
    .in_psn_offset    (in_psn_offset[1]),
    .in_mode          (in_mode[1]),
    .in_open          (in_open[1]),
    .in_close         (in_close[1]),
    .in_tag           (in_tag[1]),
    .in_op            (in_op[1]),
    .cfg_ack_coalesce (ack_coalesce),
    .cfg_retain_tick  (retain_tick),
    .cfg_retain_off   (retain_off),
    .init_done        (slice_init_done[1]),
    .reclaim_req      (slice_reclaim_req[1]),
    .dec_valid        (slice_dec_valid[1]),
    .dec_tag          (slice_dec_tag[1]),
    .dec_code         (slice_dec_code[1]),
    .dec_index        (slice_dec_index[1]),
    .ack_valid        (slice_ack_valid[1]),
    .ack_src_addr     (slice_ack_src_addr[1]),
    .ack_src_pdc      (slice_ack_src_pdc[1]),
    .ack_index        (slice_ack_index[1]),
    .ack_psn          (slice_ack_psn[1]),
    .ack_reason       (slice_ack_reason[1]),
    .ack_sack_base    (slice_ack_sack_base[1]),
    .ack_sack         (slice_ack_sack[1]),
    .cls_valid        (slice_cls_valid[1]),
    .cls_src_addr     (slice_cls_src_addr[1]),
    .cls_src_pdc      (slice_cls_src_pdc[1]),
    .cls_index        (slice_cls_index[1]),
    .cls_reason       (slice_cls_reason[1]),
    .cnt_sel          (cnt_sel),
    .cnt_write        (cnt_write[1]),
    .cnt_wdata        (cnt_wdata),
    .cnt_rdata        (cnt_rdata[1])
  );

  pds_slice u_slice2 (
    .clk_core         (clk_core),
    .rst_core_n       (core_register_reset_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out         (scan_out[2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .in_valid         (in_valid[2]),
    .in_event         (in_event[2]),
    .in_src_addr      (in_src_addr[2]),
    .in_src_pdc       (in_src_pdc[2]),
    .in_set0          (in_set0[2]),
    .in_set1          (in_set1[2]),
    .in_psn           (in_psn[2]),
    .in_psn_offset    (in_psn_offset[2]),
    .in_mode          (in_mode[2]),
    .in_open          (in_open[2]),
    .in_close         (in_close[2]),
    .in_tag           (in_tag[2]),
    .in_op            (in_op[2]),
    .cfg_ack_coalesce (ack_coalesce),
    .cfg_retain_tick  (retain_tick),
    .cfg_retain_off   (retain_off),
    .init_done        (slice_init_done[2]),
    .reclaim_req      (slice_reclaim_req[2]),
    .dec_valid        (slice_dec_valid[2]),
    .dec_tag          (slice_dec_tag[2]),
    .dec_code         (slice_dec_code[2]),
    .dec_index        (slice_dec_index[2]),
    .ack_valid        (slice_ack_valid[2]),
    .ack_src_addr     (slice_ack_src_addr[2]),
    .ack_src_pdc      (slice_ack_src_pdc[2]),
    .ack_index        (slice_ack_index[2]),
    .ack_psn          (slice_ack_psn[2]),
    .ack_reason       (slice_ack_reason[2]),
    .ack_sack_base    (slice_ack_sack_base[2]),
    .ack_sack         (slice_ack_sack[2]),
    .cls_valid        (slice_cls_valid[2]),
    .cls_src_addr     (slice_cls_src_addr[2]),
    .cls_src_pdc      (slice_cls_src_pdc[2]),
    .cls_index        (slice_cls_index[2]),
    .cls_reason       (slice_cls_reason[2]),
    .cnt_sel          (cnt_sel),
    .cnt_write        (cnt_write[2]),
    .cnt_wdata        (cnt_wdata),
    .cnt_rdata        (cnt_rdata[2])
  );

  pds_slice u_slice3 (
    .clk_core         (clk_core),
    .rst_core_n       (core_register_reset_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out         (scan_out[3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .in_valid         (in_valid[3]),
    .in_event         (in_event[3]),
    .in_src_addr      (in_src_addr[3]),
    .in_src_pdc       (in_src_pdc[3]),
    .in_set0          (in_set0[3]),
    .in_set1          (in_set1[3]),
    .in_psn           (in_psn[3]),
    .in_psn_offset    (in_psn_offset[3]),
    .in_mode          (in_mode[3]),
    .in_open          (in_open[3]),
    .in_close         (in_close[3]),
    .in_tag           (in_tag[3]),
    .in_op            (in_op[3]),
    .cfg_ack_coalesce (ack_coalesce),
    .cfg_retain_tick  (retain_tick),
    .cfg_retain_off   (retain_off),
    .init_done        (slice_init_done[3]),
    .reclaim_req      (slice_reclaim_req[3]),
    .dec_valid        (slice_dec_valid[3]),
    .dec_tag          (slice_dec_tag[3]),
    .dec_code         (slice_dec_code[3]),
    .dec_index        (slice_dec_index[3]),
    .ack_valid        (slice_ack_valid[3]),
    .ack_src_addr     (slice_ack_src_addr[3]),
    .ack_src_pdc      (slice_ack_src_pdc[3]),
    .ack_index        (slice_ack_index[3]),
    .ack_psn          (slice_ack_psn[3]),
    .ack_reason       (slice_ack_reason[3]),
    .ack_sack_base    (slice_ack_sack_base[3]),
    .ack_sack         (slice_ack_sack[3]),
    .cls_valid        (slice_cls_valid[3]),
    .cls_src_addr     (slice_cls_src_addr[3]),
    .cls_src_pdc      (slice_cls_src_pdc[3]),
    .cls_index        (slice_cls_index[3]),
    .cls_reason       (slice_cls_reason[3]),
    .cnt_sel          (cnt_sel),
    .cnt_write        (cnt_write[3]),
    .cnt_wdata        (cnt_wdata),
    .cnt_rdata        (cnt_rdata[3])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[TOP_SCAN_CHAINS-1:SLICE_CHAIN_BITS] = '0;

  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[TOP_SCAN_CHAINS-1:SLICE_CHAIN_BITS];

  // DECISIONS
  pds_dec_merge u_dec_merge (
    .clk_core     (clk_core),
    .reset_n      (core_register_reset_n),
    .port_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .slice_valid  (slice_dec_valid),
    .slice_tag    (slice_dec_tag),
    .slice_code   (slice_dec_code),
    .slice_index  (slice_dec_index),
    .dec_valid    (dec_valid),
    .dec_tag      (dec_tag),
    .dec_code     (dec_code),
    .dec_pdc      (dec_pdc)
  );

  // ACKNOWLEDGMENTS
  logic         ack_skid_valid;
  logic [127:0] ack_skid_record;
  logic         ack_skid_pop;
  logic [7:0]   ack_entries;
  logic         ack_taken;

  pds_ack_merge #(
    .SKID_DEPTH (SKID_DEPTH)
  ) u_ack_merge (
    .clk_core      (clk_core),
    .reset_n       (core_register_reset_n),
    .scan_en       (scan_en),
    .ack_valid     (slice_ack_valid),
    .ack_src_addr  (slice_ack_src_addr),
    .ack_src_pdc   (slice_ack_src_pdc),
    .ack_index     (slice_ack_index),
    .ack_psn       (slice_ack_psn),
    .ack_reason    (slice_ack_reason),
    .ack_sack_base (slice_ack_sack_base),
    .ack_sack      (slice_ack_sack),
    .head_valid    (ack_skid_valid),
    .head          (ack_skid_record),
    .pop           (ack_skid_pop),
    .skid_used     (ack_skid_used)
  );

  pds_ack_queue u_ack_queue (
    .clk_core      (clk_core),
    .reset_n       (core_register_reset_n),
    .port_reset_n  (core_reset_n),
    .scan_en       (scan_en),
    .skid_valid    (ack_skid_valid),
    .skid_record   (ack_skid_record),
    .skid_pop      (ack_skid_pop),
    .skid_used     (ack_skid_used),
    .ack_valid     (ack_valid),
    .ack_ready     (ack_ready),
    .ack_src_addr  (ack_src_addr),
    .ack_src_pdc   (ack_src_pdc),
    .ack_pdc       (ack_pdc),
    .ack_psn       (ack_psn),
    .ack_reason    (ack_reason),
    .ack_sack_base (ack_sack_base),
    .ack_sack      (ack_sack),
    .used          (ack_used),
    .entries       (ack_entries),
    .taken         (ack_taken)
  );

  // CLOSE RECORDS
  logic [7:0] close_entries;
  logic       close_taken;

  pds_close_queue #(
    .SKID_DEPTH (SKID_DEPTH)
  ) u_close_queue (
    .clk_core       (clk_core),
    .reset_n        (core_register_reset_n),
    .port_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .slice_valid    (slice_cls_valid),
    .slice_src_addr (slice_cls_src_addr),
    .slice_src_pdc  (slice_cls_src_pdc),
    .slice_index    (slice_cls_index),
    .slice_reason   (slice_cls_reason),
    .cls_valid      (cls_valid),
    .cls_ready      (cls_ready),
    .cls_src_addr   (cls_src_addr),
    .cls_src_pdc    (cls_src_pdc),
    .cls_pdc        (cls_pdc),
    .cls_reason     (cls_reason),
    .used           (close_used),
    .skid_used      (close_skid_used),
    .entries        (close_entries),
    .taken          (close_taken)
  );

  // REGISTERS
  logic        access_start;
  logic        access_write;
  logic [5:0]  access_word;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  pds_reg_port u_reg_port (
    .clk_reg      (clk_reg),
    .reg_reset_n  (reg_reset_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk_core     (clk_core),
    .core_reset_n (core_register_reset_n),
    .scan_en      (scan_en),
    .access_start (access_start),
    .access_write (access_write),
    .access_word  (access_word),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  pds_regs u_regs (
    .clk_core        (clk_core),
    .reset_n         (core_register_reset_n),
    .access_start    (access_start),
    .access_write    (access_write),
    .access_word     (access_word),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .header_accepted (hdr_stage_valid),
    .event_accepted  (evt_stage_valid),
    .ack_taken       (ack_taken),
    .close_taken     (close_taken),
    .header_stall    (header_stall),
    .all_init_done   (all_init_done),
    .ack_entries     (ack_entries),
    .close_entries   (close_entries),
    .ack_coalesce    (ack_coalesce),
    .retain_tick     (retain_tick),
    .retain_off      (retain_off),
    .cnt_sel         (cnt_sel),
    .cnt_write       (cnt_write),
    .cnt_wdata       (cnt_wdata),
    .cnt_rdata       (cnt_rdata)
  );

  // PAYLOAD
  pds_payload_pipe u_payload_pipe (
    .clk_mac (clk_mac),
    .pld_in  (pld_in),
    .pld_out (pld_out)
  );

endmodule
