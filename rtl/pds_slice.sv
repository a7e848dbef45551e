// Context slice: 128 receive contexts, looked up, updated and acknowledged at one event per cycle.
module pds_slice
  import pds_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst_core_n,
  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,

  // EVENT IN
  input  logic                         in_valid,
  input  logic                         in_event,
  input  logic [31:0]                  in_src_addr,
  input  logic [15:0]                  in_src_pdc,
  input  logic [6:0]                   in_set0,
  input  logic [6:0]                   in_set1,
  input  logic [31:0]                  in_psn,
  input  logic [7:0]                   in_psn_offset,
  input  logic [1:0]                   in_mode,
  input  logic                         in_open,
  input  logic                         in_close,
  input  logic [15:0]                  in_tag,
  input  logic                         in_op,

  input  logic [7:0]                   cfg_ack_coalesce,
  input  logic                         cfg_retain_tick,
  input  logic                         cfg_retain_off,

  output logic                         init_done,
  output logic                         reclaim_req,

  // DECISION OUT
  output logic                         dec_valid,
  output logic [15:0]                  dec_tag,
  output logic [2:0]                   dec_code,
  output logic [6:0]                   dec_index,

  // ACKNOWLEDGMENT OUT
  output logic                         ack_valid,
  output logic [31:0]                  ack_src_addr,
  output logic [15:0]                  ack_src_pdc,
  output logic [6:0]                   ack_index,
  output logic [31:0]                  ack_psn,
  output logic [2:0]                   ack_reason,
  output logic [3:0]                   ack_sack_base,
  output logic [31:0]                  ack_sack,

  // CLOSE RECORD OUT
  output logic                         cls_valid,
  output logic [31:0]                  cls_src_addr,
  output logic [15:0]                  cls_src_pdc,
  output logic [6:0]                   cls_index,
  output logic                         cls_reason,

  // COUNTERS
  input  logic [2:0]                   cnt_sel,
  input  logic                         cnt_write,
  input  logic [31:0]                  cnt_wdata,
  output logic [31:0]                  cnt_rdata
);

  localparam int W = BITMAP_WINDOW;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // INPUT REGISTER
  logic        reclaim_launch;
  logic [6:0]  reclaim_index;
  logic [8:0]  reclaim_location;
  logic        intake_valid;
  logic        intake_send;
  logic        intake_reclaim;
  logic [47:0] intake_key;
  logic [6:0]  intake_set0;
  logic [6:0]  intake_set1;
  logic [6:0]  intake_index;
  logic [1:0]  intake_kind;
  logic [31:0] intake_psn;
  logic [7:0]  intake_psn_offset;
  logic [1:0]  intake_mode;
  logic        intake_open;
  logic        intake_close;
  logic [15:0] intake_tag;
  logic        intake_op;

  pds_slice_in u_slice_in (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .scan_en              (scan_en),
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
    .reclaim_req          (reclaim_req),
    .closed_head_index    (reclaim_index),
    .closed_head_location (reclaim_location),
    .reclaim_launch       (reclaim_launch),
    .intake_valid         (intake_valid),
    .intake_send          (intake_send),
    .intake_reclaim       (intake_reclaim),
    .intake_key           (intake_key),
    .intake_set0          (intake_set0),
    .intake_set1          (intake_set1),
    .intake_index         (intake_index),
    .intake_kind          (intake_kind),
    .intake_psn           (intake_psn),
    .intake_psn_offset    (intake_psn_offset),
    .intake_mode          (intake_mode),
    .intake_open          (intake_open),
    .intake_close         (intake_close),
    .intake_tag           (intake_tag),
    .intake_op            (intake_op)
  );

  // INITIALIZATION
  logic       init_active;
  logic [6:0] init_address;

  pds_slice_init u_slice_init (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .init_active  (init_active),
    .init_address (init_address),
    .init_done    (init_done)
  );

  // HASH WAYS
  logic        hash_read_enable;
  logic [6:0]  hash0_read_address;
  logic [6:0]  hash1_read_address;
  logic [63:0] hash0_read_data;
  logic [63:0] hash1_read_data;
  logic        hash0_write_enable;
  logic        hash1_write_enable;
  logic [6:0]  hash_write_address;
  logic [63:0] hash_write_data;
  logic [6:0]  table_write_address;
  logic [63:0] hash_table_data;

  assign table_write_address = init_active ? init_address : hash_write_address;
  assign hash_table_data = init_active ? '0 : hash_write_data;

  pds_sram_128x64 u_hash_way0 (
    .clk           (clk_core),
    .read_enable   (hash_read_enable),
    .read_address  (hash0_read_address),
    .read_data     (hash0_read_data),
    .write_enable  (init_active | hash0_write_enable),
    .write_address (table_write_address),
    .write_data    (hash_table_data)
  );

  pds_sram_128x64 u_hash_way1 (
    .clk           (clk_core),
    .read_enable   (hash_read_enable),
    .read_address  (hash1_read_address),
    .read_data     (hash1_read_data),
    .write_enable  (init_active | hash1_write_enable),
    .write_address (table_write_address),
    .write_data    (hash_table_data)
  );

  // LOOKUP
  logic        free_any;
  logic [6:0]  free_lowest;
  logic        alloc_take;
  logic        reclaim_done;
  logic        reclaim_allowed;
  logic [47:0] address_key;
  logic [47:0] read_key;
  logic [47:0] update_key;
  logic        lookup_valid;
  logic        lookup_send;
  logic        lookup_reclaim;
  logic        lookup_hit;
  logic        lookup_alloc;
  logic        lookup_table_full;
  logic        lookup_slot_full;
  logic        lookup_holder0_valid;
  logic [6:0]  lookup_holder0_index;
  logic        lookup_holder1_valid;
  logic [6:0]  lookup_holder1_index;
  logic [6:0]  lookup_index;
  logic [8:0]  lookup_location;
  logic [47:0] lookup_key;
  logic [31:0] lookup_psn;
  logic [7:0]  lookup_psn_offset;
  logic [1:0]  lookup_mode;
  logic        lookup_open;
  logic        lookup_close;
  logic [15:0] lookup_tag;
  logic        lookup_op;

  pds_lookup u_lookup (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .scan_en              (scan_en),
    .intake_valid         (intake_valid),
    .intake_send          (intake_send),
    .intake_reclaim       (intake_reclaim),
    .intake_key           (intake_key),
    .intake_set0          (intake_set0),
    .intake_set1          (intake_set1),
    .intake_index         (intake_index),
    .intake_kind          (intake_kind),
    .intake_psn           (intake_psn),
    .intake_psn_offset    (intake_psn_offset),
    .intake_mode          (intake_mode),
    .intake_open          (intake_open),
    .intake_close         (intake_close),
    .intake_tag           (intake_tag),
    .intake_op            (intake_op),
    .hash_read_enable     (hash_read_enable),
    .hash0_read_address   (hash0_read_address),
    .hash1_read_address   (hash1_read_address),
    .hash0_read_data      (hash0_read_data),
    .hash1_read_data      (hash1_read_data),
    .hash0_write_enable   (hash0_write_enable),
    .hash1_write_enable   (hash1_write_enable),
    .hash_write_address   (hash_write_address),
    .hash_write_data      (hash_write_data),
    .free_any             (free_any),
    .free_lowest          (free_lowest),
    .alloc_take           (alloc_take),
    .reclaim_done         (reclaim_done),
    .reclaim_allowed      (reclaim_allowed),
    .address_key          (address_key),
    .read_key             (read_key),
    .update_key           (update_key),
    .lookup_valid         (lookup_valid),
    .lookup_send          (lookup_send),
    .lookup_reclaim       (lookup_reclaim),
    .lookup_hit           (lookup_hit),
    .lookup_alloc         (lookup_alloc),
    .lookup_table_full    (lookup_table_full),
    .lookup_slot_full     (lookup_slot_full),
    .lookup_holder0_valid (lookup_holder0_valid),
    .lookup_holder0_index (lookup_holder0_index),
    .lookup_holder1_valid (lookup_holder1_valid),
    .lookup_holder1_index (lookup_holder1_index),
    .lookup_index         (lookup_index),
    .lookup_location      (lookup_location),
    .lookup_key           (lookup_key),
    .lookup_psn           (lookup_psn),
    .lookup_psn_offset    (lookup_psn_offset),
    .lookup_mode          (lookup_mode),
    .lookup_open          (lookup_open),
    .lookup_close         (lookup_close),
    .lookup_tag           (lookup_tag),
    .lookup_op            (lookup_op)
  );

  // STATE AND BITMAP
  logic          state_read_enable;
  logic [6:0]    state_read_address;
  logic [127:0]  state_read_data;
  logic [W-1:0]  bitmap_read_data;
  logic          state_write_enable;
  logic [6:0]    state_write_address;
  logic [127:0]  state_write_data;
  logic [W-1:0]  bitmap_write_data;
  logic [6:0]    row_write_address;
  logic [127:0]  state_row_data;
  logic [63:0]   bitmap_low_read;
  logic [63:0]   bitmap_high_read;

  assign row_write_address = init_active ? init_address : state_write_address;
  assign state_row_data = init_active ? '0 : state_write_data;

  pds_sram_128x64 u_state_low (
    .clk           (clk_core),
    .read_enable   (state_read_enable),
    .read_address  (state_read_address),
    .read_data     (state_read_data[63:0]),
    .write_enable  (init_active | state_write_enable),
    .write_address (row_write_address),
    .write_data    (state_row_data[63:0])
  );

  pds_sram_128x64 u_state_high (
    .clk           (clk_core),
    .read_enable   (state_read_enable),
    .read_address  (state_read_address),
    .read_data     (state_read_data[127:64]),
    .write_enable  (init_active | state_write_enable),
    .write_address (row_write_address),
    .write_data    (state_row_data[127:64])
  );

  // Half the window in each macro. The bitmap rows need no initialization, since a
  // new context starts from an empty bitmap.
  pds_sram_128x64 u_bitmap_low (
    .clk           (clk_core),
    .read_enable   (state_read_enable),
    .read_address  (state_read_address),
    .read_data     (bitmap_low_read),
    .write_enable  (state_write_enable),
    .write_address (state_write_address),
    .write_data    (64'(bitmap_write_data[W/2-1:0]))
  );

  pds_sram_128x64 u_bitmap_high (
    .clk           (clk_core),
    .read_enable   (state_read_enable),
    .read_address  (state_read_address),
    .read_data     (bitmap_high_read),
    .write_enable  (state_write_enable),
    .write_address (state_write_address),
    .write_data    (64'(bitmap_write_data[W-1:W/2]))
  );

  assign bitmap_read_data = {bitmap_high_read[W/2-1:0], bitmap_low_read[W/2-1:0]};

  // UPDATE
  logic                update_valid;
  logic                update_header;
  logic                update_send;
  logic                update_reclaim;
  logic                update_alloc;
  logic                update_reopen;
  logic                update_table_full;
  logic [6:0]          update_index;
  logic [8:0]          update_location;
  logic [15:0]         update_tag;
  logic [2:0]          update_code;
  logic                update_ack;
  logic [2:0]          update_reason;
  logic                update_retire;
  logic                update_retire_reason;
  logic                update_closed;
  logic [31:0]         update_next_psn;
  logic [W-1:0]        update_bitmap;

  pds_ctx_update u_ctx_update (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .scan_en              (scan_en),
    .cfg_ack_coalesce     (cfg_ack_coalesce),
    .lookup_valid         (lookup_valid),
    .lookup_send          (lookup_send),
    .lookup_reclaim       (lookup_reclaim),
    .lookup_hit           (lookup_hit),
    .lookup_alloc         (lookup_alloc),
    .lookup_table_full    (lookup_table_full),
    .lookup_index         (lookup_index),
    .lookup_location      (lookup_location),
    .lookup_key           (lookup_key),
    .lookup_psn           (lookup_psn),
    .lookup_psn_offset    (lookup_psn_offset),
    .lookup_mode          (lookup_mode),
    .lookup_open          (lookup_open),
    .lookup_close         (lookup_close),
    .lookup_tag           (lookup_tag),
    .lookup_op            (lookup_op),
    .state_read_enable    (state_read_enable),
    .state_read_address   (state_read_address),
    .state_read_data      (state_read_data),
    .bitmap_read_data     (bitmap_read_data),
    .state_write_enable   (state_write_enable),
    .state_write_address  (state_write_address),
    .state_write_data     (state_write_data),
    .bitmap_write_data    (bitmap_write_data),
    .address_key          (address_key),
    .read_key             (read_key),
    .update_key           (update_key),
    .update_valid         (update_valid),
    .update_header        (update_header),
    .update_send          (update_send),
    .update_reclaim       (update_reclaim),
    .update_alloc         (update_alloc),
    .update_reopen        (update_reopen),
    .update_table_full    (update_table_full),
    .update_index         (update_index),
    .update_location      (update_location),
    .update_tag           (update_tag),
    .update_code          (update_code),
    .update_ack           (update_ack),
    .update_reason        (update_reason),
    .update_retire        (update_retire),
    .update_retire_reason (update_retire_reason),
    .update_closed        (update_closed),
    .update_next_psn      (update_next_psn),
    .update_bitmap        (update_bitmap)
  );

  // FREE LIST, CLOSED CONTEXTS AND RECLAIM
  pds_free_list u_free_list (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .scan_en          (scan_en),
    .cfg_retain_tick  (cfg_retain_tick),
    .cfg_retain_off   (cfg_retain_off),
    .free_any         (free_any),
    .free_lowest      (free_lowest),
    .alloc_take       (alloc_take),
    .reclaim_done     (reclaim_done),
    .reclaim_allowed  (reclaim_allowed),
    .found_valid      (lookup_valid & lookup_hit),
    .found_index      (lookup_index),
    .slot_refused     (lookup_valid & lookup_slot_full),
    .holder0_valid    (lookup_holder0_valid),
    .holder0_index    (lookup_holder0_index),
    .holder1_valid    (lookup_holder1_valid),
    .holder1_index    (lookup_holder1_index),
    .retire_valid     (update_valid & update_retire),
    .retire_index     (update_index),
    .retire_location  (update_location),
    .reopen_valid     (update_valid & update_reopen),
    .reopen_index     (update_index),
    .reclaim_launch   (reclaim_launch),
    .reclaim_index    (reclaim_index),
    .reclaim_location (reclaim_location),
    .reclaim_req      (reclaim_req)
  );

  // ACKNOWLEDGMENT BUILD AND OUTPUT REGISTER
  logic        build_dec_valid;
  logic        build_ack_valid;
  logic        build_cls_valid;
  logic [6:0]  build_index;
  logic [47:0] build_key;
  logic [15:0] build_tag;
  logic [2:0]  build_code;
  logic [31:0] build_psn;
  logic [2:0]  build_reason;
  logic        build_retire_reason;
  logic [3:0]  build_sack_base;
  logic [31:0] build_sack;

  pds_ack_build u_ack_build (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .scan_en              (scan_en),
    .update_valid         (update_valid),
    .update_header        (update_header),
    .update_index         (update_index),
    .update_key           (update_key),
    .update_tag           (update_tag),
    .update_code          (update_code),
    .update_ack           (update_ack),
    .update_reason        (update_reason),
    .update_retire        (update_retire),
    .update_retire_reason (update_retire_reason),
    .update_closed        (update_closed),
    .update_next_psn      (update_next_psn),
    .update_bitmap        (update_bitmap),
    .build_dec_valid      (build_dec_valid),
    .build_ack_valid      (build_ack_valid),
    .build_cls_valid      (build_cls_valid),
    .build_index          (build_index),
    .build_key            (build_key),
    .build_tag            (build_tag),
    .build_code           (build_code),
    .build_psn            (build_psn),
    .build_reason         (build_reason),
    .build_retire_reason  (build_retire_reason),
    .build_sack_base      (build_sack_base),
    .build_sack           (build_sack)
  );

  pds_slice_out u_slice_out (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .scan_en             (scan_en),
    .build_dec_valid     (build_dec_valid),
    .build_ack_valid     (build_ack_valid),
    .build_cls_valid     (build_cls_valid),
    .build_index         (build_index),
    .build_key           (build_key),
    .build_tag           (build_tag),
    .build_code          (build_code),
    .build_psn           (build_psn),
    .build_reason        (build_reason),
    .build_retire_reason (build_retire_reason),
    .build_sack_base     (build_sack_base),
    .build_sack          (build_sack),
    .dec_valid           (dec_valid),
    .dec_tag             (dec_tag),
    .dec_code            (dec_code),
    .dec_index           (dec_index),
    .ack_valid           (ack_valid),
    .ack_src_addr        (ack_src_addr),
    .ack_src_pdc         (ack_src_pdc),
    .ack_index           (ack_index),
    .ack_psn             (ack_psn),
    .ack_reason          (ack_reason),
    .ack_sack_base       (ack_sack_base),
    .ack_sack            (ack_sack),
    .cls_valid           (cls_valid),
    .cls_src_addr        (cls_src_addr),
    .cls_src_pdc         (cls_src_pdc),
    .cls_index           (cls_index),
    .cls_reason          (cls_reason)
  );

  // COUNTERS
  logic [7:0] count_events;
  logic       decided;

  assign decided = update_valid & update_header;
  assign count_events[0] = decided & ((update_code == DEC_DELIVER) | (update_code == DEC_DELIVER_DUP));
  assign count_events[1] = decided & ((update_code == DEC_DELIVER_DUP) | (update_code == DEC_DROP_DUP));
  assign count_events[2] = decided & ((update_code == DEC_DROP_ORDER) | (update_code == DEC_DROP_WINDOW));
  assign count_events[3] = update_valid & (update_header | update_send) & (update_code == DEC_NO_CONTEXT);
  assign count_events[4] = decided & update_table_full;
  assign count_events[5] = update_valid & (update_alloc | update_reopen);
  assign count_events[6] = update_valid & update_retire;
  assign count_events[7] = update_valid & update_reclaim;

  pds_slice_counters u_slice_counters (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .count_events (count_events),
    .cnt_sel      (cnt_sel),
    .cnt_write    (cnt_write),
    .cnt_wdata    (cnt_wdata),
    .cnt_rdata    (cnt_rdata)
  );

endmodule
