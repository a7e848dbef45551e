// Context update stages: state read, forwarding select and the single-cycle update loop.
module pds_ctx_update
  import pds_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_core_n,
  input  logic                     scan_en,
  input  logic [7:0]               cfg_ack_coalesce,

  // LOOKUP REGISTER
  input  logic                     lookup_valid,
  input  logic                     lookup_send,
  input  logic                     lookup_reclaim,
  input  logic                     lookup_hit,
  input  logic                     lookup_alloc,
  input  logic                     lookup_table_full,
  input  logic [6:0]               lookup_index,
  input  logic [8:0]               lookup_location,
  input  logic [47:0]              lookup_key,
  input  logic [31:0]              lookup_psn,
  input  logic [7:0]               lookup_psn_offset,
  input  logic [1:0]               lookup_mode,
  input  logic                     lookup_open,
  input  logic                     lookup_close,
  input  logic [15:0]              lookup_tag,
  input  logic                     lookup_op,

  // STATE AND BITMAP MACROS
  output logic                     state_read_enable,
  output logic [6:0]               state_read_address,
  input  logic [127:0]             state_read_data,
  input  logic [BITMAP_WINDOW-1:0] bitmap_read_data,
  output logic                     state_write_enable,
  output logic [6:0]               state_write_address,
  output logic [127:0]             state_write_data,
  output logic [BITMAP_WINDOW-1:0] bitmap_write_data,

  // KEYS IN FLIGHT
  output logic [47:0]              address_key,         // edge 5 register
  output logic [47:0]              read_key,            // edge 6 register
  output logic [47:0]              update_key,          // edge 7 register

  // UPDATE REGISTER
  output logic                     update_valid,
  output logic                     update_header,
  output logic                     update_send,
  output logic                     update_reclaim,
  output logic                     update_alloc,
  output logic                     update_reopen,
  output logic                     update_table_full,
  output logic [6:0]               update_index,
  output logic [8:0]               update_location,
  output logic [15:0]              update_tag,
  output logic [2:0]               update_code,
  output logic                     update_ack,
  output logic [2:0]               update_reason,
  output logic                     update_retire,
  output logic                     update_retire_reason,
  output logic                     update_closed,
  output logic [31:0]              update_next_psn,
  output logic [BITMAP_WINDOW-1:0] update_bitmap
);

  localparam int W = BITMAP_WINDOW;
  localparam int LW = $clog2(W);
  localparam int DW = LW + 3;                            // low PSN difference, holds -W to 2W - 1
  localparam int CW = 9;                                 // low bits of the close PSN test

  typedef struct packed {
    logic         closed;
    logic [1:0]   mode;
    logic [31:0]  next_psn;                              // cumulative PSN plus one
    logic         close_held;
    logic [7:0]   close_low;                             // close PSN modulo 256
    logic         advanced;                              // next PSN moved since the start
    logic [7:0]   count;
    logic [47:0]  key;
    logic [8:0]   location;
    logic [W-1:0] bitmap;
  } context_t;

  typedef struct packed {
    logic         negative;
    logic         zero;
    logic         window;
    logic         beyond;
  } offset_class_t;

  typedef struct packed {
    logic         send;
    logic         reclaim;
    logic         context_found;                         // hit or allocation
    logic         alloc;
    logic         table_full;
    logic [6:0]   index;
    logic [8:0]   location;
    logic [47:0]  key;
    logic [31:0]  psn;
    logic [31:0]  fresh_next_psn;
    logic [7:0]   psn_offset;
    logic [1:0]   mode;
    logic         open;
    logic         close;
    logic [15:0]  tag;
    logic         op;
  } address_t;

  // Upper bits of an offset, as the close PSN test adds -1, 0 or 1 to them.
  typedef struct packed {
    logic         negative;
    logic         zero;
    logic         one;
    logic         all_ones;
    logic         largest;                               // largest positive value
    logic         smallest;                              // most negative value
  } high_class_t;

  typedef struct packed {
    logic          send;
    logic          reclaim;
    logic          context_found;
    logic          alloc;
    logic          table_full;
    logic [6:0]    index;
    logic [31:0]   psn;
    logic [31:LW]  psn_high_next;
    logic [W-1:0]  at_or_above;                          // ring positions at or above this PSN's
    logic          open;
    logic [31:0]   start_psn;                            // PSN less its offset
    logic [1:0]    start_mode;                           // the header's mode, for a reopening
    offset_class_t start_class;                          // this PSN against the start PSN
    logic          close;
    logic [15:0]   tag;
    logic          op;
    logic          from_update;                          // base state is the update register
    context_t      other;                                // base state otherwise
    offset_class_t other_class;
    high_class_t   other_high;                           // this PSN less the base's next PSN, upper bits
    logic [CW-1:0] other_low;                            // the same, low bits
    logic [7:0]    psn_offset;
    logic          other_bit;
    logic          previous_small;                       // offset to the previous event's base, 0 to 2W - 1
    logic          previous_wrap;                        // the same, just above -2^31
    logic          previous_negative;
    logic          previous_big;
    logic          restart_small;                        // the same against the previous event's start PSN
    logic          restart_wrap;
    logic          restart_negative;
    logic          restart_big;
    logic          previous_close;                       // previous event is a header with the close flag
    logic          beyond_previous_psn;                  // start PSN beyond the previous event's PSN
    logic          beyond_previous_base;                 // start PSN beyond the previous base's close PSN
  } read_t;

  typedef struct packed {
    logic         header;
    logic         send;
    logic         reclaim;
    logic         alloc;
    logic         reopen;
    logic         table_full;
    logic [6:0]   index;
    logic [15:0]  tag;
    logic [2:0]   code;
    logic         ack;
    logic [2:0]   reason;
    logic         retire;
    logic         retire_reason;
    context_t     state;
  } update_t;

  // PREFIX AND DECODE HELPERS
  function automatic logic [W-1:0] prefix_and(input logic [W-1:0] value);
    logic [W-1:0] result;
    result = value;
    for (int span = 1; span < W; span = span * 2) begin
      for (int i = W - 1; i >= span; i--) begin
        result[i] = result[i] & result[i - span];
      end
    end
    return result;
  endfunction

  function automatic logic [W-1:0] prefix_or(input logic [W-1:0] value);
    logic [W-1:0] result;
    result = value;
    for (int span = 1; span < W; span = span * 2) begin
      for (int i = W - 1; i >= span; i--) begin
        result[i] = result[i] | result[i - span];
      end
    end
    return result;
  endfunction

  function automatic logic [W-1:0] decode(input logic [LW-1:0] position);
    logic [W-1:0] result;
    for (int i = 0; i < W; i++) begin
      result[i] = (position == LW'(i));
    end
    return result;
  endfunction

  // Position of the first zero of a prefix-AND vector that has one.
  function automatic logic [LW-1:0] first_clear(input logic [W-1:0] run);
    logic [W-1:0]  edge_mark;
    logic [LW-1:0] result;
    edge_mark[0] = ~run[0];
    for (int i = 1; i < W; i++) begin
      edge_mark[i] = run[i - 1] & ~run[i];
    end
    result = '0;
    for (int i = 0; i < W; i++) begin
      result = result | ({LW{edge_mark[i]}} & LW'(i));
    end
    return result;
  endfunction

  function automatic offset_class_t classify(input logic [31:0] offset);
    offset_class_t result;
    result.negative = offset[31];
    result.zero = (offset == '0);
    result.window = ~offset[31] & (offset[31:LW] == '0) & ~result.zero;
    result.beyond = ~offset[31] & (offset[31:LW] != '0);
    return result;
  endfunction

  function automatic high_class_t classify_high(input logic [31:0] offset);
    high_class_t result;
    result.negative = offset[31];
    result.zero = (offset[31:CW] == '0);
    result.one = (offset[31:CW] == (32 - CW)'(1));
    result.all_ones = (offset[31:CW] == '1);
    result.largest = (offset[31:CW] == {1'b0, {(31 - CW){1'b1}}});
    result.smallest = (offset[31:CW] == {1'b1, {(31 - CW){1'b0}}});
    return result;
  endfunction

  // Whether a start PSN lies beyond the close PSN of a closed context. The close PSN is
  // within 128 of the next PSN and keeps only its low byte in the row, so it is rebuilt
  // from that offset and compared over all 32 bits. Without a close PSN the cumulative
  // PSN counts, or the next PSN while it has not moved since the start: the start PSN of
  // the closed connection itself is then not beyond, so its late first packets stay
  // duplicates.
  function automatic logic [7:0] close_offset_of(input logic [31:0] next_psn, input logic close_held,
                                                 input logic [7:0] close_low, input logic advanced);
    if (close_held) begin
      return close_low - next_psn[7:0];
    end
    return advanced ? 8'hFF : 8'h00;
  endfunction

  function automatic logic beyond_close(input logic [31:0] start, input logic [31:0] next_psn,
                                        input logic close_held, input logic [7:0] close_low,
                                        input logic advanced);
    logic [7:0]  close_offset;                           // close PSN less the next PSN, -128 to 127
    logic [31:0] distance;                               // start less the close PSN
    close_offset = close_offset_of(next_psn, close_held, close_low, advanced);
    distance = start - next_psn - {{24{close_offset[7]}}, close_offset};
    return ~distance[31] & (distance != '0);
  endfunction

  function automatic logic beyond_psn(input logic [31:0] start, input logic [31:0] psn);
    logic [31:0] distance;
    distance = start - psn;
    return ~distance[31] & (distance != '0);
  endfunction

  // EDGE 4 TO 5: STATE READ ADDRESS
  address_t address_d;
  address_t address_q;
  logic     address_valid;
  logic     address_clk;
  logic [7:0] coalesce_threshold;                        // count at which the next delivery acknowledges

  assign state_read_enable = lookup_valid & lookup_hit;
  assign state_read_address = lookup_index;

  always_comb begin
    address_d.send = lookup_send;
    address_d.reclaim = lookup_reclaim;
    address_d.context_found = lookup_hit | lookup_alloc;
    address_d.alloc = lookup_alloc;
    address_d.table_full = lookup_table_full;
    address_d.index = lookup_index;
    address_d.location = lookup_location;
    address_d.key = lookup_key;
    address_d.psn = lookup_psn;
    address_d.fresh_next_psn = lookup_psn - {24'd0, lookup_psn_offset};
    address_d.psn_offset = lookup_psn_offset;
    address_d.mode = (lookup_mode == 2'd3) ? MODE_ORDERED : lookup_mode;
    address_d.open = lookup_open;
    address_d.close = lookup_close;
    address_d.tag = lookup_tag;
    address_d.op = lookup_op;
  end

  pds_clock_gate u_gate_address (
    .clk         (clk_core),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= lookup_valid;
    end
  end

  always_ff @(posedge address_clk) begin
    address_q <= address_d;
  end

  assign address_key = address_q.key;

  // Zero acts as one. The threshold is registered because the register bank is far away.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      coalesce_threshold <= '0;
    end else begin
      coalesce_threshold <= (cfg_ack_coalesce == 8'd0) ? 8'd0 : cfg_ack_coalesce - 8'd1;
    end
  end

  // EDGE 5 TO 6: FORWARDING SELECT AND OFFSET PRECOMPUTE
  // An event takes its base state, newest first, from the update register (the event
  // before it), the update register one edge earlier, the delayed copy, or the macros.
  // All but the first are chosen here, a stage ahead of the loop.
  read_t    read_d;
  read_t    read_q;
  logic     read_valid;
  logic     read_clk;
  update_t  update_q;
  logic     update_found;                              // update register holds a context
  context_t delayed_q;
  logic [6:0] delayed_index;
  logic     delayed_found;
  context_t row_state;
  context_t fresh_state;
  logic     match_read;
  logic     match_update;
  logic     match_delayed;
  logic [LW-1:0] next_position;
  logic [31:0] update_offset;
  logic [31:0] delayed_offset;
  logic [31:0] row_offset;
  logic [31:0] previous_base_next;
  logic [31:0] previous_offset;
  logic [31:0] restart_offset;

  always_comb begin
    row_state.next_psn = state_read_data[31:0];
    row_state.close_low = state_read_data[39:32];
    row_state.count = state_read_data[47:40];
    row_state.location = state_read_data[56:48];
    row_state.close_held = state_read_data[57];
    row_state.advanced = state_read_data[62];
    row_state.mode = state_read_data[59:58];
    row_state.closed = state_read_data[60];
    row_state.key = state_read_data[111:64];
    row_state.bitmap = bitmap_read_data;

    fresh_state.closed = 1'b0;
    fresh_state.mode = address_q.mode;
    fresh_state.next_psn = address_q.fresh_next_psn;
    fresh_state.close_held = 1'b0;
    fresh_state.close_low = '0;
    fresh_state.advanced = 1'b0;
    fresh_state.count = '0;
    fresh_state.key = address_q.key;
    fresh_state.location = address_q.location;
    fresh_state.bitmap = '0;

    match_read = read_valid & read_q.context_found & (read_q.index == address_q.index);
    match_update = update_found & (update_q.index == address_q.index);
    match_delayed = delayed_found & (delayed_index == address_q.index);

    read_d.send = address_q.send;
    read_d.reclaim = address_q.reclaim;
    read_d.context_found = address_q.context_found;
    read_d.alloc = address_q.alloc;
    read_d.table_full = address_q.table_full;
    read_d.index = address_q.index;
    read_d.psn = address_q.psn;
    read_d.psn_high_next = address_q.psn[31:LW] + 1'b1;
    read_d.at_or_above = prefix_or(decode(address_q.psn[LW-1:0]));
    read_d.open = address_q.open;
    read_d.start_psn = address_q.fresh_next_psn;
    read_d.start_mode = address_q.mode;
    read_d.start_class = classify({24'd0, address_q.psn_offset});
    read_d.psn_offset = address_q.psn_offset;
    read_d.close = address_q.close;
    read_d.tag = address_q.tag;
    read_d.op = address_q.op;
    read_d.from_update = address_q.context_found & ~address_q.alloc & match_read;

    // A creation always starts from a fresh row. Each candidate's offset is taken
    // before the select, so that the select stays last.
    next_position = address_q.psn[LW-1:0];
    update_offset = address_q.psn - update_q.state.next_psn;
    delayed_offset = address_q.psn - delayed_q.next_psn;
    row_offset = address_q.psn - row_state.next_psn;
    if (address_q.alloc) begin
      read_d.other = fresh_state;
      read_d.other_class = classify({24'd0, address_q.psn_offset});
      read_d.other_high = classify_high(row_offset);
      read_d.other_low = row_offset[CW-1:0];
      read_d.other_bit = 1'b0;
    end else if (match_update) begin
      read_d.other = update_q.state;
      read_d.other_class = classify(update_offset);
      read_d.other_high = classify_high(update_offset);
      read_d.other_low = update_offset[CW-1:0];
      read_d.other_bit = update_q.state.bitmap[next_position];
    end else if (match_delayed) begin
      read_d.other = delayed_q;
      read_d.other_class = classify(delayed_offset);
      read_d.other_high = classify_high(delayed_offset);
      read_d.other_low = delayed_offset[CW-1:0];
      read_d.other_bit = delayed_q.bitmap[next_position];
    end else begin
      read_d.other = row_state;
      read_d.other_class = classify(row_offset);
      read_d.other_high = classify_high(row_offset);
      read_d.other_low = row_offset[CW-1:0];
      read_d.other_bit = bitmap_read_data[next_position];
    end

    // The previous event's own base, less this PSN. The loop corrects it by that
    // event's advance, which is at most W.
    if (read_q.from_update) begin
      previous_base_next = update_q.state.next_psn;
    end else begin
      previous_base_next = read_q.other.next_psn;
    end
    previous_offset = address_q.psn - previous_base_next;
    read_d.previous_small = (previous_offset[31:LW+1] == '0);
    read_d.previous_wrap = previous_offset[31] & (previous_offset[30:LW+1] == '0);
    read_d.previous_negative = previous_offset[31] & ~read_d.previous_wrap;
    read_d.previous_big = ~previous_offset[31] & ~read_d.previous_small;

    // The same against the previous event's start PSN, taken instead when that event
    // reopens. A reopening leaves the next PSN at most one past its start PSN.
    restart_offset = address_q.psn - read_q.start_psn;
    read_d.restart_small = (restart_offset[31:LW+1] == '0);
    read_d.restart_wrap = restart_offset[31] & (restart_offset[30:LW+1] == '0);
    read_d.restart_negative = restart_offset[31] & ~read_d.restart_wrap;
    read_d.restart_big = ~restart_offset[31] & ~read_d.restart_small;

    // Close PSN tests for a reopening on the previous event's result, taken here from
    // registers. That result holds the previous event's PSN as close PSN if the event
    // retired it with its own close flag, and its base's close PSN otherwise. Both bases
    // are tested and chosen last, to keep load off the loop's own base select.
    read_d.previous_close = read_q.close & ~read_q.send & ~read_q.reclaim;
    read_d.beyond_previous_psn = beyond_psn(address_q.fresh_next_psn, read_q.psn);
    if (read_q.from_update) begin
      read_d.beyond_previous_base = beyond_close(address_q.fresh_next_psn, update_q.state.next_psn,
                                                 update_q.state.close_held, update_q.state.close_low,
                                                 update_q.state.advanced);
    end else begin
      read_d.beyond_previous_base = beyond_close(address_q.fresh_next_psn, read_q.other.next_psn,
                                                 read_q.other.close_held, read_q.other.close_low,
                                                 read_q.other.advanced);
    end
  end

  pds_clock_gate u_gate_read (
    .clk         (clk_core),
    .enable      (address_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= address_valid;
    end
  end

  always_ff @(posedge read_clk) begin
    read_q <= read_d;
  end

  assign read_key = read_q.other.key;

  // EDGE 6 TO 7: UPDATE LOOP
  update_t       update_d;
  update_t       update_kept;                            // result on the base state
  update_t       update_reopened;                        // result on a reopened context
  logic          update_clk;
  context_t      base;
  offset_class_t offset_class;
  logic [DW-1:0] low_offset;
  logic          low_negative;
  logic          low_zero;
  logic          low_beyond;
  logic          previous_small;
  logic          previous_wrap;
  logic          previous_negative;
  logic          previous_big;
  logic [LW-1:0] position;
  logic          bit_set;
  logic [W-1:0]  position_mark;
  logic [W-1:0]  at_or_above;
  logic [W-1:0]  above;
  logic [W-1:0]  upper_run;
  logic [W-1:0]  lower_run;
  logic          wraps;
  logic [W-1:0]  run_mask;
  logic [LW-1:0] run_end;
  logic [W-1:0]  close_mark;
  logic [W-1:0]  up_to_close;
  logic [W-1:0]  close_span;
  logic          close_reached;
  logic          header;
  logic          open_context;
  logic          ordered;
  logic          idempotent;
  logic          duplicate;
  logic          deliver_next;                           // PSN is the next expected one
  logic          deliver_later;                          // PSN inside the window, beyond the next
  logic          deliver;
  logic          drop_order;
  logic          drop_window;
  logic          retire_close_psn;
  logic          retire_request;
  logic          ack_final;
  logic          ack_request;
  logic          ack_duplicate;
  logic          ack_gap;
  logic          ack_coalesce;

  always_comb begin
    position = read_q.psn[LW-1:0];
    at_or_above = read_q.at_or_above;
    above = {at_or_above[W-2:0], 1'b0};
    position_mark = at_or_above & ~above;

    if (read_q.from_update) begin
      base = update_q.state;
    end else begin
      base = read_q.other;
    end

    // Offset to the previous event's result: only the low bits are subtracted here.
    low_offset = read_q.psn[DW-1:0] - update_q.state.next_psn[DW-1:0];
    low_negative = low_offset[DW-1];
    low_zero = (read_q.psn[DW-1:0] == update_q.state.next_psn[DW-1:0]);
    low_beyond = ~low_negative & (low_offset[DW-2:LW] != '0);
    // A reopening moves the next PSN arbitrarily far, so the offset then counts from its
    // start PSN. The choice is made on registers, beside the low subtraction.
    if (update_q.reopen) begin
      previous_small = read_q.restart_small;
      previous_wrap = read_q.restart_wrap;
      previous_negative = read_q.restart_negative;
      previous_big = read_q.restart_big;
    end else begin
      previous_small = read_q.previous_small;
      previous_wrap = read_q.previous_wrap;
      previous_negative = read_q.previous_negative;
      previous_big = read_q.previous_big;
    end
    if (read_q.from_update) begin
      offset_class.negative = previous_negative | (previous_wrap & ~low_negative)
                              | (previous_small & low_negative);
      offset_class.zero = previous_small & low_zero;
      offset_class.window = previous_small & ~low_negative & ~low_zero & ~low_beyond;
      offset_class.beyond = previous_big | (previous_wrap & low_negative)
                            | (previous_small & low_beyond);
      bit_set = update_q.state.bitmap[position];
    end else begin
      offset_class = read_q.other_class;
      bit_set = read_q.other_bit;
    end

    // Run of received PSNs from this one on: no rotator, since it starts at a known position.
    upper_run = prefix_and(base.bitmap | ~above);
    lower_run = prefix_and(base.bitmap & ~at_or_above);
    wraps = upper_run[W-1];
    run_mask = (upper_run & at_or_above) | (lower_run & {W{wraps}});
    if (wraps) begin
      run_end = first_clear(lower_run);
    end else begin
      run_end = first_clear(upper_run);
    end

    // The run reaches the close PSN when every bit from this PSN up to it is set.
    close_mark = decode(base.close_low[LW-1:0]);
    up_to_close = ~(prefix_or(close_mark) & ~close_mark);
    if (|(close_mark & at_or_above)) begin
      close_span = at_or_above & up_to_close;
    end else begin
      close_span = at_or_above | up_to_close;
    end
    close_reached = &(base.bitmap | position_mark | ~close_span);

    // Decision
    header = ~read_q.send & ~read_q.reclaim;
    open_context = read_q.context_found & ~base.closed;
    ordered = (base.mode == MODE_ORDERED);
    idempotent = (base.mode == MODE_IDEMPOTENT);
    duplicate = header & open_context & (offset_class.negative | (offset_class.window & bit_set));
    deliver_next = header & open_context & offset_class.zero;
    deliver_later = header & open_context & offset_class.window & ~bit_set & ~ordered;
    deliver = deliver_next | deliver_later;
    drop_order = header & open_context & ordered & (offset_class.window | offset_class.beyond);
    drop_window = header & open_context & ~ordered & offset_class.beyond;

    retire_close_psn = deliver_next & (read_q.close | (base.close_held & close_reached));
    retire_request = read_q.send & open_context & (read_q.op == EVT_CLOSE_REQUEST);

    // New state
    update_kept.state = base;
    update_kept.state.closed = base.closed | retire_close_psn | retire_request;
    update_kept.state.advanced = base.advanced | deliver_next;
    if (deliver_next) begin
      update_kept.state.bitmap = base.bitmap & ~run_mask;
      update_kept.state.next_psn = {wraps ? read_q.psn_high_next : read_q.psn[31:LW], run_end};
    end else if (deliver_later) begin
      update_kept.state.bitmap = base.bitmap | position_mark;
    end
    if (deliver & read_q.close) begin
      update_kept.state.close_held = 1'b1;
      update_kept.state.close_low = read_q.psn[7:0];
    end

    // Acknowledgment
    ack_final = read_q.context_found & (base.closed | retire_close_psn | retire_request);
    ack_request = read_q.send & open_context & (read_q.op == EVT_ACK_REQUEST);
    ack_duplicate = duplicate;
    ack_gap = deliver_later | drop_order | drop_window;
    ack_coalesce = deliver & (base.count >= coalesce_threshold);
    if (ack_request | ack_duplicate | ack_gap | ack_coalesce) begin
      update_kept.state.count = '0;
    end else begin
      update_kept.state.count = base.count + {7'd0, deliver};
    end

    update_kept.ack = ack_final | ack_request | ack_duplicate | ack_gap | ack_coalesce;
    if (ack_final) begin
      update_kept.reason = ACK_FINAL;
    end else if (ack_request) begin
      update_kept.reason = ACK_REQUEST;
    end else if (ack_duplicate) begin
      update_kept.reason = ACK_DUPLICATE;
    end else if (ack_gap) begin
      update_kept.reason = ACK_GAP;
    end else begin
      update_kept.reason = ACK_COALESCE;
    end

    if (read_q.table_full) begin
      update_kept.code = DEC_TABLE_FULL;
    end else if (~read_q.context_found) begin
      update_kept.code = DEC_NO_CONTEXT;
    end else if (base.closed) begin
      update_kept.code = DEC_DROP_DUP;
    end else if (duplicate) begin
      update_kept.code = idempotent ? DEC_DELIVER_DUP : DEC_DROP_DUP;
    end else if (deliver) begin
      update_kept.code = DEC_DELIVER;
    end else if (drop_order) begin
      update_kept.code = DEC_DROP_ORDER;
    end else begin
      update_kept.code = DEC_DROP_WINDOW;
    end

    update_kept.header = header;
    update_kept.send = read_q.send;
    update_kept.reclaim = read_q.reclaim;
    update_kept.alloc = read_q.alloc;
    update_kept.table_full = read_q.table_full;
    update_kept.index = read_q.index;
    update_kept.tag = read_q.tag;
    update_kept.retire = retire_close_psn | retire_request;
    update_kept.retire_reason = retire_request ? CLS_REQUEST : CLS_CLOSE_PSN;
    update_kept.reopen = 1'b0;
  end

  // REOPENING
  // An open header beyond the close PSN of a closed context is processed against a fresh
  // state instead. That result needs nothing from the loop, so only the final select
  // joins it. The test of the close PSN starts from registers only. On a stored base it
  // takes the upper bits of the PSN offset from the stage before, and on the previous
  // event's result the whole test comes from there.
  logic [7:0]    close_offset;                           // close PSN less the base's next PSN
  logic [CW+1:0] close_low_distance;                     // start less the close PSN, low bits and carry
  logic          close_negative;
  logic          close_high_zero;
  logic          beyond;
  logic          reopen;
  logic          start_ordered;
  logic          start_deliver_next;
  logic          start_deliver_later;
  logic          start_deliver;
  logic          start_drop_order;
  logic          start_drop_window;
  logic          start_retire;
  logic          start_gap;
  logic          start_coalesce;

  always_comb begin
    // The start less the close PSN is the PSN offset to the next PSN, less the header's
    // offset and the close PSN's own offset. The low sum carries -1, 0 or 1 upwards.
    close_offset = close_offset_of(read_q.other.next_psn, read_q.other.close_held, read_q.other.close_low,
                                   read_q.other.advanced);
    close_low_distance = {2'b00, read_q.other_low} - {3'b000, read_q.psn_offset}
                         - {{(CW - 6){close_offset[7]}}, close_offset};
    case (close_low_distance[CW+1:CW])
      2'b01: begin
        close_negative = (read_q.other_high.negative & ~read_q.other_high.all_ones) | read_q.other_high.largest;
        close_high_zero = read_q.other_high.all_ones;
      end
      2'b11: begin
        close_negative = (read_q.other_high.negative & ~read_q.other_high.smallest) | read_q.other_high.zero;
        close_high_zero = read_q.other_high.one;
      end
      default: begin
        close_negative = read_q.other_high.negative;
        close_high_zero = read_q.other_high.zero;
      end
    endcase

    if (~read_q.from_update) begin
      beyond = ~close_negative & (~close_high_zero | (close_low_distance[CW-1:0] != '0));
    end else if (update_q.retire & read_q.previous_close) begin
      beyond = read_q.beyond_previous_psn;
    end else begin
      beyond = read_q.beyond_previous_base;
    end
    reopen = header & read_q.open & read_q.context_found & ~read_q.alloc & base.closed & beyond;

    start_ordered = (read_q.start_mode == MODE_ORDERED);
    start_deliver_next = read_q.start_class.zero;
    start_deliver_later = read_q.start_class.window & ~start_ordered;
    start_deliver = start_deliver_next | start_deliver_later;
    start_drop_order = start_ordered & (read_q.start_class.window | read_q.start_class.beyond);
    start_drop_window = ~start_ordered & read_q.start_class.beyond;
    start_retire = start_deliver_next & read_q.close;
    start_gap = start_deliver_later | start_drop_order | start_drop_window;
    start_coalesce = start_deliver & (coalesce_threshold == 8'd0);

    update_reopened.state.closed = start_retire;
    update_reopened.state.mode = read_q.start_mode;
    update_reopened.state.key = base.key;
    update_reopened.state.location = base.location;
    if (start_deliver_next) begin
      update_reopened.state.next_psn = {(position == LW'(W - 1)) ? read_q.psn_high_next : read_q.psn[31:LW],
                                        LW'(position + LW'(1))};
    end else begin
      update_reopened.state.next_psn = read_q.start_psn;
    end
    update_reopened.state.bitmap = start_deliver_later ? position_mark : '0;
    update_reopened.state.close_held = start_deliver & read_q.close;
    update_reopened.state.close_low = (start_deliver & read_q.close) ? read_q.psn[7:0] : 8'd0;
    update_reopened.state.advanced = start_deliver_next;
    update_reopened.state.count = (start_gap | start_coalesce) ? 8'd0 : {7'd0, start_deliver};

    update_reopened.ack = start_retire | start_gap | start_coalesce;
    if (start_retire) begin
      update_reopened.reason = ACK_FINAL;
    end else if (start_gap) begin
      update_reopened.reason = ACK_GAP;
    end else begin
      update_reopened.reason = ACK_COALESCE;
    end
    if (start_deliver) begin
      update_reopened.code = DEC_DELIVER;
    end else if (start_drop_order) begin
      update_reopened.code = DEC_DROP_ORDER;
    end else begin
      update_reopened.code = DEC_DROP_WINDOW;
    end

    update_reopened.header = 1'b1;
    update_reopened.send = 1'b0;
    update_reopened.reclaim = 1'b0;
    update_reopened.alloc = 1'b0;
    update_reopened.reopen = 1'b1;
    update_reopened.table_full = 1'b0;
    update_reopened.index = read_q.index;
    update_reopened.tag = read_q.tag;
    update_reopened.retire = start_retire;
    update_reopened.retire_reason = CLS_CLOSE_PSN;

    // A reopening finds the base closed, so the loop's own advance is never taken with it.
    // The run end and the cleared bitmap therefore pass one select only.
    update_d = reopen ? update_reopened : update_kept;
    if (deliver_next) begin
      update_d.state.next_psn = update_kept.state.next_psn;
      update_d.state.bitmap = update_kept.state.bitmap;
    end else if (reopen) begin
      update_d.state.next_psn = update_reopened.state.next_psn;
      update_d.state.bitmap = update_reopened.state.bitmap;
    end else begin
      update_d.state.next_psn = base.next_psn;
      update_d.state.bitmap = deliver_later ? base.bitmap | position_mark : base.bitmap;
    end
  end

  pds_clock_gate u_gate_update (
    .clk         (clk_core),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      update_valid <= 1'b0;
      update_found <= 1'b0;
    end else begin
      update_valid <= read_valid;
      update_found <= read_valid & read_q.context_found;
    end
  end

  always_ff @(posedge update_clk) begin
    update_q <= update_d;
  end

  // EDGE 7 TO 8: STATE WRITE AND DELAYED COPY
  // A reclaim writes its row invalid. Every other context event writes its row back.
  logic delayed_clk;

  assign state_write_enable = update_valid & (update_found | update_q.reclaim);
  assign state_write_address = update_q.index;
  assign state_write_data = update_q.reclaim ? '0 : {16'd0, update_q.state.key, 1'b0, update_q.state.advanced, 1'b1, update_q.state.closed,
                                                     update_q.state.mode, update_q.state.close_held,
                                                     update_q.state.location, update_q.state.count,
                                                     update_q.state.close_low, update_q.state.next_psn};
  assign bitmap_write_data = update_q.state.bitmap;

  pds_clock_gate u_gate_delayed (
    .clk         (clk_core),
    .enable      (update_found),
    .test_enable (scan_en),
    .gated_clk   (delayed_clk)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      delayed_found <= 1'b0;
    end else begin
      delayed_found <= update_found;
    end
  end

  always_ff @(posedge delayed_clk) begin
    delayed_q <= update_q.state;
    delayed_index <= update_q.index;
  end

  // OUTPUTS
  assign update_key = update_q.state.key;
  assign update_header = update_q.header;
  assign update_send = update_q.send;
  assign update_reclaim = update_q.reclaim;
  assign update_alloc = update_q.alloc;
  assign update_reopen = update_q.reopen;
  assign update_table_full = update_q.table_full;
  assign update_index = update_q.index;
  assign update_location = update_q.state.location;
  assign update_tag = update_q.tag;
  assign update_code = update_q.code;
  assign update_ack = update_q.ack;
  assign update_reason = update_q.reason;
  assign update_retire = update_q.retire;
  assign update_retire_reason = update_q.retire_reason;
  assign update_closed = update_q.state.closed;
  assign update_next_psn = update_q.state.next_psn;
  assign update_bitmap = update_q.state.bitmap;

endmodule
