// Free context indices, closed contexts with their retention age, and the choice of reclaims.
module pds_free_list
  import pds_pkg::*;
(
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       scan_en,

  // RETENTION
  input  logic       cfg_retain_tick,
  input  logic       cfg_retain_off,

  // ALLOCATION AND RECLAIM IN THE LOOKUP STAGE
  output logic       free_any,
  output logic [6:0] free_lowest,
  input  logic       alloc_take,
  input  logic       reclaim_done,                 // the reclaim reached the lookup stage
  output logic       reclaim_allowed,              // and may delete its context

  // LOOKUP REGISTER
  input  logic       found_valid,
  input  logic [6:0] found_index,
  input  logic       slot_refused,
  input  logic       holder0_valid,
  input  logic [6:0] holder0_index,
  input  logic       holder1_valid,
  input  logic [6:0] holder1_index,

  // UPDATE REGISTER
  input  logic       retire_valid,
  input  logic [6:0] retire_index,
  input  logic [8:0] retire_location,
  input  logic       reopen_valid,
  input  logic [6:0] reopen_index,

  // RECLAIM LAUNCH AT THE INPUT REGISTER
  input  logic       reclaim_launch,
  output logic [6:0] reclaim_index,
  output logic [8:0] reclaim_location,
  output logic       reclaim_req
);

  localparam int N = CONTEXTS;
  localparam int LN = $clog2(CONTEXTS);
  localparam int HISTORY = 3;

  // Lowest set bit and whether there is one, by a tree of pairs.
  function automatic logic [LN:0] lowest_set(input logic [N-1:0] vector);
    logic          any_node [N];
    logic [LN-1:0] index_node [N];
    for (int i = 0; i < N; i++) begin
      any_node[i] = vector[i];
      index_node[i] = '0;
    end
    for (int level = 1; level <= LN; level++) begin
      for (int j = 0; j < (N >> level); j++) begin
        if (any_node[2 * j]) begin
          index_node[j] = index_node[2 * j];
        end else begin
          index_node[j] = index_node[2 * j + 1] | LN'(1 << (level - 1));
        end
        any_node[j] = any_node[2 * j] | any_node[2 * j + 1];
      end
    end
    return {any_node[0], index_node[0]};
  endfunction

  // RETENTION INPUTS
  logic retain_tick;
  logic retain_off;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      retain_tick <= 1'b0;
      retain_off <= 1'b0;
    end else begin
      retain_tick <= cfg_retain_tick;
      retain_off <= cfg_retain_off;
    end
  end

  // RECLAIM STATE
  logic          request_q;
  logic          flight_q;
  logic          settle_q;
  logic          target_refusal;               // the target came from a refusal for want of a slot
  logic [LN-1:0] target_q;
  logic          reclaim_go;

  assign reclaim_go = reclaim_done & reclaim_allowed;

  // FREE INDICES
  logic [N-1:0] free_q;
  logic [N-1:0] taken;
  logic [N-1:0] returned;
  logic [7:0]   free_count;
  logic [7:0]   count_kept;
  logic [7:0]   count_taken;
  logic         reserve_low;

  assign {free_any, free_lowest} = lowest_set(free_q);

  always_comb begin
    for (int i = 0; i < N; i++) begin
      taken[i] = alloc_take & (free_lowest == LN'(i));
      returned[i] = reclaim_go & (target_q == LN'(i));
    end
  end

  // The count is chosen by the late allocation alone, so the lookup path gains one mux.
  assign count_kept = free_count + {7'd0, reclaim_go};
  assign count_taken = free_count - 8'd1;
  assign reserve_low = free_count < 8'(RESERVE);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      free_q <= '1;
      free_count <= 8'(N);
    end else begin
      free_q <= (free_q & ~taken) | returned;
      free_count <= alloc_take ? count_taken : count_kept;
    end
  end

  // CLOSED CONTEXTS
  logic [N-1:0] closed_q;
  logic [N-1:0] reclaimable;
  logic [N-1:0] in_stash;
  logic [1:0]   age_q [N];
  logic [8:0]   location_q [N];

  for (genvar i = 0; i < N; i++) begin : g_context
    logic       retire_here;
    logic       found_here;
    logic       reopen_here;
    logic       location_clk;
    logic [8:0] location_entry;

    assign retire_here = retire_valid & (retire_index == LN'(i));
    assign found_here = found_valid & (found_index == LN'(i));
    assign reopen_here = reopen_valid & (reopen_index == LN'(i));

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        closed_q[i] <= 1'b0;
      end else begin
        closed_q[i] <= (closed_q[i] & ~reopen_here & ~returned[i]) | retire_here;
      end
    end

    // Age counts retention ticks up to 2. It matters only while the context is closed,
    // and retirement clears it, so it has no reset.
    always_ff @(posedge clk_core) begin
      if (retire_here | found_here) begin
        age_q[i] <= 2'd0;
      end else if (retain_tick & ~age_q[i][1]) begin
        age_q[i] <= age_q[i] + 2'd1;
      end
    end

    pds_clock_gate u_gate_location (
      .clk         (clk_core),
      .enable      (retire_here),
      .test_enable (scan_en),
      .gated_clk   (location_clk)
    );

    always_ff @(posedge location_clk) begin
      location_entry <= retire_location;
    end

    assign location_q[i] = location_entry;
    assign reclaimable[i] = closed_q[i] & (age_q[i][1] | retain_off);
    assign in_stash[i] = (location_entry[8:7] == KIND_STASH);
  end

  // CANDIDATES
  // The lowest reclaimable index, and the lowest one in the stash, are registered, so
  // they lag the closed and age bits by a cycle. A reclaim is chosen only a cycle after
  // the previous one settled, when they are current again.
  logic          reserve_any;
  logic [LN-1:0] reserve_index;
  logic          stash_any;
  logic [LN-1:0] stash_index;

  logic [LN:0]   reserve_lowest;
  logic [LN:0]   stash_lowest;

  assign reserve_lowest = lowest_set(reclaimable);
  assign stash_lowest = lowest_set(reclaimable & in_stash);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      reserve_any <= 1'b0;
      stash_any <= 1'b0;
    end else begin
      reserve_any <= reserve_lowest[LN];
      stash_any <= stash_lowest[LN];
    end
  end

  always_ff @(posedge clk_core) begin
    reserve_index <= reserve_lowest[LN-1:0];
    stash_index <= stash_lowest[LN-1:0];
  end

  // REFUSAL FOR WANT OF A SLOT
  // The slot holders named at the lookup register wait here until the reclaim logic is
  // free to judge them. One refusal waits at a time, and later ones are dropped.
  logic          refusal_q;
  logic          holder0_valid_q;
  logic [LN-1:0] holder0_q;
  logic          holder1_valid_q;
  logic [LN-1:0] holder1_q;
  logic          refusal_judged;
  logic          refusal_capture;
  logic          holder0_reclaimable;
  logic          holder1_reclaimable;
  logic          refusal_found;
  logic [LN-1:0] refusal_index;

  assign holder0_reclaimable = holder0_valid_q & reclaimable[holder0_q];
  assign holder1_reclaimable = holder1_valid_q & reclaimable[holder1_q];
  assign refusal_found = holder0_reclaimable | holder1_reclaimable | stash_any;

  always_comb begin
    if (holder0_reclaimable) begin
      refusal_index = holder0_q;
    end else if (holder1_reclaimable) begin
      refusal_index = holder1_q;
    end else begin
      refusal_index = stash_index;
    end
  end

  assign refusal_judged = refusal_q & (~(request_q | flight_q | settle_q)
                                       | (request_q & ~target_refusal & ~reclaim_launch));
  assign refusal_capture = slot_refused & (~refusal_q | refusal_judged);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      refusal_q <= 1'b0;
    end else if (refusal_capture) begin
      refusal_q <= 1'b1;
    end else if (refusal_judged) begin
      refusal_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (refusal_capture) begin
      holder0_valid_q <= holder0_valid;
      holder0_q <= holder0_index;
      holder1_valid_q <= holder1_valid;
      holder1_q <= holder1_index;
    end
  end

  // RECLAIM CHOICE AND LAUNCH
  // One reclaim is in flight at a time: requested, launched into the input register,
  // then judged at the lookup stage, and one settling cycle after that.
  logic idle;
  logic start_refusal;
  logic start_reserve;

  assign idle = ~(request_q | flight_q | settle_q);
  assign start_refusal = refusal_judged & refusal_found;
  assign start_reserve = idle & ~start_refusal & reserve_low & reserve_any;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      request_q <= 1'b0;
      flight_q <= 1'b0;
      settle_q <= 1'b0;
      target_refusal <= 1'b0;
      target_q <= '0;
    end else begin
      request_q <= (request_q & ~reclaim_launch) | start_refusal | start_reserve;
      flight_q <= (flight_q & ~reclaim_done) | (request_q & reclaim_launch);
      settle_q <= flight_q & reclaim_done;
      if (start_refusal) begin
        target_q <= refusal_index;
        target_refusal <= 1'b1;
      end else if (start_reserve) begin
        target_q <= reserve_index;
        target_refusal <= 1'b0;
      end
    end
  end

  assign reclaim_req = request_q;
  assign reclaim_index = target_q;
  assign reclaim_location = location_q[target_q];

  // RECHECK AT THE LOOKUP STAGE
  // Events ahead of the reclaim that found its context in the last four lookups may still
  // reopen it, so the reclaim is cancelled. Older finds show in the closed and age bits.
  logic [HISTORY-1:0]  history_valid;
  logic [LN-1:0]       history_index [HISTORY];
  logic                found_recently;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[HISTORY-2:0], found_valid};
    end
  end

  always_ff @(posedge clk_core) begin
    history_index[0] <= found_index;
    for (int k = 1; k < HISTORY; k++) begin
      history_index[k] <= history_index[k - 1];
    end
  end

  always_comb begin
    found_recently = found_valid & (found_index == target_q);
    for (int k = 0; k < HISTORY; k++) begin
      found_recently = found_recently | (history_valid[k] & (history_index[k] == target_q));
    end
  end

  assign reclaim_allowed = reclaimable[target_q] & ~found_recently;

endmodule
