Release 1.1 of the PDS engine, applied by make to a copy of the sources.

After a reclaim is dropped at its lookup stage, the slice's reserve takes the
lowest reclaimable context above the dropped one (rtl/pds_free_list.sv). The
testbench gains the hot-context phase of test=reclaim and its reference model
follows the new choice, as do the Python reference model, its tests and the
Murphi pipeline model with a new check, progress property and fault.

diff --git a/rtl/pds_free_list.sv b/rtl/pds_free_list.sv
index b041d9c..a220044 100644
--- a/rtl/pds_free_list.sv
+++ b/rtl/pds_free_list.sv
@@ -186,7 +186,20 @@ module pds_free_list
   logic [LN:0]   reserve_lowest;
   logic [LN:0]   stash_lowest;
 
-  assign reserve_lowest = lowest_set(reclaimable);
+  // After a dropped reclaim the reserve looks above the dropped index first, so a context
+  // that events keep finding is not chosen again while another is reclaimable.
+  logic          dropped_q;
+  logic [N-1:0]  above_target;
+  logic [N-1:0]  reserve_eligible;
+
+  always_comb begin
+    for (int i = 0; i < N; i++) begin
+      above_target[i] = LN'(i) > target_q;
+    end
+  end
+
+  assign reserve_eligible = dropped_q ? reclaimable & above_target : reclaimable;
+  assign reserve_lowest = lowest_set(reserve_eligible);
   assign stash_lowest = lowest_set(reclaimable & in_stash);
 
   always_ff @(posedge clk_core) begin
@@ -288,6 +301,17 @@ module pds_free_list
     end
   end
 
+  // The mark ends with the next choice, or once the registered candidate shows nothing
+  // reclaimable above the dropped index.
+  always_ff @(posedge clk_core) begin
+    if (!rst_core_n) begin
+      dropped_q <= 1'b0;
+    end else begin
+      dropped_q <= (reclaim_done & ~reclaim_allowed)
+                   | (dropped_q & reserve_any & ~start_refusal & ~start_reserve);
+    end
+  end
+
   assign reclaim_req = request_q;
   assign reclaim_index = target_q;
   assign reclaim_location = location_q[target_q];
diff --git a/tb/pds_tb.sv b/tb/pds_tb.sv
index 149c0b7..140048c 100644
--- a/tb/pds_tb.sv
+++ b/tb/pds_tb.sv
@@ -143,6 +143,7 @@ module pds_tb;
   bit hdr_now_planned = 0;
   bit evt_now_planned = 0;
   int ack_ready_percent = 100;
+  bit records_wait = 1;                  // both readies low while the model waits on a header
   int cls_ready_percent = 100;
   int ack_low_run = 0;
   int cls_low_run = 0;
@@ -493,21 +494,26 @@ module pds_tb;
     if (work_queue.size() == 0) model.apply_reclaims(cycle_count);
   endfunction
 
-  // Takes as many owed reclaims first as make the decision shown follow.
+  // Takes as many owed reclaims first as make the decision shown follow. A first reclaim that may
+  // have gone to its fallback victim is tried both ways.
   function automatic void resolve_reclaim(header_t h, int cycle);
     pds_model trial;
     decision_t outcome;
     int slice = model.slice_of(h);
+    bit fallback_first = model.fallback_owed(slice);
     for (int k = 0; k <= 3; k++) begin
-      bit taken = 1;
-      trial = new model;
-      for (int j = 0; j < k; j++) taken &= trial.reclaim_next(slice, cycle, 0);
-      if (!taken) return;
-      outcome = trial.process_header(h, cycle);
-      if (dec_valid && dec_code == outcome.code && dec_pdc == outcome.pdc) begin
-        if (k != 0) $display("note: the header of edge %0d saw %0d owed reclaims", cycle, k);
-        for (int j = 0; j < k; j++) void'(model.reclaim_next(slice, cycle, 0));
-        return;
+      for (int way = 0; way <= (k != 0 && fallback_first ? 1 : 0); way++) begin
+        bit taken = 1;
+        trial = new model;
+        for (int j = 0; j < k; j++) taken &= trial.reclaim_next(slice, cycle, 0, j == 0 && way == 1);
+        if (!taken) return;
+        outcome = trial.process_header(h, cycle);
+        if (dec_valid && dec_code == outcome.code && dec_pdc == outcome.pdc) begin
+          if (k != 0 && way == 0) $display("note: the header of edge %0d saw %0d owed reclaims", cycle, k);
+          if (way == 1) $display("note: the header of edge %0d saw %0d owed reclaims, the first on its fallback victim", cycle, k);
+          for (int j = 0; j < k; j++) void'(model.reclaim_next(slice, cycle, 0, j == 0 && way == 1));
+          return;
+        end
       end
     end
   endfunction
@@ -554,7 +560,7 @@ module pds_tb;
     evt_op = evt_now.op;
     ack_ready = ack_ready_percent >= 100 ? 1'b1 : rng.chance(ack_ready_percent);
     cls_ready = cls_ready_percent >= 100 ? 1'b1 : rng.chance(cls_ready_percent);
-    if (work_queue.size() != 0) begin
+    if (work_queue.size() != 0 && records_wait) begin
       ack_ready = 0;
       cls_ready = 0;
     end
@@ -2917,6 +2923,136 @@ module pds_tb;
     check_registers();
   endtask
 
