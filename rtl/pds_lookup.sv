// Key lookup over two hash ways and the stash, with forwarding of pending inserts and deletes.
module pds_lookup
  import pds_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  // INPUT REGISTER
  input  logic        intake_valid,
  input  logic        intake_send,
  input  logic        intake_reclaim,
  input  logic [47:0] intake_key,
  input  logic [6:0]  intake_set0,          // way 0 set, or the reclaimed slot
  input  logic [6:0]  intake_set1,          // way 1 set, or the reclaimed slot
  input  logic [6:0]  intake_index,         // reclaimed index
  input  logic [1:0]  intake_kind,          // reclaimed slot kind
  input  logic [31:0] intake_psn,
  input  logic [7:0]  intake_psn_offset,
  input  logic [1:0]  intake_mode,
  input  logic        intake_open,
  input  logic        intake_close,
  input  logic [15:0] intake_tag,
  input  logic        intake_op,

  // HASH MACROS
  output logic        hash_read_enable,
  output logic [6:0]  hash0_read_address,
  output logic [6:0]  hash1_read_address,
  input  logic [63:0] hash0_read_data,
  input  logic [63:0] hash1_read_data,
  output logic        hash0_write_enable,
  output logic        hash1_write_enable,
  output logic [6:0]  hash_write_address,
  output logic [63:0] hash_write_data,

  // FREE LIST
  input  logic        free_any,
  input  logic [6:0]  free_lowest,
  output logic        alloc_take,
  output logic        reclaim_done,
  input  logic        reclaim_allowed,

  // KEYS IN FLIGHT
  input  logic [47:0] address_key,
  input  logic [47:0] read_key,
  input  logic [47:0] update_key,

  // LOOKUP REGISTER
  output logic        lookup_valid,
  output logic        lookup_send,
  output logic        lookup_reclaim,
  output logic        lookup_hit,
  output logic        lookup_alloc,
  output logic        lookup_table_full,
  output logic        lookup_slot_full,     // refused for want of a slot while an index is free
  output logic        lookup_holder0_valid, // way 0 slot held by a context in the macro
  output logic [6:0]  lookup_holder0_index,
  output logic        lookup_holder1_valid,
  output logic [6:0]  lookup_holder1_index,
  output logic [6:0]  lookup_index,
  output logic [8:0]  lookup_location,
  output logic [47:0] lookup_key,
  output logic [31:0] lookup_psn,
  output logic [7:0]  lookup_psn_offset,
  output logic [1:0]  lookup_mode,
  output logic        lookup_open,
  output logic        lookup_close,
  output logic [15:0] lookup_tag,
  output logic        lookup_op
);

  localparam int S = STASH_ENTRIES;
  localparam int LS = $clog2(STASH_ENTRIES);

  // Insert or delete, written to a hash way or the stash at edge 8.
  typedef struct packed {
    logic        valid;
    logic        insert;
    logic [1:0]  kind;
    logic [6:0]  address;                  // set, or stash slot
    logic [6:0]  index;
  } hash_op_t;

  typedef struct packed {
    logic          send;
    logic          reclaim;
    logic [47:0]   key;
    logic [6:0]    set0;
    logic [6:0]    set1;
    logic [6:0]    index;
    logic [1:0]    kind;
    logic [31:0]   psn;
    logic [7:0]    psn_offset;
    logic [1:0]    mode;
    logic          open;
    logic          close;
    logic [15:0]   tag;
    logic          op;
    logic          previous_key_equal;     // against the event one edge ahead
    logic          previous_set0_equal;
    logic          previous_set1_equal;
    logic          pending_hit;            // an older pending insert has this key
    logic [6:0]    pending_index;
    logic          way0_touched;           // an older pending operation on the way 0 slot
    logic          way0_occupied;
    logic          way1_touched;
    logic          way1_occupied;
    logic          stash_hit;
    logic [LS-1:0] stash_slot;
    logic [6:0]    stash_index;
    logic [S-1:0]  stash_occupied;
  } probe_t;

  typedef struct packed {
    logic          send;
    logic          reclaim;
    logic          hit;
    logic          alloc;
    logic          table_full;
    logic          slot_full;
    logic          holder0_valid;
    logic [6:0]    holder0_index;
    logic          holder1_valid;
    logic [6:0]    holder1_index;
    logic [6:0]    index;
    logic [8:0]    location;
    logic [47:0]   key;
    logic [31:0]   psn;
    logic [7:0]    psn_offset;
    logic [1:0]    mode;
    logic          open;
    logic          close;
    logic [15:0]   tag;
    logic          op;
  } lookup_t;

  // STASH
  logic [S-1:0]  stash_valid;
  logic [47:0]   stash_key [S];
  logic [6:0]    stash_index [S];
  hash_op_t      pending_q [4];            // operations captured at edges 4 to 7
  logic [S-1:0]  stash_write;

  // Entries are written at edge 8 with the hash macros.
  always_comb begin
    for (int slot = 0; slot < S; slot++) begin
      stash_write[slot] = pending_q[3].valid & (pending_q[3].kind == KIND_STASH)
                          & (pending_q[3].address[LS-1:0] == LS'(slot));
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      stash_valid <= '0;
    end else begin
      for (int slot = 0; slot < S; slot++) begin
        if (stash_write[slot]) begin
          stash_valid[slot] <= pending_q[3].insert;
        end
      end
    end
  end

  for (genvar slot = 0; slot < S; slot++) begin : g_stash
    logic        entry_clk;
    logic [47:0] key_q;
    logic [6:0]  index_q;

    pds_clock_gate u_gate_entry (
      .clk         (clk_core),
      .enable      (stash_write[slot] & pending_q[3].insert),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      key_q <= update_key;
      index_q <= pending_q[3].index;
    end

    assign stash_key[slot] = key_q;
    assign stash_index[slot] = index_q;
  end

  // HASH READ AND WRITE
  assign hash_read_enable = intake_valid & ~intake_reclaim;
  assign hash0_read_address = intake_set0;
  assign hash1_read_address = intake_set1;
  assign hash0_write_enable = pending_q[3].valid & (pending_q[3].kind == KIND_WAY0);
  assign hash1_write_enable = pending_q[3].valid & (pending_q[3].kind == KIND_WAY1);
  assign hash_write_address = pending_q[3].address;
  assign hash_write_data = pending_q[3].insert ? {8'd0, 1'b1, pending_q[3].index, update_key} : '0;

  // EDGE 2 TO 3: STASH COMPARE AND OLDER PENDING OPERATIONS
  // Operations captured at edges 4 to 7 are written before or at the edge that reads
  // the macros for this event, so they are applied here. The one in the lookup stage
  // now is applied in the next cycle.
  probe_t        probe_d;
  probe_t        probe_q;
  logic          probe_valid;
  logic          probe_clk;
  logic [47:0]   pending_key [4];
  logic [S-1:0]  stash_match;
  logic [S-1:0]  stash_touched;
  logic [S-1:0]  stash_hits;

  assign pending_key[0] = lookup_key;
  assign pending_key[1] = address_key;
  assign pending_key[2] = read_key;
  assign pending_key[3] = update_key;

  always_comb begin
    probe_d.send = intake_send;
    probe_d.reclaim = intake_reclaim;
    probe_d.key = intake_key;
    probe_d.set0 = intake_set0;
    probe_d.set1 = intake_set1;
    probe_d.index = intake_index;
    probe_d.kind = intake_kind;
    probe_d.psn = intake_psn;
    probe_d.psn_offset = intake_psn_offset;
    probe_d.mode = intake_mode;
    probe_d.open = intake_open;
    probe_d.close = intake_close;
    probe_d.tag = intake_tag;
    probe_d.op = intake_op;

    probe_d.previous_key_equal = (intake_key == probe_q.key);
    probe_d.previous_set0_equal = (intake_set0 == probe_q.set0);
    probe_d.previous_set1_equal = (intake_set1 == probe_q.set1);

    // Oldest first, so that the newest operation on a slot decides.
    probe_d.pending_hit = 1'b0;
    probe_d.pending_index = '0;
    probe_d.way0_touched = 1'b0;
    probe_d.way0_occupied = 1'b0;
    probe_d.way1_touched = 1'b0;
    probe_d.way1_occupied = 1'b0;
    stash_touched = '0;
    probe_d.stash_occupied = stash_valid;
    for (int age = 3; age >= 0; age--) begin
      if (pending_q[age].valid & pending_q[age].insert & (intake_key == pending_key[age])) begin
        probe_d.pending_hit = 1'b1;
        probe_d.pending_index = pending_q[age].index;
      end
      if (pending_q[age].valid & (pending_q[age].kind == KIND_WAY0) & (pending_q[age].address == intake_set0)) begin
        probe_d.way0_touched = 1'b1;
        probe_d.way0_occupied = pending_q[age].insert;
      end
      if (pending_q[age].valid & (pending_q[age].kind == KIND_WAY1) & (pending_q[age].address == intake_set1)) begin
        probe_d.way1_touched = 1'b1;
        probe_d.way1_occupied = pending_q[age].insert;
      end
      for (int slot = 0; slot < S; slot++) begin
        if (pending_q[age].valid & (pending_q[age].kind == KIND_STASH)
            & (pending_q[age].address[LS-1:0] == LS'(slot))) begin
          stash_touched[slot] = 1'b1;
          probe_d.stash_occupied[slot] = pending_q[age].insert;
        end
      end
    end

    // A slot touched by a pending operation no longer holds what the stash flops show.
    for (int slot = 0; slot < S; slot++) begin
      stash_match[slot] = stash_valid[slot] & (stash_key[slot] == intake_key);
    end
    stash_hits = stash_match & ~stash_touched;
    probe_d.stash_hit = |stash_hits;
    probe_d.stash_slot = '0;
    probe_d.stash_index = '0;
    for (int slot = 0; slot < S; slot++) begin
      probe_d.stash_slot = probe_d.stash_slot | ({LS{stash_hits[slot]}} & LS'(slot));
      probe_d.stash_index = probe_d.stash_index | ({7{stash_hits[slot]}} & stash_index[slot]);
    end
  end

  pds_clock_gate u_gate_probe (
    .clk         (clk_core),
    .enable      (intake_valid),
    .test_enable (scan_en),
    .gated_clk   (probe_clk)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      probe_valid <= 1'b0;
    end else begin
      probe_valid <= intake_valid;
    end
  end

  always_ff @(posedge probe_clk) begin
    probe_q <= probe_d;
  end

  // EDGE 3 TO 4: HIT, ALLOCATION AND WAY CHOICE
  lookup_t       lookup_d;
  lookup_t       lookup_q;
  hash_op_t      operation;
  logic          lookup_clk;
  logic          previous_valid;
  logic          previous_way0;
  logic          previous_way1;
  logic [S-1:0]  previous_stash;
  logic          row0_valid;
  logic          row1_valid;
  logic [6:0]    row0_index;
  logic [6:0]    row1_index;
  logic          hit_previous;
  logic          hit_way0;
  logic          hit_way1;
  logic          hit_stash;
  logic          hit;
  logic          way0_occupied;
  logic          way1_occupied;
  logic [S-1:0]  stash_occupied;
  logic          stash_free_any;
  logic [LS-1:0] stash_free_slot;
  logic          wanted;
  logic          reclaim_go;

  always_comb begin
    previous_valid = pending_q[0].valid;
    previous_way0 = previous_valid & (pending_q[0].kind == KIND_WAY0) & probe_q.previous_set0_equal;
    previous_way1 = previous_valid & (pending_q[0].kind == KIND_WAY1) & probe_q.previous_set1_equal;
    for (int slot = 0; slot < S; slot++) begin
      previous_stash[slot] = previous_valid & (pending_q[0].kind == KIND_STASH)
                             & (pending_q[0].address[LS-1:0] == LS'(slot));
    end

    row0_valid = hash0_read_data[55];
    row1_valid = hash1_read_data[55];
    row0_index = hash0_read_data[54:48];
    row1_index = hash1_read_data[54:48];

    hit_previous = previous_valid & pending_q[0].insert & probe_q.previous_key_equal;
    hit_way0 = row0_valid & (hash0_read_data[47:0] == probe_q.key) & ~probe_q.way0_touched & ~previous_way0;
    hit_way1 = row1_valid & (hash1_read_data[47:0] == probe_q.key) & ~probe_q.way1_touched & ~previous_way1;
    hit_stash = probe_q.stash_hit & ~previous_stash[probe_q.stash_slot];
    hit = ~probe_q.reclaim & (hit_previous | probe_q.pending_hit | hit_way0 | hit_way1 | hit_stash);

    if (previous_way0) begin
      way0_occupied = pending_q[0].insert;
    end else if (probe_q.way0_touched) begin
      way0_occupied = probe_q.way0_occupied;
    end else begin
      way0_occupied = row0_valid;
    end
    if (previous_way1) begin
      way1_occupied = pending_q[0].insert;
    end else if (probe_q.way1_touched) begin
      way1_occupied = probe_q.way1_occupied;
    end else begin
      way1_occupied = row1_valid;
    end
    for (int slot = 0; slot < S; slot++) begin
      stash_occupied[slot] = previous_stash[slot] ? pending_q[0].insert : probe_q.stash_occupied[slot];
    end
    stash_free_any = ~&stash_occupied;
    stash_free_slot = '0;
    for (int slot = S - 1; slot >= 0; slot--) begin
      if (~stash_occupied[slot]) begin
        stash_free_slot = LS'(slot);
      end
    end

    // Allocation
    wanted = ~probe_q.send & ~probe_q.reclaim & probe_q.open & ~hit;
    lookup_d.alloc = wanted & free_any & (~way0_occupied | ~way1_occupied | stash_free_any);
    lookup_d.table_full = wanted & ~lookup_d.alloc;
    lookup_d.slot_full = wanted & free_any & way0_occupied & way1_occupied & ~stash_free_any;

    // Slot holders read from the macros, for the reclaim after a refusal. A slot that a
    // pending insert fills holds a new context, which is open.
    lookup_d.holder0_valid = row0_valid & ~probe_q.way0_touched & ~previous_way0;
    lookup_d.holder0_index = row0_index;
    lookup_d.holder1_valid = row1_valid & ~probe_q.way1_touched & ~previous_way1;
    lookup_d.holder1_index = row1_index;
    if (~way0_occupied) begin
      lookup_d.location = {KIND_WAY0, probe_q.set0};
    end else if (~way1_occupied) begin
      lookup_d.location = {KIND_WAY1, probe_q.set1};
    end else begin
      lookup_d.location = {KIND_STASH, 7'(stash_free_slot)};
    end

    if (probe_q.reclaim) begin
      lookup_d.index = probe_q.index;
    end else if (hit_previous) begin
      lookup_d.index = pending_q[0].index;
    end else if (probe_q.pending_hit) begin
      lookup_d.index = probe_q.pending_index;
    end else if (hit_way0) begin
      lookup_d.index = row0_index;
    end else if (hit_way1) begin
      lookup_d.index = row1_index;
    end else if (hit_stash) begin
      lookup_d.index = probe_q.stash_index;
    end else begin
      lookup_d.index = free_lowest;
    end

    // A reclaim deletes the slot that the free list kept for its index, unless the free
    // list cancels it because its context is no longer reclaimable.
    reclaim_go = probe_q.reclaim & reclaim_allowed;
    operation.valid = lookup_d.alloc | reclaim_go;
    operation.insert = lookup_d.alloc;
    if (probe_q.reclaim) begin
      operation.kind = probe_q.kind;
      operation.address = probe_q.set0;
    end else begin
      operation.kind = lookup_d.location[8:7];
      operation.address = lookup_d.location[6:0];
    end
    operation.index = lookup_d.index;

    lookup_d.send = probe_q.send;
    lookup_d.reclaim = probe_q.reclaim;
    lookup_d.hit = hit;
    lookup_d.key = probe_q.key;
    lookup_d.psn = probe_q.psn;
    lookup_d.psn_offset = probe_q.psn_offset;
    lookup_d.mode = probe_q.mode;
    lookup_d.open = probe_q.open;
    lookup_d.close = probe_q.close;
    lookup_d.tag = probe_q.tag;
    lookup_d.op = probe_q.op;
  end

  assign alloc_take = probe_valid & lookup_d.alloc;
  assign reclaim_done = probe_valid & probe_q.reclaim;

  pds_clock_gate u_gate_lookup (
    .clk         (clk_core),
    .enable      (probe_valid),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= probe_valid & (~probe_q.reclaim | reclaim_allowed);
    end
  end

  always_ff @(posedge lookup_clk) begin
    lookup_q <= lookup_d;
  end

  // PENDING OPERATIONS
  // The operation of the lookup register moves on with its event to the write at edge 8.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      pending_q[0] <= '0;
      pending_q[1] <= '0;
      pending_q[2] <= '0;
      pending_q[3] <= '0;
    end else begin
      pending_q[0] <= probe_valid ? operation : '0;
      pending_q[1] <= pending_q[0];
      pending_q[2] <= pending_q[1];
      pending_q[3] <= pending_q[2];
    end
  end

  // OUTPUTS
  assign lookup_send = lookup_q.send;
  assign lookup_reclaim = lookup_q.reclaim;
  assign lookup_hit = lookup_q.hit;
  assign lookup_alloc = lookup_q.alloc;
  assign lookup_table_full = lookup_q.table_full;
  assign lookup_slot_full = lookup_q.slot_full;
  assign lookup_holder0_valid = lookup_q.holder0_valid;
  assign lookup_holder0_index = lookup_q.holder0_index;
  assign lookup_holder1_valid = lookup_q.holder1_valid;
  assign lookup_holder1_index = lookup_q.holder1_index;
  assign lookup_index = lookup_q.index;
  assign lookup_location = lookup_q.location;
  assign lookup_key = lookup_q.key;
  assign lookup_psn = lookup_q.psn;
  assign lookup_psn_offset = lookup_q.psn_offset;
  assign lookup_mode = lookup_q.mode;
  assign lookup_open = lookup_q.open;
  assign lookup_close = lookup_q.close;
  assign lookup_tag = lookup_q.tag;
  assign lookup_op = lookup_q.op;

endmodule
