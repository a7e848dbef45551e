// Shared sizes, codes and the source-key hash of the PDS engine.
package pds_pkg;

  // SIZES
  localparam int BITMAP_WINDOW = 128;            // receive window, 64 or 128
  localparam int CONTEXTS = 128;                 // contexts per slice
  localparam int STASH_ENTRIES = 32;
  localparam int SLICES = 4;
  localparam int RESERVE = 8;                    // free indices a slice refills by reclaim

  // SCAN CHAINS
  localparam int SLICE_SCAN_CHAINS = 16;
  localparam int TOP_CORE_SCAN_CHAINS = 12;
  localparam int TOP_MAC_SCAN_CHAINS = 6;
  localparam int TOP_REG_SCAN_CHAINS = 1;
  localparam int TOP_SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS
                                   + TOP_MAC_SCAN_CHAINS + TOP_REG_SCAN_CHAINS;

  // PAYLOAD
  localparam int PAYLOAD_BITS = 1056;

  // DELIVERY MODES
  localparam logic [1:0] MODE_ORDERED = 2'd0;
  localparam logic [1:0] MODE_UNORDERED = 2'd1;
  localparam logic [1:0] MODE_IDEMPOTENT = 2'd2;

  // DECISION CODES
  localparam logic [2:0] DEC_DELIVER = 3'd0;
  localparam logic [2:0] DEC_DELIVER_DUP = 3'd1;
  localparam logic [2:0] DEC_DROP_DUP = 3'd2;
  localparam logic [2:0] DEC_DROP_ORDER = 3'd3;
  localparam logic [2:0] DEC_DROP_WINDOW = 3'd4;
  localparam logic [2:0] DEC_NO_CONTEXT = 3'd5;
  localparam logic [2:0] DEC_TABLE_FULL = 3'd6;

  // ACKNOWLEDGMENT REASONS
  localparam logic [2:0] ACK_COALESCE = 3'd0;
  localparam logic [2:0] ACK_GAP = 3'd1;
  localparam logic [2:0] ACK_DUPLICATE = 3'd2;
  localparam logic [2:0] ACK_FINAL = 3'd3;
  localparam logic [2:0] ACK_REQUEST = 3'd4;

  // SEND EVENT OPERATIONS
  localparam logic EVT_ACK_REQUEST = 1'b0;
  localparam logic EVT_CLOSE_REQUEST = 1'b1;

  // CONTEXT LOCATION KINDS
  localparam logic [1:0] KIND_WAY0 = 2'd0;
  localparam logic [1:0] KIND_WAY1 = 2'd1;
  localparam logic [1:0] KIND_STASH = 2'd2;

  // CLOSE REASONS
  localparam logic CLS_CLOSE_PSN = 1'b0;
  localparam logic CLS_REQUEST = 1'b1;

  // H3 HASH OF THE SOURCE KEY
  localparam logic [47:0] HASH_MASK [16] = '{
    48'hac83_42ec_ebbf, 48'hdc36_dd87_7743, 48'hd786_43a8_0827, 48'hce4c_7c99_e5ba,
    48'h738b_1ce5_b83e, 48'he85a_4492_2e6b, 48'h435d_b3a3_e6ae, 48'h0333_b569_2a31,
    48'h88fb_2d84_86d0, 48'h9264_b172_8505, 48'h6b4c_8a68_782e, 48'hcf2a_31d4_5a8e,
    48'h96bb_8035_3261, 48'hd5be_49ee_07db, 48'h0103_d1e2_7569, 48'h9fda_9de9_32f5
  };

  function automatic logic [15:0] key_hash(input logic [47:0] key);
    logic [15:0] hash;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      hash[bit_index] = ^(key & HASH_MASK[bit_index]);
    end
    return hash;
  endfunction

endpackage