+  // RECLAIMS AROUND A CONTEXT THAT HEADERS KEEP FINDING
+  // Slice 0 holds 128 contexts and no free index, with retention off. Context 5 closes and a
+  // duplicate finds it every third header from then on, while eleven contexts above it close.
+  // Headers to the slice come every cycle, so each reclaim that the slice tries takes a header
+  // cycle. Lost cycles and the header rate are taken up to a read of RECLAIMED made while the
+  // headers still come.
+  task automatic test_hot_reclaim();
+    localparam int HOT = 5;
+    localparam int STREAM = 1500;
+    int closing[$] = '{9, 18, 27, 38, 46, 57, 63, 74, 88, 101, 117};
+    bit [47:0] closing_keys[$];
+    bit [47:0] filler_keys[$];
+    bit [31:0] filler_next[$];
+    bit [47:0] hot_key;
+    bit [31:0] reclaimed_before;
+    bit [31:0] reclaimed_after;
+    bit [31:0] accepted;
+    int start;
+    int finish;
+    int lost = 0;
+    int completed;
+    int next_close = 0;
+    int next_filler = 0;
+    real lost_each;
+    real mpps;
+    reset_all();
+    set_retain(0);
+    for (int s = 0; s < 4; s++) for (int i = 0; i < 128; i++) set_claimed[s][i] = 0;
+    for (int j = 0; j < 128; j++) bench.send(key_with_free_slot(0), 32'h1000, 0, 2'd1, 1, 0);
+    settle();
+    if (model.free_indices(0) != 0) mismatch($sformatf("bench: hot reclaim expects no free index, slice 0 has %0d", model.free_indices(0)));
+    hot_key = model.contexts[0][HOT].key;
+    foreach (closing[k]) closing_keys.push_back(model.contexts[0][closing[k]].key);
+    for (int i = 0; i < 128; i++) begin
+      if (i == HOT || i inside {closing}) continue;
+      filler_keys.push_back(model.contexts[0][i].key);
+      filler_next.push_back(32'h1001);
+    end
+    reg_read(slice_counter_address(0, COUNTER_RECLAIMED), reclaimed_before);
+
+    // A record leaves after the decision of its header, by which edge the model has taken that
+    // header, so the readies stay high here. Held low while the headers of a slice that owes a
+    // reclaim wait for their decisions, the acknowledgment queue would fill and stall headers.
+    records_wait = 0;
+    start = cycle_count;
+    accepted = hdr_count;
+    bench.send(hot_key, 32'h1001, 0, 2'd1, 0, 1);
+    for (int n = 1; n < STREAM; n++) begin
+      if (n % 3 == 0) begin
+        bench.send(hot_key, 32'h1001, 0, 2'd1, 0, 0);
+      end else if (next_close < closing.size()) begin
+        bench.send(closing_keys[next_close], 32'h1001, 0, 2'd1, 0, 1);
+        next_close++;
+      end else begin
+        int k = next_filler % filler_keys.size();
+        bench.send(filler_keys[k], filler_next[k], 0, 2'd1, 0, 0);
+        filler_next[k]++;
+        next_filler++;
+      end
+    end
+    cycles(STREAM - 400);
+    reg_read(slice_counter_address(0, COUNTER_RECLAIMED), reclaimed_after);
+    finish = cycle_count;
+    accepted = hdr_count - accepted;
+    if (bench.hdr_plan.size() == 0) mismatch("bench: hot reclaim headers ran out before the read");
+    foreach (hdr_low_cycles[i]) if (hdr_low_cycles[i] > start && hdr_low_cycles[i] <= finish) lost++;
+    completed = int'(reclaimed_after - reclaimed_before);
+    lost_each = real'(lost) / real'(completed > 0 ? completed : 1);
+    mpps = real'(accepted) * 1000.0 / (real'(finish - start) * period_ns);
+    $display("FIGURE reclaim_lost_cycles %0.1f", lost_each);
+    $display("FIGURE reclaim_header_mpps %0.1f", mpps);
+    $display("hot_reclaim: %0d reclaims completed and %0d header cycles lost in %0d cycles, %0d headers",
+             completed, lost, finish - start, accepted);
+
+    // The slice needs 8 reclaims for its reserve. A reclaim of context 5 is dropped, and the rule
+    // sends the next one above it, to a context that nothing finds, so each completed reclaim
+    // follows at most one dropped one and costs at most 2 header cycles.
+    if (completed < RESERVE || lost > 2 * completed) begin
+      mismatch($sformatf("hot reclaim: %0d reclaims completed with %0d header cycles lost while context %0d was found every third header; the rule gives at least %0d, with at most 2 lost cycles each",
+                         completed, lost, HOT, RESERVE));
+    end
+    drain_plans();
+    settle();
+    records_wait = 1;
+
+    // Context 5 stays closed, and the reserve took the eight lowest contexts above it.
+    bench.send(hot_key, 32'h1001, 0, 2'd1, 0, 0);
+    bench.expect_decision(DROP_DUP, HOT, "hot reclaim: context 5, found throughout");
+    foreach (closing_keys[k]) begin
+      bench.send(closing_keys[k], 32'h1001, 0, 2'd1, 0, 0);
+      if (k < RESERVE) bench.expect_decision(NO_CONTEXT, 0, $sformatf("hot reclaim: closed context %0d reclaimed", closing[k]));
+      else bench.expect_decision(DROP_DUP, closing[k], $sformatf("hot reclaim: closed context %0d kept", closing[k]));
+    end
+    settle();
+
+    // No reclaim was dropped since the last choice, so a new key that takes the reserve short
+    // again has the slice reclaim the lowest closed context, no longer found.
+    for (int i = 0; i < 128; i++) set_claimed[0][i] = 0;
+    bench.send(key_with_free_slot(0), 32'h2000, 0, 2'd1, 1, 0);
+    bench.expect_decision(DELIVER, closing[0], "hot reclaim: new key in the lowest free index");
+    bench.pause(RETIRE_LAG + RECLAIM_BOUND);
+    bench.send(hot_key, 32'h1001, 0, 2'd1, 0, 0);
+    bench.expect_decision(NO_CONTEXT, 0, "hot reclaim: context 5 reclaimed once no longer found");
+    bench.send(closing_keys[RESERVE], 32'h1001, 0, 2'd1, 0, 0);
+    bench.expect_decision(DROP_DUP, closing[RESERVE], $sformatf("hot reclaim: closed context %0d still kept", closing[RESERVE]));
+    settle();
+
+    // New keys take back the other closed contexts. Then context 120 closes and is found every
+    // third cycle while a new key takes the reserve short, with nothing reclaimable above it, so
+    // the slice chooses it after each drop and reclaims it once the finds stop.
+    for (int k = RESERVE; k < closing.size(); k++) begin
+      bench.send(key_with_free_slot(0), 32'h2100 + k, 0, 2'd1, 1, 0);
+      bench.pause(RETIRE_LAG + RECLAIM_BOUND);
+    end
+    settle();
+    hot_key = model.contexts[0][120].key;
+    bench.send(hot_key, bench.next_psn(hot_key), 0, 2'd1, 0, 1);
+    for (int n = 0; n < 30; n++) begin
+      bench.pause(2);
+      bench.send(hot_key, 32'h1000, 0, 2'd1, 0, 0);
+      bench.expect_decision(DROP_DUP, 120, "hot reclaim: context 120 found");
+      if (n == 0) bench.send(key_with_free_slot(0), 32'h2200, 0, 2'd1, 1, 0);
+    end
+    bench.pause(RETIRE_LAG + RECLAIM_BOUND);
+    bench.send(hot_key, 32'h1000, 0, 2'd1, 0, 0);
+    bench.expect_decision(NO_CONTEXT, 0, "hot reclaim: context 120, found with nothing reclaimable above it, reclaimed once no longer found");
+    settle();
+    check_registers();
+  endtask
+
   // REGISTER WRITE ACROSS A REGISTER PORT RESET
   // The write is registered at clk_reg edge E, and rst_reg_n falls at E + phase. As it falls the
   // requester, reset too, lowers the request and changes the other pins as the variant says.
@@ -3055,6 +3191,7 @@ module pds_tb;
       "reset_reg_write": test_reset_reg_write();
       "reclaim_create": test_reclaim_create();
       "sweep": test_sweep();
+      "hot_reclaim": test_hot_reclaim();
       "reclaim": begin
         test_refill();
         test_slot_reclaim();
@@ -3062,6 +3199,7 @@ module pds_tb;
         test_reuse();
         test_reclaim_create();
         test_sweep();
+        test_hot_reclaim();
       end
       default: mismatch($sformatf("unknown run %s", name));
     endcase
diff --git a/tb/pds_tb_pkg.sv b/tb/pds_tb_pkg.sv
index adf19e3..4de8d79 100644
--- a/tb/pds_tb_pkg.sv
+++ b/tb/pds_tb_pkg.sv
@@ -52,6 +52,7 @@ package pds_tb_pkg;
   localparam int RECLAIM_BOUND = 32;
   localparam int RESERVE = 8;
   localparam int RETIRE_LAG = 8;          // acceptance edge to the closed bit at the free list
+  localparam int FIND_SPAN = 4;           // a find among the lookups this close ahead drops a reclaim
   localparam int RETAIN_UNIT = 1024;
 
   // H3 HASH OF THE SOURCE KEY
@@ -314,6 +315,8 @@ package pds_tb_pkg;
     int unsigned count;
     bit [47:0] key;
     int touched;                  // acceptance edge of its retirement or of the last event that found it
+    int found_from;               // first edge of the run of finds no more than FIND_SPAN edges apart
+    int retired;                  // acceptance edge of its retirement
   } context_t;
 
   typedef struct {
@@ -323,11 +326,15 @@ package pds_tb_pkg;
   } slot_t;
 
   // A reclaim the slice owes, its victim chosen as the slice chooses it, and the last edge by
-  // which a header sees it done.
+  // which a header sees it done. A reserve reclaim whose victim is found may be dropped, and the
+  // next one then takes the fallback above it.
   typedef struct {
     bit valid;
     int victim;
     int deadline;
+    int start;                    // earliest edge at which the slice may have chosen it
+    int window_end;               // last edge at which it may reach its context
+    int fallback;                 // -1 for none
   } owed_t;
 
   class pds_model;
@@ -428,17 +435,39 @@ package pds_tb_pkg;
     // An event that finds a closed context restarts its retention. A reclaim of it that is owed
     // may then be cancelled and chosen again, so its deadline moves.
     function void touch(int slice, int index, int cycle);
+      if (cycle - contexts[slice][index].touched > FIND_SPAN) contexts[slice][index].found_from = cycle;
       contexts[slice][index].touched = cycle;
       if (!contexts[slice][index].closed) return;
       if (retain_time != 0) begin
         if (refill[slice].valid && refill[slice].victim == index) refill[slice].valid = 0;
         if (refusal[slice].valid && refusal[slice].victim == index) refusal[slice].valid = 0;
       end else begin
-        if (refill[slice].valid && refill[slice].victim == index) refill[slice].deadline = cycle + RETIRE_LAG + RECLAIM_BOUND;
+        if (refill[slice].valid && refill[slice].victim == index) begin
+          refill[slice].deadline = cycle + RETIRE_LAG + RECLAIM_BOUND;
+          refill_found(slice, cycle);
+        end
         if (refusal[slice].valid && refusal[slice].victim == index) refusal[slice].deadline = cycle + RETIRE_LAG + RECLAIM_BOUND;
       end
     endfunction
 
+    // With retention off, a reserve reclaim dropped for a find is followed by a reclaim of the
+    // lowest reclaimable context above its victim. A victim found in one run of finds over every
+    // edge at which the slice may have chosen and tried it is surely passed over. After fewer finds
+    // either context may go, and a header has to tell which.
+    function void refill_found(int slice, int cycle);
+      int victim = refill[slice].victim;
+      int above = candidate(slice, cycle, 0, victim);
+      if (above < 0) return;
+      if (contexts[slice][victim].found_from <= refill[slice].start && cycle >= refill[slice].window_end) begin
+        refill[slice].victim = above;
+        refill[slice].window_end = cycle + RETIRE_LAG + RECLAIM_BOUND;
+        refill[slice].deadline = cycle + RETIRE_LAG + RECLAIM_BOUND;
+        refill[slice].fallback = -1;
+      end else begin
+        refill[slice].fallback = above;
+      end
+    endfunction
+
     function int free_indices(int slice);
       int total = 0;
       for (int i = 0; i < 128; i++) if (!contexts[slice][i].valid) total++;
@@ -450,6 +479,7 @@ package pds_tb_pkg;
     function bit reclaimable(int slice, int index, int cycle);
       int period = int'(retain_time) * RETAIN_UNIT;
       if (!contexts[slice][index].valid || !contexts[slice][index].closed) return 0;
+      if (period == 0) return contexts[slice][index].retired <= cycle;
       if (contexts[slice][index].touched > cycle) return 0;
       return cycle - contexts[slice][index].touched >= period;
     endfunction
@@ -466,9 +496,9 @@ package pds_tb_pkg;
 
     // The slice picks the lowest reclaimable context from its closed bits, which an allocation
     // meets four edges after the closings that it can see, and a retirement at once.
-    function int candidate(int slice, int cycle, bit stash_only);
+    function int candidate(int slice, int cycle, bit stash_only, int above = -1);
       for (int lag = 4; lag >= 0; lag -= 4) begin
-        for (int i = 0; i < 128; i++) begin
+        for (int i = above + 1; i < 128; i++) begin
           if (reclaimable(slice, i, cycle - lag) && (!stash_only || in_stash(slice, i))) return i;
         end
       end
@@ -483,13 +513,16 @@ package pds_tb_pkg;
     endfunction
 
     // Starts a reserve refill when one is due and none is owed.
-    function void check_refill(int slice, int cycle);
+    function void check_refill(int slice, int cycle, int start = -1);
       int victim;
       if (refill[slice].valid || refusal[slice].valid || free_indices(slice) >= RESERVE) return;
       victim = candidate(slice, cycle, 0);
       if (victim < 0) return;
       refill[slice].valid = 1;
       refill[slice].victim = victim;
+      refill[slice].start = start < 0 ? cycle : start;
+      refill[slice].window_end = cycle + RETIRE_LAG + RECLAIM_BOUND;
+      refill[slice].fallback = -1;
       refill[slice].deadline = cycle + RETIRE_LAG + RECLAIM_BOUND;
       if (sure_edge(slice, victim) + RECLAIM_BOUND > refill[slice].deadline) refill[slice].deadline = sure_edge(slice, victim) + RECLAIM_BOUND;
     endfunction
@@ -504,28 +537,43 @@ package pds_tb_pkg;
       refusal[slice].valid = 1;
       refusal[slice].victim = victim;
       refusal[slice].deadline = cycle + RECLAIM_BOUND;
+      refusal[slice].start = cycle;
+      refusal[slice].window_end = cycle + RECLAIM_BOUND;
+      refusal[slice].fallback = -1;
       // a refill not yet started gives way
       if (refill[slice].valid && refill[slice].victim != victim) refill[slice].valid = 0;
     endfunction
 
-    // Takes the next owed reclaim: with sure = 1 only one past its deadline, else any. A victim
-    // that is no longer closed is passed over. Returns 1 when a reclaim was taken or dropped.
-    function bit reclaim_next(int slice, int cycle, bit sure);
+    // Takes the next owed reclaim: with sure = 1 only one past its deadline, else any, and with
+    // fallback = 1 its fallback victim. A victim that is no longer closed is passed over. Returns 1
+    // when a reclaim was taken or dropped. A refill follows at once, and the slice may have chosen
+    // it as early as the one before.
+    function bit reclaim_next(int slice, int cycle, bit sure, bit fallback = 0);
       owed_t owed;
+      int victim;
       if (refusal[slice].valid && (!sure || cycle >= refusal[slice].deadline)) begin
         owed = refusal[slice];
         refusal[slice].valid = 0;
       end else if (!refusal[slice].valid && refill[slice].valid && (!sure || cycle >= refill[slice].deadline)) begin
         owed = refill[slice];
         refill[slice].valid = 0;
+        if (sure && owed.fallback >= 0) begin
+          plan_errors.push_back($sformatf("the reclaim of context %0d of slice %0d, found while owed, may have been dropped for context %0d",
+                                          owed.victim, slice, owed.fallback));
+        end
       end else begin
         return 0;
       end
-      if (contexts[slice][owed.victim].valid && contexts[slice][owed.victim].closed) reclaim_index(slice, owed.victim);
-      check_refill(slice, cycle);
+      victim = fallback && owed.fallback >= 0 ? owed.fallback : owed.victim;
+      if (contexts[slice][victim].valid && contexts[slice][victim].closed) reclaim_index(slice, victim);
+      check_refill(slice, cycle, owed.start);
       return 1;
     endfunction
 
+    function bit fallback_owed(int slice);
+      return !refusal[slice].valid && refill[slice].valid && refill[slice].fallback >= 0;
+    endfunction
+
     function void apply_reclaims(int cycle);
       for (int s = 0; s < 4; s++) begin
         check_refill(s, cycle);
@@ -539,7 +587,8 @@ package pds_tb_pkg;
     endfunction
 
     function bit owed_victim(int slice, int index);
-      return (refusal[slice].valid && refusal[slice].victim == index) || (refill[slice].valid && refill[slice].victim == index);
+      return (refusal[slice].valid && refusal[slice].victim == index)
+             || (refill[slice].valid && (refill[slice].victim == index || refill[slice].fallback == index));
     endfunction
 
     // A header may or may not see a reclaim that is owed but not yet surely done. Such a header
@@ -602,7 +651,9 @@ package pds_tb_pkg;
       cls_t record;
       expect_t entry;
       contexts[slice][index].closed = 1;
+      if (cycle - contexts[slice][index].touched > FIND_SPAN) contexts[slice][index].found_from = cycle;
       contexts[slice][index].touched = cycle;
+      contexts[slice][index].retired = cycle;
       bitmaps[slice][index] = '0;
       counters[slice][COUNTER_RETIRED]++;
       post_ack(slice, index, FINAL, cycle, from_event);
diff --git a/model/murphi/FINDINGS.rst b/model/murphi/FINDINGS.rst
index ad07835..2466b0b 100644
--- a/model/murphi/FINDINGS.rst
+++ b/model/murphi/FINDINGS.rst
@@ -16,10 +16,12 @@ reclaimable index in the stash) or from the slot holders of a refusal, only
 while no other reclaim is requested, in flight or settling. It is launched
 into the input register in a cycle without an event and judged again in the
 lookup stage against the closed bit, the age and the four lookups ahead of
