// Dispatch of headers and send events to the slices, with the event skid and the port ready flags.
module pds_dispatch
  import pds_pkg::*;
#(
  parameter int SKID_DEPTH = 8,                  // entries of each record merge skid
  parameter int ACK_ENTRIES = 128,
  parameter int CLOSE_ENTRIES = 64
) (
  input  logic                    clk_core,
  input  logic                    reset_n,
  input  logic                    port_reset_n,      // synchronizer output, falls at once with the reset
  input  logic                    scan_en,

  // PORTS
  input  logic                    evt_valid,
  output logic                    hdr_ready,
  output logic                    evt_ready,

  // HEADER STAGE
  input  logic                    hdr_stage_valid,
  input  logic [31:0]             hdr_stage_src_addr,
  input  logic [15:0]             hdr_stage_src_pdc,
  input  logic [31:0]             hdr_stage_psn,
  input  logic [7:0]              hdr_stage_psn_offset,
  input  logic [1:0]              hdr_stage_mode,
  input  logic                    hdr_stage_open,
  input  logic                    hdr_stage_close,
  input  logic [15:0]             hdr_stage_tag,
  input  logic [15:0]             hdr_stage_hash,

  // EVENT STAGE
  input  logic                    evt_stage_valid,
  input  logic [31:0]             evt_stage_src_addr,
  input  logic [15:0]             evt_stage_src_pdc,
  input  logic                    evt_stage_op,
  input  logic [15:0]             evt_stage_hash,

  // SLICE STATUS
  input  logic [SLICES-1:0]       init_done,
  input  logic [SLICES-1:0]       reclaim_req,

  // QUEUE OCCUPANCY
  input  logic [7:0]              ack_used,          // skid and macro entries
  input  logic [3:0]              ack_skid_used,
  input  logic [7:0]              close_used,
  input  logic [3:0]              close_skid_used,

  // SLICE INPUTS
  output logic [SLICES-1:0]       in_valid,
  output logic [SLICES-1:0]       in_event,
  output logic [SLICES-1:0][31:0] in_src_addr,
  output logic [SLICES-1:0][15:0] in_src_pdc,
  output logic [SLICES-1:0][6:0]  in_set0,
  output logic [SLICES-1:0][6:0]  in_set1,
  output logic [SLICES-1:0][31:0] in_psn,
  output logic [SLICES-1:0][7:0]  in_psn_offset,
  output logic [SLICES-1:0][1:0]  in_mode,
  output logic [SLICES-1:0]       in_open,
  output logic [SLICES-1:0]       in_close,
  output logic [SLICES-1:0][15:0] in_tag,
  output logic [SLICES-1:0]       in_op,

  // STATUS
  output logic                    all_init_done,
  output logic                    header_stall
);

  localparam int EVENT_AGE_LIMIT = 8;            // cycles a send event may wait
  localparam int RECLAIM_WAIT_LIMIT = 3;
  localparam int FLIGHT_STAGES = 10;             // dispatch register to the merge registers
  localparam int ACCEPT_MARGIN = 4;              // two records at each of the next two edges

  // Two records of one cycle enter a merge skid that drains one per cycle. A cycle that
  // dispatches two events can therefore grow a skid by one, so such cycles are limited by
  // the skid room that is left. One entry is kept spare for the cycle in which a full
  // macro queue starts to drain.
  localparam int PAIR_LIMIT = SKID_DEPTH - 1;

  // EVENT SKID
  logic [1:0]  skid_count;
  logic [47:0] skid_key [2];
  logic        skid_op [2];
  logic [15:0] skid_hash [2];
  logic [3:0]  skid_age [2];

  // HEAD EVENT
  logic        head_from_skid;
  logic [47:0] head_key;
  logic        head_op;
  logic [15:2] head_sets;
  logic [1:0]  head_slice;
  logic        head_must_go;
  logic [1:0]  hdr_slice;

  assign head_from_skid = skid_count != 2'd0;
  assign head_key = head_from_skid ? skid_key[0] : {evt_stage_src_addr, evt_stage_src_pdc};
  assign head_op = head_from_skid ? skid_op[0] : evt_stage_op;
  assign head_sets = head_from_skid ? skid_hash[0][15:2] : evt_stage_hash[15:2];
  assign head_slice = head_from_skid ? skid_hash[0][1:0] : evt_stage_hash[1:0];
  assign head_must_go = head_from_skid & (skid_age[0] >= 4'(EVENT_AGE_LIMIT));
  assign hdr_slice = hdr_stage_hash[1:0];

  // FLIGHT COUNTS
  logic [1:0] flight_count [FLIGHT_STAGES];
  logic [4:0] flight_items;
  logic [3:0] flight_pairs;

  always_comb begin
    flight_items = 5'd0;
    flight_pairs = 4'd0;
    for (int stage = 0; stage < FLIGHT_STAGES; stage++) begin
      flight_items = flight_items + 5'(flight_count[stage]);
      flight_pairs = flight_pairs + 4'(flight_count[stage] == 2'd2);
    end
  end

  // PAIR ROOM
  logic [3:0] skid_peak;
  logic [4:0] pair_demand;
  logic       pair_ok;

  always_comb begin
    skid_peak = 4'd1;
    if (ack_skid_used > skid_peak) begin
      skid_peak = ack_skid_used;
    end
    if (close_skid_used > skid_peak) begin
      skid_peak = close_skid_used;
    end
  end

  assign pair_demand = 5'(skid_peak) + 5'(flight_pairs) + 5'd1;
  assign pair_ok = pair_demand <= 5'(PAIR_LIMIT);

  // RECLAIM WAIT
  logic [1:0]        reclaim_wait [SLICES];
  logic [1:0]        reclaim_wait_next [SLICES];
  logic [SLICES-1:0] reclaim_urgent;
  logic [SLICES-1:0] reclaim_urgent_next;

  for (genvar s = 0; s < SLICES; s++) begin : g_reclaim
    always_comb begin
      if (!reclaim_req[s] || !in_valid[s]) begin
        reclaim_wait_next[s] = 2'd0;
      end else if (reclaim_wait[s] == 2'(RECLAIM_WAIT_LIMIT)) begin
        reclaim_wait_next[s] = reclaim_wait[s];
      end else begin
        reclaim_wait_next[s] = reclaim_wait[s] + 2'd1;
      end
    end

    assign reclaim_urgent[s] = reclaim_wait[s] == 2'(RECLAIM_WAIT_LIMIT);
    assign reclaim_urgent_next[s] = reclaim_wait_next[s] == 2'(RECLAIM_WAIT_LIMIT);

    always_ff @(posedge clk_core) begin
      if (!reset_n) begin
        reclaim_wait[s] <= 2'd0;
      end else begin
        reclaim_wait[s] <= reclaim_wait_next[s];
      end
    end
  end

  // EVENT CHOICE
  // A header always takes its slice. The head event goes beside it to another slice, alone
  // in a cycle without a header, and never into a slice that owes a reclaim its empty
  // cycle unless it has waited its limit. The choice is formed apart for a skid head and a
  // port head, each from its own registers, so that no wide head select lies before it.
  logic [1:0] skid_slice;
  logic [1:0] port_slice;
  logic       skid_head_goes;
  logic       port_head_goes;
  logic       event_go;

  assign skid_slice = skid_hash[0][1:0];
  assign port_slice = evt_stage_hash[1:0];
  assign skid_head_goes = head_from_skid
                          && (!hdr_stage_valid || (skid_slice != hdr_slice && pair_ok))
                          && (!reclaim_urgent[skid_slice] || head_must_go);
  assign port_head_goes = !head_from_skid && evt_stage_valid
                          && (!hdr_stage_valid || (port_slice != hdr_slice && pair_ok))
                          && !reclaim_urgent[port_slice];
  assign event_go = skid_head_goes | port_head_goes;

  // DISPATCH REGISTER
  logic [SLICES-1:0] header_to;
  logic [SLICES-1:0] event_to;
  logic [SLICES-1:0] bundle_load;
  logic [SLICES-1:0] bundle_clk;

  for (genvar s = 0; s < SLICES; s++) begin : g_bundle
    assign header_to[s] = hdr_stage_valid && hdr_slice == 2'(s);
    assign event_to[s] = event_go && head_slice == 2'(s);
    assign bundle_load[s] = header_to[s] | event_to[s];

    always_ff @(posedge clk_core) begin
      if (!reset_n) begin
        in_valid[s] <= 1'b0;
      end else begin
        in_valid[s] <= bundle_load[s];
      end
    end

    pds_clock_gate u_bundle_gate (
      .clk         (clk_core),
      .enable      (bundle_load[s]),
      .test_enable (scan_en),
      .gated_clk   (bundle_clk[s])
    );

    logic        event_q;
    logic [31:0] src_addr_q;
    logic [15:0] src_pdc_q;
    logic [6:0]  set0_q;
    logic [6:0]  set1_q;
    logic [31:0] psn_q;
    logic [7:0]  psn_offset_q;
    logic [1:0]  mode_q;
    logic        open_q;
    logic        close_q;
    logic [15:0] tag_q;
    logic        op_q;

    always_ff @(posedge bundle_clk[s]) begin
      event_q <= !header_to[s];
      src_addr_q <= header_to[s] ? hdr_stage_src_addr : head_key[47:16];
      src_pdc_q <= header_to[s] ? hdr_stage_src_pdc : head_key[15:0];
      set0_q <= header_to[s] ? hdr_stage_hash[8:2] : head_sets[8:2];
      set1_q <= header_to[s] ? hdr_stage_hash[15:9] : head_sets[15:9];
      psn_q <= hdr_stage_psn;
      psn_offset_q <= hdr_stage_psn_offset;
      mode_q <= hdr_stage_mode;
      open_q <= hdr_stage_open;
      close_q <= hdr_stage_close;
      tag_q <= hdr_stage_tag;
      op_q <= head_op;
    end

    assign in_event[s] = event_q;
    assign in_src_addr[s] = src_addr_q;
    assign in_src_pdc[s] = src_pdc_q;
    assign in_set0[s] = set0_q;
    assign in_set1[s] = set1_q;
    assign in_psn[s] = psn_q;
    assign in_psn_offset[s] = psn_offset_q;
    assign in_mode[s] = mode_q;
    assign in_open[s] = open_q;
    assign in_close[s] = close_q;
    assign in_tag[s] = tag_q;
    assign in_op[s] = op_q;
  end

  // SKID UPDATE
  logic       head_leaves;
  logic       port_waits;
  logic [1:0] skid_count_next;
  logic       entry0_from_port;
  logic       entry0_from_entry1;
  logic       entry1_from_port;
  logic [1:0] entry_load;
  logic [1:0] entry_clk;
  logic [3:0] age0_next;
  logic [3:0] age1_next;

  assign head_leaves = skid_head_goes;
  assign port_waits = evt_stage_valid & !port_head_goes;
  assign skid_count_next = skid_count - 2'(head_leaves) + 2'(port_waits);

  assign entry0_from_port = port_waits && (skid_count == 2'd0 || (skid_count == 2'd1 && head_leaves));
  assign entry0_from_entry1 = skid_count == 2'd2 && head_leaves;
  assign entry1_from_port = port_waits && skid_count == 2'd1 && !head_leaves;
  assign entry_load[0] = entry0_from_port | entry0_from_entry1;
  assign entry_load[1] = entry1_from_port;

  function automatic logic [3:0] age_step(input logic [3:0] age);
    return (age >= 4'(EVENT_AGE_LIMIT)) ? age : age + 4'd1;
  endfunction


  always_comb begin
    if (entry0_from_port) begin
      age0_next = 4'd1;
    end else if (entry0_from_entry1) begin
      age0_next = age_step(skid_age[1]);
    end else begin
      age0_next = age_step(skid_age[0]);
    end
  end

  assign age1_next = entry1_from_port ? 4'd1 : age_step(skid_age[1]);

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      skid_count <= 2'd0;
      skid_age[0] <= 4'd0;
      skid_age[1] <= 4'd0;
    end else begin
      skid_count <= skid_count_next;
      skid_age[0] <= age0_next;
      skid_age[1] <= age1_next;
    end
  end

  // Entry 1 only ever loads from the port, entry 0 also from entry 1.
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic        from_entry1;
    logic [47:0] key_q;
    logic        op_q;
    logic [15:0] hash_q;

    assign from_entry1 = (e == 0) && entry0_from_entry1;

    pds_clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (entry_load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      key_q <= from_entry1 ? skid_key[1] : {evt_stage_src_addr, evt_stage_src_pdc};
      op_q <= from_entry1 ? skid_op[1] : evt_stage_op;
      hash_q <= from_entry1 ? skid_hash[1] : evt_stage_hash;
    end

    assign skid_key[e] = key_q;
    assign skid_op[e] = op_q;
    assign skid_hash[e] = hash_q;
  end

  // FLIGHT LINE
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      for (int stage = 0; stage < FLIGHT_STAGES; stage++) begin
        flight_count[stage] <= 2'd0;
      end
    end else begin
      flight_count[0] <= 2'(hdr_stage_valid) + 2'(event_go);
      for (int stage = 1; stage < FLIGHT_STAGES; stage++) begin
        flight_count[stage] <= flight_count[stage - 1];
      end
    end
  end

  // QUEUE ROOM
  // Every item accepted and not yet past the merge may still bring one record of each kind.
  logic [4:0] reserved;
  logic [8:0] ack_demand;
  logic [8:0] close_demand;
  logic       queue_room;

  assign reserved = 5'(hdr_stage_valid) + 5'(evt_stage_valid) + 5'(skid_count) + flight_items;
  assign ack_demand = 9'(reserved) + 9'(ack_used) + 9'(ACCEPT_MARGIN);
  assign close_demand = 9'(reserved) + 9'(close_used) + 9'(ACCEPT_MARGIN);
  assign queue_room = ack_demand <= 9'(ACK_ENTRIES + SKID_DEPTH)
                      && close_demand <= 9'(CLOSE_ENTRIES + SKID_DEPTH);

  // RECLAIM HOLD
  // An urgent reclaim is served once a hash stage without a header leaves its slice empty.
  // Headers are held for one cycle unless this stage already does so, or the next stage
  // has no header and no event at its limit that could take the slot.
  logic [1:0]        next_head_slice;
  logic              next_head_must_go;
  logic [SLICES-1:0] reclaim_hold;
  logic              hdr_ready_q;

  // Both are formed from the current ages, with the event choice coming in last. An event
  // from the port starts at age one, so it is never at its limit in the next cycle.
  assign next_head_slice = entry0_from_entry1 ? skid_hash[1][1:0] : skid_hash[0][1:0];
  assign next_head_must_go = (skid_count != 2'd0 && !head_leaves && skid_age[0] == 4'(EVENT_AGE_LIMIT - 1))
                             || (entry0_from_entry1 && skid_age[1] == 4'(EVENT_AGE_LIMIT - 1));

  for (genvar s = 0; s < SLICES; s++) begin : g_reclaim_hold
    logic secured_now;
    logic secured_next;

    assign secured_now = reclaim_urgent[s] && !bundle_load[s];
    assign secured_next = !hdr_ready_q && !(next_head_must_go && next_head_slice == 2'(s));
    assign reclaim_hold[s] = reclaim_urgent_next[s] && !secured_now && !secured_next;
  end

  // READY FLAGS
  // Headers are held back for one cycle ahead of an event that reaches its limit, and for
  // a reclaim, because the slice of the next header is only known after its hash.
  logic slices_ready;
  logic event_accept;
  logic event_hold_next;
  logic reclaim_hold_next;
  logic evt_ready_q;
  logic init_done_q;

  // Initialization ends for the status register and the ready flags at the same edge, so
  // that no stall is counted before the first ready.
  assign slices_ready = &init_done;
  assign event_accept = evt_valid & evt_ready;
  // An event at its limit always leaves in that cycle, so only the cycle before holds
  // headers back: an event that stays in the skid and turns seven.
  assign event_hold_next = (skid_count != 2'd0 && !head_leaves && skid_age[0] == 4'(EVENT_AGE_LIMIT - 2))
                           || (skid_count == 2'd2 && skid_age[1] == 4'(EVENT_AGE_LIMIT - 2));
  assign reclaim_hold_next = |reclaim_hold;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      init_done_q <= 1'b0;
      hdr_ready_q <= 1'b0;
      evt_ready_q <= 1'b0;
    end else begin
      init_done_q <= slices_ready;
      hdr_ready_q <= slices_ready && queue_room && !event_hold_next && !reclaim_hold_next;
      evt_ready_q <= slices_ready && queue_room && (2'(skid_count_next) + 2'(event_accept) <= 2'd1);
    end
  end

  assign hdr_ready = port_reset_n & hdr_ready_q;
  assign evt_ready = port_reset_n & evt_ready_q;
  assign all_init_done = init_done_q;
  assign header_stall = init_done_q & !hdr_ready_q;

  // CHECKS
  event_limit_kept : assert property (@(posedge clk_core) disable iff (!reset_n)
    head_must_go |-> event_go);
  event_limit_without_header : assert property (@(posedge clk_core) disable iff (!reset_n)
    head_must_go |-> !hdr_stage_valid);
  event_skid_not_overrun : assert property (@(posedge clk_core) disable iff (!reset_n)
    !(skid_count == 2'd2 && evt_stage_valid));

endmodule