-it. Retirement and reopening reach the closed bits from the update register,
-and a lookup that finds a context clears its age at the next edge. A
-retention tick may come with any clock edge and ages every closed context by
-one, up to 2.
+it. Once a reclaim is dropped there, the reserve candidate is the lowest
+reclaimable index above the dropped one, until the next choice or until the
+registered candidate shows no index above it reclaimable. Retirement and reopening reach the closed
+bits from the update register, and a lookup that finds a context clears its
+age at the next edge. A retention tick may come with any clock edge and ages
+every closed context by one, up to 2.
 
 Every event is also handed to a sequential reference with tables of its own,
 at the edge where it enters the lookup register, which is where a reclaim is
@@ -59,12 +61,20 @@ Pipeline model:
   ticks in the reference, at the place the reference holds.
 - At most one reclaim is requested or between the input register and its
   judgment.
+- A reserve reclaim chosen after a drop takes an index above the dropped one
+  if some context above it has been reclaimable at every edge since the
+  drop. The check keeps its own record of the drop and does not read the
+  free list's mark.
 - Progress (``PROGRESS`` = 1): from every state, the pipeline can drain with
   no reclaim requested, in flight, settling or owed by a waiting refusal or by
   the reserve. A key refused with ``TABLE_FULL`` while a closed context could
   serve it (a closed holder of one of its slots or the stash, or for want of
   an index any closed context with a place for the key) can get a context on
   a later retry, unless another event comes in between.
+- Progress past a context found again and again (``FINDING`` = 1, retention
+  off): once the events are spent, the reserve is short and two contexts are
+  reclaimable, one of them may be found by a header every other cycle
+  without end. Another context is still reclaimed.
 
 Protocol model: no acknowledgment covers a PSN that was not accepted, a
 complete connection is delivered exactly once, and the last connection can
@@ -84,45 +94,55 @@ Run                        Size                                           States
 protocol_w2                window 2, PSNs 1 to 3 and a second connection     169,812   5 s pass
                            on PSN 4, close requests once C has passed
                            the start PSN
-protocol_w3                window 3, PSNs 1 to 4 and PSN 5, as             1,326,822  84 s pass
+protocol_w3                window 3, PSNs 1 to 4 and PSN 5, as             1,326,822  78 s pass
                            protocol_w2
 protocol_early_close       as protocol_w2, close requests at any time        185,002   5 s pass
-protocol_early_close_gap   as protocol_early_close, second connection on   1,677,052  65 s pass
+protocol_early_close_gap   as protocol_early_close, second connection on   1,677,052  62 s pass
                            PSNs 5 and 6
-pipeline_reclaim           base, retention off, 6 events                   3,906,553  41 s pass
-pipeline_retain            base, 5 events                                  1,516,428  27 s pass
-pipeline_stash             3 contexts, retention off, 6 events             3,625,447  43 s pass
-pipeline_refusal           3 contexts, no stash, 5 events                  1,360,233  20 s pass
-pipeline_refusal_stash     4 keys, 4 contexts, 1 set a way, retention      2,704,214  25 s pass
+pipeline_reclaim           base, retention off, 6 events                   3,906,583  39 s pass
+pipeline_retain            base, 5 events                                  1,512,996  20 s pass
+pipeline_stash             3 contexts, retention off, 6 events             3,625,447  40 s pass
+pipeline_refusal           3 contexts, no stash, 5 events                  1,360,137  19 s pass
+pipeline_refusal_stash     4 keys, 4 contexts, 1 set a way, retention      2,704,214  24 s pass
                            off, 5 events
-pipeline_reserve           as pipeline_refusal with a reserve of 2         1,585,385  23 s pass
-pipeline_close             close requests, 5 events                        7,374,062 114 s pass
-pipeline_early_close       close requests, open flag on PSNs 1 and 2,      1,256,034  14 s pass
+pipeline_reserve           as pipeline_refusal with a reserve of 2         1,581,775  21 s pass
+pipeline_close             close requests, 5 events                        7,358,126 115 s pass
+pipeline_early_close       close requests, open flag on PSNs 1 and 2,      1,255,278  16 s pass
                            4 events
-pipeline_early_reopen      as pipeline_early_close, second connection on   9,491,583 105 s pass
+pipeline_early_reopen      as pipeline_early_close, second connection on   9,461,709 117 s pass
                            PSN 3
-pipeline_window            PSNs 1 to 3, 5 events                           2,740,591  54 s pass
-pipeline_reopen            first connection on PSN 1, second on PSNs 2     3,282,217  44 s pass
+pipeline_window            PSNs 1 to 3, 5 events                           2,740,507  53 s pass
+pipeline_reopen            first connection on PSN 1, second on PSNs 2     3,266,935  46 s pass
                            and 3, 4 events
-pipeline_reopen_off        as pipeline_reopen, retention off, 5 events     9,127,122  85 s pass
-pipeline_reopen_close      one-packet connections on PSNs 1 and 2,         3,251,512  36 s pass
+pipeline_reopen_off        as pipeline_reopen, retention off, 5 events     9,142,326  89 s pass
+pipeline_reopen_close      one-packet connections on PSNs 1 and 2,         3,226,054  38 s pass
                            4 events
-pipeline_progress          base, 4 events, progress properties               196,351  15 s pass
-pipeline_progress_refusal  as pipeline_refusal, 4 events, progress           179,091  14 s pass
+pipeline_progress          base, 4 events, progress properties               196,267  17 s pass
+pipeline_progress_refusal  as pipeline_refusal, 4 events, progress           179,091  17 s pass
+pipeline_found_again       base, retention off, 4 events, then finds of      117,240   1 s pass
+                           one context every other cycle
+pipeline_found_again_three as pipeline_found_again, 3 contexts, 6 events   3,676,727  48 s pass
 ========================== ============================================== ========== ===== ======
 
-The whole of ``make -k model`` took 28 minutes 22 seconds, compilation
-included, on a machine shared with other jobs. That run also held
-``protocol_early_close_next``, the second connection on PSNs 4 and 5 right
-after the first one's last PSN, which failed its progress property (1,566,294
-states in 81 s, 416,864 of them with no way for the last connection to
-finish). The interface now requires one unused PSN between connections
-(below), so that variant stands among the mutants as ``protocol_no_gap``, a
-source that breaks the rule.
-
-``make -k model-mutant`` caught all 18 broken variants then listed in 11
-minutes 47 seconds, each with an error, and ``make
-murphi-mutant-protocol_no_gap`` caught the nineteenth in 1 minute 23 seconds:
+The binaries were built first with ``make -j4`` (8 minutes 56 seconds, one
+compiler per job), and ``make -k model`` then ran the models one at a time
+in 14 minutes 33 seconds on a machine shared with other jobs. The dropped
+mark moved the state counts of the older pipeline runs by less than 1%.
+
+An earlier run also held ``protocol_early_close_next``, the second
+connection on PSNs 4 and 5 right after the first one's last PSN, which
+failed its progress property (1,566,294 states in 81 s, 416,864 of them with
+no way for the last connection to finish). The interface now requires one
+unused PSN between connections (below), so that variant stands among the
+mutants as ``protocol_no_gap``, a source that breaks the rule.
+
+``make -k model-mutant`` caught all 20 broken variants, each with an error,
+in 2 minutes 50 seconds with the binaries already built. The longest was
+``protocol_no_gap`` (84 s), and ``pipeline_reserve_repeats`` stopped after
+168,953 states in 1 s. With 4 threads the first error found can differ from
+run to run, and ``pipeline_no_d2_forwarding`` gave "state row differs from
+the reference" in this run and "hit on an invalid row" in two of three
+repeats:
 
 ============================== ======================================== ==================================================
 Mutant                         Fault                                    Caught by
@@ -151,6 +171,8 @@ pipeline_no_reserve            no reserve refill                        pipeline
                                                                         (liveness)
 pipeline_close_unmoved         close request takes P = C though C has   context reopened by a packet of its own
                                not moved                                connection
+pipeline_reserve_repeats       after a drop the reserve takes the       reserve reclaim after a drop not above the
+                               lowest reclaimable index again           dropped index
 ============================== ======================================== ==================================================
 
 Apart from ``protocol_close_unmoved``, the protocol mutants run with close
@@ -183,6 +205,10 @@ What the models leave out
   the top's 8-cycle limit for the empty cycle is not modeled, so the 32-cycle
   bounds of the interface are not checked, only that a reclaim owed is served
   and a refused key can get a context.
+- The forced finds of ``FINDING`` = 1 are a late duplicate of one key every
+  other cycle, with retention off. Several contexts found in turn and other
+  spacings are not modeled. With retention on a found context is young, so
+  the reserve does not choose it again.
 - With retention off, a find more than four lookups ahead of a reclaim does
   not cancel it. That cannot be told from a reclaim chosen after the find, so
   the rule that a reclaim found since its choice is dropped is checked with
@@ -279,6 +305,46 @@ Reclaim recheck against the four lookups ahead
   the context is reclaimed although the duplicate has just restarted its
   retention.
 
+Reclaim chosen again after a drop
+  With retention off, the reserve used to take the lowest reclaimable index
+  every time, so a closed context that headers kept finding could have its
+  reclaim dropped at the recheck and then be chosen again, while another
+  context stayed reclaimable. The free list now sets a mark
+  (``dropped_q``) when a reclaim is dropped, and while it is set the reserve
+  candidate is the lowest reclaimable index above the dropped one, which
+  ``target_q`` still holds. The mark ends at the next choice, by refusal or
+  reserve, or once the registered candidate shows no index above reclaimable,
+  and the choices after that take the lowest of all. The model used to forget the target
+  once no reclaim was requested or in flight. It now keeps it while the mark
+  is set.
+
+  ``pipeline_reserve_repeats`` restores the old choice and fails the check
+  on the choice after a drop. Key 0 opens and closes context 0, and key 1
+  opens context 1. The reserve chooses context 0, and a late duplicate of
+  key 0 enters a cycle before the reclaim is launched, so it is one lookup
+  ahead and the reclaim is dropped. Key 1 closes context 1 meanwhile, and
+  the reserve takes context 0 again.
+
+  The check is written against what the free list can promise. Its
+  candidate lags the closed bits by a cycle, and the mark ends a cycle after
+  no index above the dropped one is reclaimable. The choice is therefore bound
+  to lie above the dropped index only if a context above has been
+  reclaimable at every edge since the drop. A context above that becomes
+  reclaimable after such a gap does not count, and the choice may then take
+  the dropped index again.
+
+  The progress proof needed a forced source of finds. Rumur proves a
+  liveness property by showing that a state where it holds can be reached
+  from every state. If the finding header could also be left out, every run
+  could stop the finds and let the reserve reclaim at once, so no such
+  property could tell the two choices apart. With ``FINDING`` = 1 the header
+  comes every other cycle, the free list launches its reclaim into the cycle
+  between, and every reclaim of the found context has the header one lookup
+  ahead. The first header may come at any edge once the events are spent,
+  because the reserve takes the context at the first idle cycle otherwise.
+  With the old choice and the check on the choice removed,
+  ``pipeline_found_again`` fails its progress property (117,240 states).
+
 Age cleared by a find
   ``pipeline_find_keeps_age`` fails on a late duplicate that finds the closed
   context a few cycles after its retirement, followed by two ticks. Without
diff --git a/model/murphi/model.mk b/model/murphi/model.mk
index d5680c8..7823d5e 100644
--- a/model/murphi/model.mk
+++ b/model/murphi/model.mk
@@ -28,7 +28,9 @@ MURPHI_CHECKS := \
   pipeline_reopen_off:pds_pipeline:EVENTS=5,PSNS=1,REUSE=2,RETAIN=0 \
   pipeline_reopen_close:pds_pipeline:EVENTS=4,PSNS=1,REUSE=1 \
   pipeline_progress:pds_pipeline:EVENTS=4,PROGRESS=1 \
-  pipeline_progress_refusal:pds_pipeline:EVENTS=4,CONTEXTS=3,STASH=0,PROGRESS=1
+  pipeline_progress_refusal:pds_pipeline:EVENTS=4,CONTEXTS=3,STASH=0,PROGRESS=1 \
+  pipeline_found_again:pds_pipeline:EVENTS=4,RETAIN=0,FINDING=1 \
+  pipeline_found_again_three:pds_pipeline:EVENTS=6,CONTEXTS=3,RETAIN=0,FINDING=1
 
 # Each mutant must be caught with an error, not a timeout.
 MURPHI_MUTANTS := \
@@ -50,7 +52,8 @@ MURPHI_MUTANTS := \
   pipeline_refusal_open_holder:pds_pipeline:EVENTS=4,CONTEXTS=3,STASH=0,PROGRESS=1,MUTANT=10 \
   pipeline_two_reclaims:pds_pipeline:EVENTS=5,MUTANT=11 \
   pipeline_no_reserve:pds_pipeline:EVENTS=4,PROGRESS=1,MUTANT=12 \
-  pipeline_close_unmoved:pds_pipeline:EVENTS=4,SEND_EVENTS=1,OPENS=2,MUTANT=13
+  pipeline_close_unmoved:pds_pipeline:EVENTS=4,SEND_EVENTS=1,OPENS=2,MUTANT=13 \
+  pipeline_reserve_repeats:pds_pipeline:EVENTS=5,RETAIN=0,MUTANT=14
 
 murphi_field = $(word $(2),$(subst :, ,$(1)) -)
 murphi_name  = $(call murphi_field,$(1),1)
diff --git a/model/murphi/pds_pipeline.m b/model/murphi/pds_pipeline.m
index cf417c4..6463d2b 100644
--- a/model/murphi/pds_pipeline.m
+++ b/model/murphi/pds_pipeline.m
@@ -6,9 +6,10 @@
 -- Send-side events are close requests, and only when SEND_EVENTS is 1.
 -- Acknowledgments, close records, the coalescing count, the output stages
 -- (edges 9 to 11), initialization and reset are not modeled. At most EVENTS
--- headers and events enter one run, with idle cycles unbounded. The
--- retention age is the slice's own count of ticks, and a tick may fall at
--- any edge, so the spacing of RETAIN_TIME is not modeled.
+-- headers and events enter one run, with idle cycles unbounded. With FINDING
+-- at 1, one key's closed context is then found every other cycle without
+-- end. The retention age is the slice's own count of ticks, and a tick may
+-- fall at any edge, so the spacing of RETAIN_TIME is not modeled.
 
 const
   KEYS : 3;
@@ -24,7 +25,8 @@ const
   RESERVE : 1;                  -- free indices below which the slice reclaims
   RETAIN : 1;                   -- 0 retention off, 1 ticks at any edge
   PROGRESS : 0;                 -- 1 proves the progress properties, at about five times the run time
-  MUTANT : 0;                   -- 0 correct; 1 to 13 below
+  FINDING : 0;                  -- 1 (RETAIN 0, PROGRESS 0) proves that a context found again and again holds back no other reclaim
+  MUTANT : 0;                   -- 0 correct; 1 to 14 below
 
 -- MUTANTS
 --  1 no forwarding from D2
@@ -40,6 +42,7 @@ const
 -- 11 a reclaim is chosen while another is in flight
 -- 12 no reserve refill
 -- 13 a close request takes P = C even if C never moved
+-- 14 after a drop the reserve takes the lowest reclaimable index again
 
 type
   key_t : 0..KEYS-1;
@@ -126,6 +129,7 @@ type
     settle : boolean;
     target : index_t;
     from_refusal : boolean;
+    dropped : boolean;          -- the last reclaim was dropped, and target still holds it
   end;
 
 var
@@ -136,6 +140,10 @@ var
   delivered : array [key_t] of array [psn_t] of boolean;   -- since the key's last reclaim
   waiting : waiting_t;          -- refused key owed a context, progress runs only
   waiting_psn : psn_t;
+  dropped_at : victim_t;        -- a dropped index while one above it stays reclaimable, until the next choice
+  finding : waiting_t;          -- key found every other cycle, FINDING runs only
+  finding_index : index_t;
+  finding_header : boolean;     -- the key's header is due at the next edge
   budget : 0..EVENTS;
 
 -- KEYS TO SLOTS
@@ -777,6 +785,9 @@ end;
 -- again in the lookup stage, and followed by one settling cycle. Retirement
 -- and reopening reach the closed bits from U7, a lookup that finds a context
 -- clears its age from L4, and a tick ages every context by one up to 2.
+-- Once a reclaim is dropped, the reserve candidate is the lowest reclaimable
+-- index above the dropped one, until the next choice or until the registered
+-- candidate shows no index above it reclaimable.
 
 procedure clock(kind : kind_t; k : key_t; psn : psn_t; tick : boolean; counted : boolean);
 var incoming : stage_t;
@@ -799,6 +810,8 @@ var retire_at : victim_t;
 var reopen_at : victim_t;
 var found_at : victim_t;
 var returned : victim_t;
+var dropping : boolean;
+var above_dropped : boolean;
 begin
   -- input register
   launch := kind = EMPTY & free_list.request;
@@ -874,6 +887,12 @@ begin
   if next_l4.kind = RECLAIM & next_l4.outcome = HIT then
     returned := next_l4.index;
   end;
+  dropping := next_l4.kind = RECLAIM & next_l4.outcome = REFUSE;
+  if finding < KEYS & returned != CONTEXTS & returned != finding_index then
+    finding := KEYS;
+    undefine finding_index;
+    undefine finding_header;
+  end;
 
   -- reclaim choice, from the registers before this edge
   idle := !(free_list.request | free_list.flight | free_list.settle);
@@ -898,17 +917,31 @@ begin
 
   candidate_now := CONTEXTS;
   stash_now := CONTEXTS;
+  above_dropped := false;
   for x : index_t do
     if reclaimable(x) then
-      if candidate_now = CONTEXTS then
+      if candidate_now = CONTEXTS & (!free_list.dropped | x > free_list.target | MUTANT = 14) then
         candidate_now := x;
       end;
+      if dropped_at != CONTEXTS & x > dropped_at then
+        above_dropped := true;
+      end;
       if stash_now = CONTEXTS & is_stash(slice.home[x]) then
         stash_now := x;
       end;
     end;
   end;
 
+  -- reserve choice after a drop
+  if start_reserve & dropped_at != CONTEXTS then
+    assert free_list.candidate > dropped_at "reserve reclaim after a drop not above the dropped index";
+  end;
+  if dropping then
+    dropped_at := next_l4.index;
+  elsif start_refusal | start_reserve | !above_dropped then
+    dropped_at := CONTEXTS;
+  end;
+
   -- lookup side effects at edge 4
   if returned != CONTEXTS then
     slice.free[returned] := true;
@@ -960,9 +993,13 @@ begin
     free_list.target := free_list.candidate;
     free_list.from_refusal := false;
   end;
+  free_list.dropped := dropping
+                        | (free_list.dropped & free_list.candidate != CONTEXTS & !start_refusal & !start_reserve);
   if !free_list.request & !free_list.flight then
-    undefine free_list.target;
     undefine free_list.from_refusal;
+    if !free_list.dropped then
+      undefine free_list.target;
+    end;
   end;
   free_list.candidate := candidate_now;
   free_list.stash_candidate := stash_now;
@@ -1053,6 +1090,7 @@ begin
   free_list.request := false;
   free_list.flight := false;
   free_list.settle := false;
+  free_list.dropped := false;
 
   for k : key_t do
     for p : psn_t do
@@ -1061,15 +1099,50 @@ begin
   end;
   waiting := KEYS;
   undefine waiting_psn;
+  dropped_at := CONTEXTS;
+  finding := KEYS;
+  undefine finding_index;
+  undefine finding_header;
   budget := EVENTS;
 end;
 
+-- FOUND AGAIN AND AGAIN
+-- Once the events are spent, a key whose context is reclaimable, while the
+-- reserve is short and another context is reclaimable too, may have a header
+-- every other cycle from then on. The first one may come at any edge, also
+-- before the idle cycle that would launch the reserve's reclaim. Each reclaim
+-- of the key's context then has that header just ahead and is dropped, and
+-- the run ends once another context is reclaimed.
+
+function context_of(k : key_t) : victim_t;
+begin
+  for p : place_t do
+    if slice.slots[p].valid & slice.slots[p].key = k then
+      return slice.slots[p].index;
+    end;
+  end;
+  return CONTEXTS;
+end;
+
+function finding_starts(k : key_t) : boolean;
+var x : victim_t;
+begin
+  if FINDING = 0 | budget > 0 | free_count(slice) >= RESERVE then
+    return false;
+  end;
+  x := context_of(k);
+  if x = CONTEXTS then
+    return false;
+  end;
+  return reclaimable(x) & exists y : index_t do y != x & reclaimable(y) end;
+end;
+
 -- CLOCK RULES
 -- A tick may come with any edge while retention is on.
 
 ruleset k : key_t; p : psn_t; tick : boolean do
   rule "header"
-    budget > 0 & (RETAIN = 1 | !tick)
+    budget > 0 & finding = KEYS & (RETAIN = 1 | !tick)
   ==>
   begin
     clock(HEADER, k, p, tick, true);
@@ -1078,7 +1151,7 @@ end;
 
 ruleset k : key_t; tick : boolean do
   rule "close request"
-    budget > 0 & SEND_EVENTS = 1 & (RETAIN = 1 | !tick)
+    budget > 0 & SEND_EVENTS = 1 & finding = KEYS & (RETAIN = 1 | !tick)
   ==>
   begin
     clock(CLOSE_REQUEST, k, 1, tick, true);
@@ -1087,7 +1160,7 @@ end;
 
 ruleset tick : boolean do
   rule "idle cycle"
-    RETAIN = 1 | !tick
+    finding = KEYS & (RETAIN = 1 | !tick)
   ==>
   begin
     clock(EMPTY, 0, 1, tick, false);
@@ -1095,13 +1168,35 @@ ruleset tick : boolean do
 
   -- outside the budget, so that a refused key can always try again
   rule "retry"
-    PROGRESS = 1 & waiting < KEYS & (RETAIN = 1 | !tick)
+    PROGRESS = 1 & waiting < KEYS & finding = KEYS & (RETAIN = 1 | !tick)
   ==>
   begin
     clock(HEADER, waiting, waiting_psn, tick, false);
   end;
 end;
 
+ruleset k : key_t do
+  rule "found again"
+    (finding = KEYS & finding_starts(k)) | (finding = k & finding_header)
+  ==>
+  begin
+    if finding = KEYS then
+      finding := k;
+      finding_index := context_of(k);
+    end;
+    finding_header := false;
+    clock(HEADER, k, 1, false, false);
+  end;
+end;
+
+rule "idle between finds"
+  finding < KEYS & !finding_header
+==>
+begin
+  finding_header := true;
+  clock(EMPTY, 0, 1, false, false);
+end;
+
 -- OWNERSHIP
 
 invariant "one context per key"
@@ -1171,3 +1266,6 @@ liveness "pipeline drains and owed reclaims are served"
 
 liveness "a refused key with a closed candidate gets a context"
   PROGRESS = 0 | waiting = KEYS;
+
+liveness "a context found again and again holds back no other reclaim"
+  FINDING = 0 | finding = KEYS;
diff --git a/model/pds_model.py b/model/pds_model.py
index c3d922a..f3b6ac8 100644
--- a/model/pds_model.py
+++ b/model/pds_model.py
@@ -260,6 +260,7 @@ class Slice:
         self.retention_off = False
         self.reclaim_victim = None      # index of the reclaim in flight
         self.slot_victim = None         # a refusal's reclaim, waiting for the one in flight
+        self.dropped = None             # index of the last reclaim dropped, until the next choice
 
     def count(self, name):
         self.counters[name] = (self.counters[name] + 1) & PSN_MASK
@@ -446,15 +447,24 @@ class Slice:
         self.slot_victim = next((index for index in holders if self.reclaimable(index)), None)
 
     def request_reclaim(self):
-        """Put the next owed reclaim in flight, a refusal's before the reserve's."""
+        """Put the next owed reclaim in flight, a refusal's before the reserve's.
+
+        After a dropped reclaim the reserve takes the lowest reclaimable index above the
+        dropped one. The mark ends at the next choice, or once no index above it is reclaimable."""
+        reclaimable = [index for index in range(len(self.table.rows)) if self.reclaimable(index)]
+        if self.dropped is not None and not any(index > self.dropped for index in reclaimable):
+            self.dropped = None
         if self.reclaim_victim is not None:
             return
         if self.slot_victim is not None:
             self.reclaim_victim = self.slot_victim
             self.slot_victim = None
-        elif len(self.table.free_indices) < RESERVE:
-            candidates = (index for index in range(len(self.table.rows)) if self.reclaimable(index))
-            self.reclaim_victim = next(candidates, None)
+            self.dropped = None
+        elif len(self.table.free_indices) < RESERVE and reclaimable:
+            if self.dropped is not None:
+                reclaimable = [index for index in reclaimable if index > self.dropped]
+            self.reclaim_victim = reclaimable[0]
+            self.dropped = None
 
     def reclaim(self):
         """Idle cycle in which the reclaim in flight reaches the lookup stage.
@@ -468,6 +478,8 @@ class Slice:
             self.table.remove(index)
             self.count("RECLAIMED")
             freed = index
+        elif index is not None:
+            self.dropped = index
         self.request_reclaim()
         return freed
 
diff --git a/tests/model/test_pds_model.py b/tests/model/test_pds_model.py
index 7a4725e..7001609 100644
--- a/tests/model/test_pds_model.py
+++ b/tests/model/test_pds_model.py
@@ -710,6 +710,38 @@ def test_late_packet_ahead_of_reserve_reclaim():
     assert open_header(model, late_key).code == DELIVER
 
 
+@pytest.mark.parametrize("closed_above, victim", [((10,), 90), ((), 3)])
+def test_reserve_after_a_drop_looks_above_the_dropped_index(closed_above, victim):
+    model = PdsModel()
+    model.write(0x24, 0)
+    keys = fill_rows(model, 0, 80)
+    colliding = colliding_keys(35)
+    for key in colliding[:34]:
+        open_header(model, key)
+    model.event(*source(keys[3]), CLOSE_REQUEST)
+    for n in (0, *closed_above):
+        model.event(*source(colliding[n]), CLOSE_REQUEST)
+    assert model.reclaim_victim(0) is None
+
+    # The refusal's reclaim of the way-0 holder is dropped, since the holder reopens.
+    assert open_header(model, colliding[34]).code == TABLE_FULL
+    assert model.reclaim_victim(0) == 80
+    assert open_header(model, colliding[0], psn=1001).code == DELIVER
+    assert model.reclaim(0) is None
+    assert model.reclaim_victim(0) is None
+
+    # Once the reserve is short, it passes over index 3 if an index above 80 is reclaimable.
+    for n in range(7):
+        assert open_header(model, key_for(0, 80 + n, 1)).pdc == 114 + n
+    assert model.reclaim_victim(0) == victim
+    assert model.reclaim(0) == victim
+    if victim != 3:
+        assert model.reclaim_victim(0) is None
+        open_header(model, key_for(0, 87, 1))
+        assert model.reclaim(0) == 3
+    assert model.counters(0)["RECLAIMED"] == (2 if victim != 3 else 1)
+
+
 def test_reclaim_cancelled_when_its_context_reopens():
     model = PdsModel()
     model.write(0x24, 0)
