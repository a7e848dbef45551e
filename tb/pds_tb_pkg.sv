`timescale 1ns / 1ps
// Reference model, record matching and stimulus helpers of the PDS engine testbench.
package pds_tb_pkg;

  // DECISION CODES
  localparam bit [2:0] DELIVER = 3'd0;
  localparam bit [2:0] DELIVER_DUP = 3'd1;
  localparam bit [2:0] DROP_DUP = 3'd2;
  localparam bit [2:0] DROP_ORDER = 3'd3;
  localparam bit [2:0] DROP_WINDOW = 3'd4;
  localparam bit [2:0] NO_CONTEXT = 3'd5;
  localparam bit [2:0] TABLE_FULL = 3'd6;

  // ACKNOWLEDGMENT REASONS
  localparam bit [2:0] COALESCE = 3'd0;
  localparam bit [2:0] GAP = 3'd1;
  localparam bit [2:0] DUPLICATE = 3'd2;
  localparam bit [2:0] FINAL = 3'd3;
  localparam bit [2:0] REQUEST = 3'd4;

  // SLICE COUNTERS
  localparam int COUNTER_DELIVERED = 0;
  localparam int COUNTER_DUPLICATE = 1;
  localparam int COUNTER_DROPPED = 2;
  localparam int COUNTER_NO_CONTEXT = 3;
  localparam int COUNTER_TABLE_FULL = 4;
  localparam int COUNTER_OPENED = 5;
  localparam int COUNTER_RETIRED = 6;
  localparam int COUNTER_RECLAIMED = 7;

  // REGISTER ADDRESSES
  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_CTRL = 8'h04;
  localparam bit [7:0] ADDR_STATUS = 8'h08;
  localparam bit [7:0] ADDR_PARAMS = 8'h0C;
  localparam bit [7:0] ADDR_HDR_COUNT = 8'h10;
  localparam bit [7:0] ADDR_EVT_COUNT = 8'h14;
  localparam bit [7:0] ADDR_ACK_COUNT = 8'h18;
  localparam bit [7:0] ADDR_CLS_COUNT = 8'h1C;
  localparam bit [7:0] ADDR_STALL_COUNT = 8'h20;
  localparam bit [7:0] ADDR_RETAIN = 8'h24;
  localparam bit [31:0] ID_VALUE = 32'h5044_5301;
  localparam bit [31:0] CTRL_RESET = 32'h0000_0004;
  localparam bit [31:0] RETAIN_RESET = 32'h0000_0040;

  // Ordering of event records against header records, in cycles after the event's acceptance.
  localparam int EVENT_WAIT = 8;

  // RECLAIM TIMING
  // A header accepted this many cycles after a refusal for want of a slot, or after a reserve
  // refill became due, sees the reclaim. Before that it may or may not.
  localparam int RECLAIM_BOUND = 32;
  localparam int RESERVE = 8;
  localparam int RETIRE_LAG = 8;          // acceptance edge to the closed bit at the free list
  localparam int RETAIN_UNIT = 1024;

  // H3 HASH OF THE SOURCE KEY
  localparam bit [47:0] HASH_MASK [16] = '{
    48'hac83_42ec_ebbf, 48'hdc36_dd87_7743, 48'hd786_43a8_0827, 48'hce4c_7c99_e5ba,
    48'h738b_1ce5_b83e, 48'he85a_4492_2e6b, 48'h435d_b3a3_e6ae, 48'h0333_b569_2a31,
    48'h88fb_2d84_86d0, 48'h9264_b172_8505, 48'h6b4c_8a68_782e, 48'hcf2a_31d4_5a8e,
    48'h96bb_8035_3261, 48'hd5be_49ee_07db, 48'h0103_d1e2_7569, 48'h9fda_9de9_32f5
  };

  function automatic bit [15:0] key_hash(bit [47:0] key);  /*verilator no_inline_task*/
    bit [15:0] hash;
    for (int i = 0; i < 16; i++) begin
      hash[i] = ^(key & HASH_MASK[i]);
    end
    return hash;
  endfunction

  function automatic int key_slice(bit [47:0] key);  /*verilator no_inline_task*/
    bit [15:0] hash = key_hash(key);
    return int'(hash[1:0]);
  endfunction

  function automatic string code_name(bit [2:0] code);  /*verilator no_inline_task*/
    case (code)
      DELIVER: return "DELIVER";
      DELIVER_DUP: return "DELIVER_DUP";
      DROP_DUP: return "DROP_DUP";
      DROP_ORDER: return "DROP_ORDER";
      DROP_WINDOW: return "DROP_WINDOW";
      NO_CONTEXT: return "NO_CONTEXT";
      TABLE_FULL: return "TABLE_FULL";
      default: return $sformatf("CODE%0d", code);
    endcase
  endfunction

  function automatic string reason_name(bit [2:0] reason);  /*verilator no_inline_task*/
    case (reason)
      COALESCE: return "COALESCE";
      GAP: return "GAP";
      DUPLICATE: return "DUPLICATE";
      FINAL: return "FINAL";
      REQUEST: return "REQUEST";
      default: return $sformatf("REASON%0d", reason);
    endcase
  endfunction

  // RECORDS AND STIMULUS
  typedef struct packed {
    bit [31:0] src_addr;
    bit [15:0] src_pdc;
    bit [8:0] pdc;
    bit [31:0] psn;
    bit [2:0] reason;
    bit [3:0] sack_base;
    bit [31:0] sack;
  } ack_t;

  typedef struct packed {
    bit [31:0] src_addr;
    bit [15:0] src_pdc;
    bit [8:0] pdc;
    bit reason;
  } cls_t;

  typedef struct {
    bit valid;
    bit [31:0] src_addr;
    bit [15:0] src_pdc;
    bit [15:0] dst_pdc;
    bit [31:0] psn;
    bit [7:0] psn_offset;
    bit [1:0] mode;
    bit open_flag;
    bit close_flag;
    bit [15:0] tag;
    int check;                    // directed expectation, 0 for none
  } header_t;

  typedef struct {
    bit valid;
    bit [31:0] src_addr;
    bit [15:0] src_pdc;
    bit op;
  } event_t;

  typedef struct {
    bit [2:0] code;
    bit [8:0] pdc;
  } decision_t;

  function automatic string ack_text(ack_t a);  /*verilator no_inline_task*/
    return $sformatf("{key %08h_%04h pdc %03h psn %08h %s base %0d sack %08h}", a.src_addr, a.src_pdc, a.pdc,
                     a.psn, reason_name(a.reason), a.sack_base, a.sack);
  endfunction

  function automatic string cls_text(cls_t c);  /*verilator no_inline_task*/
    return $sformatf("{key %08h_%04h pdc %03h reason %0d}", c.src_addr, c.src_pdc, c.pdc, c.reason);
  endfunction

  // Expected record with what its position in the output order depends on.
  typedef struct {
    bit [127:0] record;
    int cycle;                    // acceptance edge of its header or event
    int slice;
    bit from_event;
    bit [47:0] key;
  } expect_t;

  // RANDOM NUMBERS
  // A private generator keeps the stimulus independent of the simulator's seed.
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) state = 64'h1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function bit [31:0] word();
      bit [63:0] value = next();
      return value[63:32];
    endfunction

    // uniform in 0 .. limit-1
    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(word() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // ORDERED RECORD MATCHING
  // Header records leave in acceptance order. An event record is placed against header records by its
  // acceptance edge: after those of headers accepted earlier (or in its cycle in its own or a lower
  // slice), and before those of headers accepted more than EVENT_WAIT cycles later.
  class record_matcher;
    string name;
    expect_t headers[$];
    expect_t events[$];

    function new(string name);
      this.name = name;
    endfunction

    function void clear();
      headers.delete();
      events.delete();
    endfunction

    function int pending();
      return headers.size() + events.size();
    endfunction

    function void push(expect_t entry);
      if (entry.from_event) events.push_back(entry);
      else headers.push_back(entry);
    endfunction

    function bit event_must_precede(expect_t first, expect_t second);
      if (second.from_event) begin
        if (first.key == second.key) return 1;
        return second.cycle >= first.cycle + EVENT_WAIT + 1;
      end
      return second.cycle >= first.cycle + EVENT_WAIT + 1;
    endfunction

    function bit header_head_eligible();
      if (headers.size() == 0) return 0;
      foreach (events[i]) begin
        if (event_must_precede(events[i], headers[0])) return 0;
      end
      return 1;
    endfunction

    function bit event_eligible(int index);
      expect_t entry = events[index];
      if (headers.size() != 0) begin
        if (headers[0].cycle < entry.cycle) return 0;
        if (headers[0].cycle == entry.cycle && headers[0].slice <= entry.slice) return 0;
      end
      for (int i = 0; i < index; i++) begin
        if (event_must_precede(events[i], entry)) return 0;
      end
      return 1;
    endfunction

    // Returns 1 when the record may leave now, and removes its entry if asked to.
    function bit take(bit [127:0] record, output string expected, input bit remove = 1);
      if (header_head_eligible() && headers[0].record == record) begin
        if (remove) headers.pop_front();
        return 1;
      end
      foreach (events[i]) begin
        if (event_eligible(i) && events[i].record == record) begin
          if (remove) events.delete(i);
          return 1;
        end
      end
      expected = "";
      if (header_head_eligible()) begin
        expected = $sformatf("header record of edge %0d", headers[0].cycle);
      end
      foreach (events[i]) begin
        if (event_eligible(i)) begin
          expected = {expected, $sformatf(" / event record of edge %0d", events[i].cycle)};
        end
      end
      if (expected == "") expected = "no record";
      return 0;
    endfunction

    function bit [127:0] first_expected(output bit found);
      found = 0;
      if (header_head_eligible()) begin
        found = 1;
        return headers[0].record;
      end
      foreach (events[i]) begin
        if (event_eligible(i)) begin
          found = 1;
          return events[i].record;
        end
      end
      return '0;
    endfunction

    function int oldest_cycle();
      int oldest = 32'h7fff_ffff;
      if (headers.size() != 0) oldest = headers[0].cycle;
      foreach (events[i]) if (events[i].cycle < oldest) oldest = events[i].cycle;
      return oldest;
    endfunction
  endclass

  // REFERENCE MODEL
  typedef struct {
    bit valid;
    bit closed;
    bit [1:0] mode;
    bit [31:0] cumulative;
    bit [31:0] close_psn;
    bit close_held;
    bit advanced;                 // cumulative PSN moved since the start
    int unsigned count;
    bit [47:0] key;
    int touched;                  // acceptance edge of its retirement or of the last event that found it
  } context_t;

  typedef struct {
    bit valid;
    bit [47:0] key;
    bit [6:0] index;
  } slot_t;

  // A reclaim the slice owes, its victim chosen as the slice chooses it, and the last edge by
  // which a header sees it done.
  typedef struct {
    bit valid;
    int victim;
    int deadline;
  } owed_t;

  class pds_model;
    int window;
    bit [7:0] coalesce;
    bit [15:0] retain_time;
    context_t contexts [4][128];
    bit [127:0] bitmaps [4][128];
    slot_t way0 [4][128];
    slot_t way1 [4][128];
    slot_t stash [4][32];
    owed_t refusal [4];                  // after a refusal for want of a slot
    owed_t refill [4];                   // reserve refill
    bit [31:0] counters [4][8];
    int event_cycle [bit [47:0]];      // acceptance edge of the last event per key
    expect_t new_acks[$];
    expect_t new_closes[$];
    string plan_errors[$];

    function new(int window);
      this.window = window;
      reset();
    endfunction

    function void reset();
      coalesce = 8'd4;
      retain_time = 16'h40;
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < 128; i++) begin
          contexts[s][i] = '{default: '0};
          bitmaps[s][i] = '0;
          way0[s][i] = '{default: '0};
          way1[s][i] = '{default: '0};
        end
        for (int i = 0; i < 32; i++) stash[s][i] = '{default: '0};
        refusal[s] = '{default: '0};
        refill[s] = '{default: '0};
        for (int n = 0; n < 8; n++) counters[s][n] = 0;
      end
      event_cycle.delete();
      new_acks.delete();
      new_closes.delete();
    endfunction

    // LOOKUP
    function bit lookup(bit [47:0] key, output int slice, output int index);
      bit [15:0] hash = key_hash(key);
      int set0 = int'(hash[8:2]);
      int set1 = int'(hash[15:9]);
      slice = int'(hash[1:0]);
      index = 0;
      if (way0[slice][set0].valid && way0[slice][set0].key == key) begin
        index = way0[slice][set0].index;
        return 1;
      end
      if (way1[slice][set1].valid && way1[slice][set1].key == key) begin
        index = way1[slice][set1].index;
        return 1;
      end
      for (int i = 0; i < 32; i++) begin
        if (stash[slice][i].valid && stash[slice][i].key == key) begin
          index = stash[slice][i].index;
          return 1;
        end
      end
      return 0;
    endfunction

    function int live_contexts(int slice);
      int total = 0;
      for (int i = 0; i < 128; i++) if (contexts[slice][i].valid) total++;
      return total;
    endfunction

    function int free_stash(int slice);
      int total = 0;
      for (int i = 0; i < 32; i++) if (!stash[slice][i].valid) total++;
      return total;
    endfunction

    // RECLAIM
    function void remove_key(int slice, bit [47:0] key);
      bit [15:0] hash = key_hash(key);
      int set0 = int'(hash[8:2]);
      int set1 = int'(hash[15:9]);
      if (way0[slice][set0].valid && way0[slice][set0].key == key) way0[slice][set0].valid = 0;
      else if (way1[slice][set1].valid && way1[slice][set1].key == key) way1[slice][set1].valid = 0;
      else begin
        for (int i = 0; i < 32; i++) begin
          if (stash[slice][i].valid && stash[slice][i].key == key) begin
            stash[slice][i].valid = 0;
            break;
          end
        end
      end
    endfunction

    // An event that finds a closed context restarts its retention. A reclaim of it that is owed
    // may then be cancelled and chosen again, so its deadline moves.
    function void touch(int slice, int index, int cycle);
      contexts[slice][index].touched = cycle;
      if (!contexts[slice][index].closed) return;
      if (retain_time != 0) begin
        if (refill[slice].valid && refill[slice].victim == index) refill[slice].valid = 0;
        if (refusal[slice].valid && refusal[slice].victim == index) refusal[slice].valid = 0;
      end else begin
        if (refill[slice].valid && refill[slice].victim == index) refill[slice].deadline = cycle + RETIRE_LAG + RECLAIM_BOUND;
        if (refusal[slice].valid && refusal[slice].victim == index) refusal[slice].deadline = cycle + RETIRE_LAG + RECLAIM_BOUND;
      end
    endfunction

    function int free_indices(int slice);
      int total = 0;
      for (int i = 0; i < 128; i++) if (!contexts[slice][i].valid) total++;
      return total;
    endfunction

    // A closed context may be reclaimable from the edge after its retirement (retention off), or
    // from T after the last event that found it. It surely is from 2T and a few cycles on.
    function bit reclaimable(int slice, int index, int cycle);
      int period = int'(retain_time) * RETAIN_UNIT;
      if (!contexts[slice][index].valid || !contexts[slice][index].closed) return 0;
      if (contexts[slice][index].touched > cycle) return 0;
      return cycle - contexts[slice][index].touched >= period;
    endfunction

    function int sure_edge(int slice, int index);
      int period = int'(retain_time) * RETAIN_UNIT;
      return contexts[slice][index].touched + (period == 0 ? 0 : 2 * period + 16);
    endfunction

    function bit in_stash(int slice, int index);
      for (int e = 0; e < 32; e++) if (stash[slice][e].valid && stash[slice][e].index == 7'(index)) return 1;
      return 0;
    endfunction

    // The slice picks the lowest reclaimable context from its closed bits, which an allocation
    // meets four edges after the closings that it can see, and a retirement at once.
    function int candidate(int slice, int cycle, bit stash_only);
      for (int lag = 4; lag >= 0; lag -= 4) begin
        for (int i = 0; i < 128; i++) begin
          if (reclaimable(slice, i, cycle - lag) && (!stash_only || in_stash(slice, i))) return i;
        end
      end
      return -1;
    endfunction

    function void reclaim_index(int slice, int index);
      remove_key(slice, contexts[slice][index].key);
      contexts[slice][index] = '{default: '0};
      bitmaps[slice][index] = '0;
      counters[slice][COUNTER_RECLAIMED]++;
    endfunction

    // Starts a reserve refill when one is due and none is owed.
    function void check_refill(int slice, int cycle);
      int victim;
      if (refill[slice].valid || refusal[slice].valid || free_indices(slice) >= RESERVE) return;
      victim = candidate(slice, cycle, 0);
      if (victim < 0) return;
      refill[slice].valid = 1;
      refill[slice].victim = victim;
      refill[slice].deadline = cycle + RETIRE_LAG + RECLAIM_BOUND;
      if (sure_edge(slice, victim) + RECLAIM_BOUND > refill[slice].deadline) refill[slice].deadline = sure_edge(slice, victim) + RECLAIM_BOUND;
    endfunction

    function void refuse_slot(int slice, int cycle, int holder0, int holder1);
      int victim = -1;
      if (refusal[slice].valid) return;
      if (holder0 >= 0 && reclaimable(slice, holder0, cycle)) victim = holder0;
      else if (holder1 >= 0 && reclaimable(slice, holder1, cycle)) victim = holder1;
      else victim = candidate(slice, cycle, 1);
      if (victim < 0) return;
      refusal[slice].valid = 1;
      refusal[slice].victim = victim;
      refusal[slice].deadline = cycle + RECLAIM_BOUND;
      // a refill not yet started gives way
      if (refill[slice].valid && refill[slice].victim != victim) refill[slice].valid = 0;
    endfunction

    // Takes the next owed reclaim: with sure = 1 only one past its deadline, else any. A victim
    // that is no longer closed is passed over. Returns 1 when a reclaim was taken or dropped.
    function bit reclaim_next(int slice, int cycle, bit sure);
      owed_t owed;
      if (refusal[slice].valid && (!sure || cycle >= refusal[slice].deadline)) begin
        owed = refusal[slice];
        refusal[slice].valid = 0;
      end else if (!refusal[slice].valid && refill[slice].valid && (!sure || cycle >= refill[slice].deadline)) begin
        owed = refill[slice];
        refill[slice].valid = 0;
      end else begin
        return 0;
      end
      if (contexts[slice][owed.victim].valid && contexts[slice][owed.victim].closed) reclaim_index(slice, owed.victim);
      check_refill(slice, cycle);
      return 1;
    endfunction

    function void apply_reclaims(int cycle);
      for (int s = 0; s < 4; s++) begin
        check_refill(s, cycle);
        while (reclaim_next(s, cycle, 1)) begin
        end
      end
    endfunction

    function bit reclaim_possible(int slice, int cycle);
      return refusal[slice].valid || refill[slice].valid;
    endfunction

    function bit owed_victim(int slice, int index);
      return (refusal[slice].valid && refusal[slice].victim == index) || (refill[slice].valid && refill[slice].victim == index);
    endfunction

    // A header may or may not see a reclaim that is owed but not yet surely done. Such a header
    // waits for its decision, which tells how many reclaims it saw.
    function bit reclaim_open(header_t h, int cycle);
      apply_reclaims(cycle);
      return reclaim_possible(slice_of(h), cycle);
    endfunction

    function int slice_of(header_t h);
      return key_slice({h.src_addr, h.src_pdc});
    endfunction

    // RECORDS
    function bit [127:0] selective(int slice, int index);
      bit [127:0] received = '0;
      bit [31:0] cumulative = contexts[slice][index].cumulative;
      for (int i = 0; i < window; i++) begin
        bit [31:0] psn = cumulative + 1 + i;
        received[i] = bitmaps[slice][index][psn % window];
      end
      return received;
    endfunction

    function ack_t make_ack(int slice, int index, bit [2:0] reason);
      ack_t record;
      bit [127:0] received = selective(slice, index);
      int base = 0;
      record.src_addr = contexts[slice][index].key[47:16];
      record.src_pdc = contexts[slice][index].key[15:0];
      record.pdc = {slice[1:0], index[6:0]};
      record.psn = contexts[slice][index].cumulative;
      record.reason = reason;
      if (received != 0) begin
        for (int i = 0; i < window; i++) begin
          if (received[i]) begin
            base = i / 8;
            break;
          end
        end
        if (base > window / 8 - 4) base = window / 8 - 4;
      end
      record.sack_base = base[3:0];
      record.sack = received[8 * base +: 32];
      return record;
    endfunction

    function void post_ack(int slice, int index, bit [2:0] reason, int cycle, bit from_event);
      expect_t entry;
      entry.record = make_ack(slice, index, reason);
      entry.cycle = cycle;
      entry.slice = slice;
      entry.from_event = from_event;
      entry.key = contexts[slice][index].key;
      new_acks.push_back(entry);
      contexts[slice][index].count = 0;
    endfunction

    function void retire(int slice, int index, bit reason, int cycle, bit from_event);
      cls_t record;
      expect_t entry;
      contexts[slice][index].closed = 1;
      contexts[slice][index].touched = cycle;
      bitmaps[slice][index] = '0;
      counters[slice][COUNTER_RETIRED]++;
      post_ack(slice, index, FINAL, cycle, from_event);
      record.src_addr = contexts[slice][index].key[47:16];
      record.src_pdc = contexts[slice][index].key[15:0];
      record.pdc = {slice[1:0], index[6:0]};
      record.reason = reason;
      entry.record = 128'(record);
      entry.cycle = cycle;
      entry.slice = slice;
      entry.from_event = from_event;
      entry.key = contexts[slice][index].key;
      new_closes.push_back(entry);
    endfunction

    // HEADERS
    function decision_t process_header(header_t h, int cycle);
      decision_t decision = header_outcome(h, cycle);
      check_refill(slice_of(h), cycle);
      return decision;
    endfunction

    function decision_t header_outcome(header_t h, int cycle);
      decision_t decision;
      bit [47:0] key = {h.src_addr, h.src_pdc};
      bit [15:0] hash = key_hash(key);
      int slice;
      int index;
      bit hit;
      int signed distance;
      bit ordered;
      bit duplicate;
      bit gap;
      bit delivered;
      int unsigned threshold;

      if (event_cycle.exists(key) && cycle > event_cycle[key] && cycle <= event_cycle[key] + EVENT_WAIT) begin
        plan_errors.push_back($sformatf("header of key %012h at edge %0d follows its event of edge %0d",
                                        key, cycle, event_cycle[key]));
      end
      apply_reclaims(cycle);
      hit = lookup(key, slice, index);

      // context creation
      if (!hit) begin
        int set0 = int'(hash[8:2]);
        int set1 = int'(hash[15:9]);
        int free_index = -1;
        int stash_entry = -1;
        if (!h.open_flag) begin
          counters[slice][COUNTER_NO_CONTEXT]++;
          decision.code = NO_CONTEXT;
          decision.pdc = '0;
          return decision;
        end
        for (int i = 0; i < 128; i++) begin
          if (!contexts[slice][i].valid) begin
            free_index = i;
            break;
          end
        end
        for (int i = 0; i < 32; i++) begin
          if (!stash[slice][i].valid) begin
            stash_entry = i;
            break;
          end
        end
        if (free_index < 0) begin
          counters[slice][COUNTER_TABLE_FULL]++;
          decision.code = TABLE_FULL;
          decision.pdc = '0;
          return decision;
        end
        if (way0[slice][set0].valid && way1[slice][set1].valid && stash_entry < 0) begin
          counters[slice][COUNTER_TABLE_FULL]++;
          refuse_slot(slice, cycle, int'(way0[slice][set0].index), int'(way1[slice][set1].index));
          decision.code = TABLE_FULL;
          decision.pdc = '0;
          return decision;
        end
        if (!way0[slice][set0].valid) way0[slice][set0] = '{valid: 1, key: key, index: 7'(free_index)};
        else if (!way1[slice][set1].valid) way1[slice][set1] = '{valid: 1, key: key, index: 7'(free_index)};
        else stash[slice][stash_entry] = '{valid: 1, key: key, index: 7'(free_index)};
        index = free_index;
        contexts[slice][index] = '{default: '0};
        contexts[slice][index].valid = 1;
        contexts[slice][index].mode = h.mode;
        contexts[slice][index].cumulative = h.psn - 32'(h.psn_offset) - 1;
        contexts[slice][index].key = key;
        bitmaps[slice][index] = '0;
        counters[slice][COUNTER_OPENED]++;
      end

      decision.pdc = {slice[1:0], index[6:0]};
      if (hit) touch(slice, index, cycle);

      // A start PSN beyond the close PSN reopens in place. Without a close PSN the cumulative
      // PSN counts, or the start PSN itself while the cumulative PSN has not moved.
      if (hit && contexts[slice][index].closed && h.open_flag) begin
        bit [31:0] start = h.psn - 32'(h.psn_offset);
        bit [31:0] close_psn = contexts[slice][index].close_held ? contexts[slice][index].close_psn
                               : contexts[slice][index].cumulative + (contexts[slice][index].advanced ? 0 : 1);
        if (int'(start - close_psn) > 0) begin
          contexts[slice][index].closed = 0;
          contexts[slice][index].mode = h.mode;
          contexts[slice][index].cumulative = start - 1;
          contexts[slice][index].close_psn = 0;
          contexts[slice][index].close_held = 0;
          contexts[slice][index].advanced = 0;
          contexts[slice][index].count = 0;
          bitmaps[slice][index] = '0;
          counters[slice][COUNTER_OPENED]++;
        end
      end

      // closed context
      if (contexts[slice][index].closed) begin
        counters[slice][COUNTER_DUPLICATE]++;
        decision.code = DROP_DUP;
        post_ack(slice, index, FINAL, cycle, 0);
        return decision;
      end

      // delivery rule
      distance = int'(h.psn - contexts[slice][index].cumulative - 1);
      ordered = contexts[slice][index].mode == 2'd0 || contexts[slice][index].mode == 2'd3;
      duplicate = distance < 0 || (distance < window && bitmaps[slice][index][h.psn % window]);
      gap = 0;
      delivered = 0;
      if (!ordered && distance >= window && bitmaps[slice][index][h.psn % window]) begin
        plan_errors.push_back($sformatf("header of key %012h at edge %0d is beyond the window on a set bit", key, cycle));
      end
      if (duplicate) begin
        counters[slice][COUNTER_DUPLICATE]++;
        if (contexts[slice][index].mode == 2'd2) begin
          decision.code = DELIVER_DUP;
          counters[slice][COUNTER_DELIVERED]++;
        end else begin
          decision.code = DROP_DUP;
        end
      end else if (ordered ? distance != 0 : distance >= window) begin
        decision.code = ordered ? DROP_ORDER : DROP_WINDOW;
        counters[slice][COUNTER_DROPPED]++;
        gap = 1;
      end else begin
        decision.code = DELIVER;
        counters[slice][COUNTER_DELIVERED]++;
        delivered = 1;
        gap = distance > 0;
      end

      // update and retirement
      if (delivered) begin
        bit [31:0] next_psn;
        bitmaps[slice][index][h.psn % window] = 1'b1;
        for (int i = 0; i < window; i++) begin
          next_psn = contexts[slice][index].cumulative + 1;
          if (!bitmaps[slice][index][next_psn % window]) break;
          bitmaps[slice][index][next_psn % window] = 1'b0;
          contexts[slice][index].cumulative = next_psn;
          contexts[slice][index].advanced = 1;
        end
        contexts[slice][index].count++;
        if (h.close_flag) begin
          contexts[slice][index].close_psn = h.psn;
          contexts[slice][index].close_held = 1;
        end
        if (contexts[slice][index].close_held
            && int'(contexts[slice][index].cumulative - contexts[slice][index].close_psn) >= 0) begin
          retire(slice, index, 1'b0, cycle, 0);
          return decision;
        end
      end

      // acknowledgment
      threshold = coalesce == 0 ? 1 : coalesce;
      if (duplicate) post_ack(slice, index, DUPLICATE, cycle, 0);
      else if (gap) post_ack(slice, index, GAP, cycle, 0);
      else if (delivered && contexts[slice][index].count >= threshold) post_ack(slice, index, COALESCE, cycle, 0);
      return decision;
    endfunction

    // SEND EVENTS
    function void process_event(event_t e, int cycle);
      event_effect(e, cycle);
      check_refill(key_slice({e.src_addr, e.src_pdc}), cycle);
    endfunction

    function void event_effect(event_t e, int cycle);
      bit [47:0] key = {e.src_addr, e.src_pdc};
      int slice;
      int index;
      bit hit;
      apply_reclaims(cycle);
      hit = lookup(key, slice, index);
      if (hit && contexts[slice][index].closed && owed_victim(slice, index)) begin
        plan_errors.push_back($sformatf("event of key %012h at edge %0d meets a reclaim that may take its context", key, cycle));
      end
      event_cycle[key] = cycle;
      if (hit) touch(slice, index, cycle);
      if (!hit) begin
        counters[slice][COUNTER_NO_CONTEXT]++;
        return;
      end
      if (contexts[slice][index].closed) begin
        post_ack(slice, index, FINAL, cycle, 1);
        return;
      end
      if (e.op == 1'b0) post_ack(slice, index, REQUEST, cycle, 1);
      else retire(slice, index, 1'b1, cycle, 1);
    endfunction

    // queries for the stimulus
    function bit context_of(bit [47:0] key, output int slice, output int index);
      return lookup(key, slice, index);
    endfunction

    function bit key_locked(bit [47:0] key, int cycle);
      return event_cycle.exists(key) && cycle <= event_cycle[key] + EVENT_WAIT + 1;
    endfunction
  endclass


  // CONNECTIONS OF THE TRAFFIC GENERATOR
  class connection;
    bit [47:0] key;
    int slice;
    bit [1:0] mode;
    bit [31:0] start;
    int length;
    int open_count;
    int order[$];
    int rounds;
    int late_left;
    bit done;

    function new(random_source rng, bit [47:0] key, int long_percent);
      this.key = key;
      slice = key_slice(key);
      mode = 2'(rng.below(4));
      start = rng.chance(10) ? 32'hffff_fff0 + 32'(rng.below(16)) : rng.word();
      if (rng.chance(15)) length = 1;
      else if (rng.chance(100 - long_percent)) length = rng.range(2, 6);
      else length = rng.range(7, 24);
      open_count = rng.range(1, 3);
      rounds = 0;
      late_left = rng.chance(30) ? rng.range(1, 2) : 0;
      done = 0;
      for (int k = 0; k < length; k++) order.push_back(k);
      shuffle(rng);
    endfunction

    function bit unordered();
      return mode == 2'd1 || mode == 2'd2;
    endfunction

    function void shuffle(random_source rng);
      int swap_percent = unordered() ? 25 : 8;
      for (int k = 0; k + 1 < order.size(); k++) begin
        if (rng.chance(swap_percent)) begin
          int held = order[k];
          order[k] = order[k + 1];
          order[k + 1] = held;
          k++;
        end
      end
      if (unordered() && order.size() > 3 && rng.chance(30)) begin
        int from = rng.below(order.size() - 1);
        int held = order[from];
        int to = from + rng.range(2, 6);
        if (to >= order.size()) to = order.size() - 1;
        order.delete(from);
        order.insert(to, held);
      end
      for (int k = 0; k < order.size(); k++) begin
        if (rng.chance(6)) begin
          int place = k + rng.range(1, 4);
          if (place > order.size()) place = order.size();
          order.insert(place, order[k]);
          k++;
        end
      end
    endfunction

    // Next header, or 0 when the connection has nothing more to send.
    function bit next_header(pds_model model, random_source rng, bit alone, output header_t h);
      int s;
      int i;
      bit known = model.context_of(key, s, i);
      bit [31:0] psn;
      int offset = 0;
      bit special = 0;
      h = '{default: '0};
      if (done) return 0;

      // out-of-window and stale packets against the live state
      if (alone && known && !model.contexts[s][i].closed && rng.chance(4)) begin
        bit [31:0] cumulative = model.contexts[s][i].cumulative;
        if (unordered() && rng.chance(60)) begin
          psn = cumulative + 1 + 32'(model.window) + 32'(rng.below(40));
          if (!model.bitmaps[s][i][psn % model.window]) special = 1;
        end else begin
          psn = cumulative - 32'(rng.below(3000));
          special = 1;
        end
      end

      if (!special) begin
        if (order.size() != 0) begin
          offset = order.pop_front();
        end else begin
          rounds++;
          if (rounds > length + 4) begin
            done = 1;
            return 0;
          end
          if (!known) begin
            offset = 0;
          end else if (model.contexts[s][i].closed) begin
            if (late_left == 0) begin
              done = 1;
              return 0;
            end
            late_left--;
            offset = rng.below(length);
          end else begin
            bit [31:0] missing = model.contexts[s][i].cumulative + 1 - start;
            if (missing >= 32'(length)) begin
              done = 1;
              return 0;
            end
            offset = int'(missing);
          end
        end
        psn = start + 32'(offset);
      end

      h.valid = 1;
      h.src_addr = key[47:16];
      h.src_pdc = key[15:0];
      h.dst_pdc = 16'(rng.word());
      h.psn = psn;
      h.psn_offset = special ? 8'(rng.word()) : 8'(offset);
      h.open_flag = !special && offset < open_count;
      h.close_flag = !special && offset == length - 1;
      h.mode = (!h.open_flag && rng.chance(30)) ? 2'(rng.word()) : mode;
      h.tag = 16'(rng.word());
      return 1;
    endfunction
  endclass


  // BENCH STATE SHARED BY THE TESTS
  // Helpers live in a class so that the simulator keeps one copy of their code.
  class bench_state;
    bit keep_going;
    int errors;
    int checks;
    int cycle;
    random_source rng;
    pds_model model;
    header_t hdr_plan[$];
    event_t evt_plan[$];
    bit [2:0] check_code[$];
    int check_pdc[$];
    string check_text[$];
    int checks_met;
    int checks_missed;

    function new(random_source rng, pds_model model);
      this.rng = rng;
      this.model = model;
      keep_going = 0;
      errors = 0;
      checks = 0;
      cycle = 0;
      checks_met = 0;
      checks_missed = 0;
    endfunction

    function void mismatch(string text);
      errors++;
      $display("MISMATCH edge %0d: %s", cycle, text);
      if (keep_going) return;
      $display("BENCH FAIL");
      $error("edge %0d: %s", cycle, text);
      $finish;
    endfunction

    function void expect_equal(string what, longint unsigned seen, longint unsigned expected);
      checks++;
      if (seen != expected) mismatch($sformatf("%s is %0h, expected %0h", what, seen, expected));
    endfunction

    function bit [47:0] random_key(int slice);
      bit [47:0] key;
      for (int tries = 0; tries < 64; tries++) begin
        key = {rng.word(), 16'(rng.word())};
        if (slice < 0 || key_slice(key) == slice) return key;
      end
      return key;
    endfunction

    function bit [47:0] new_key(int slice);
      bit [47:0] key;
      int s;
      int i;
      for (int tries = 0; tries < 100; tries++) begin
        key = random_key(slice);
        if (!model.context_of(key, s, i)) return key;
      end
      return key;
    endfunction

    function bit [31:0] next_psn(bit [47:0] key);
      int s;
      int i;
      void'(model.context_of(key, s, i));
      return model.contexts[s][i].cumulative + 1;
    endfunction

    function void send(bit [47:0] key, bit [31:0] psn, bit [7:0] offset, bit [1:0] mode, bit open_flag,
                       bit close_flag);
      header_t h;
      h.valid = 1;
      {h.src_addr, h.src_pdc} = key;
      h.dst_pdc = 16'(rng.word());
      h.psn = psn;
      h.psn_offset = offset;
      h.mode = mode;
      h.open_flag = open_flag;
      h.close_flag = close_flag;
      h.tag = 16'(rng.word());
      hdr_plan.push_back(h);
    endfunction

    function void pause(int count);
      repeat (count) hdr_plan.push_back('{default: '0});
    endfunction

    // Directed expectation on the decision of the header planned last; pdc < 0 leaves it free.
    function void expect_decision(bit [2:0] code, int pdc, string text);
      check_code.push_back(code);
      check_pdc.push_back(pdc);
      check_text.push_back(text);
      hdr_plan[hdr_plan.size() - 1].check = check_code.size();
    endfunction

    function void judge_decision(int check, bit [2:0] code, bit [8:0] pdc, int accepted);
      bit met = code == check_code[check - 1] && (check_pdc[check - 1] < 0 || pdc == 9'(check_pdc[check - 1]));
      checks++;
      if (met) begin
        checks_met++;
        $display("DIRECTED met, edge %0d: %s: %s pdc %03h", accepted, check_text[check - 1], code_name(code), pdc);
        return;
      end
      checks_missed++;
      mismatch($sformatf("directed, header of edge %0d: %s: %s pdc %03h, the rule gives %s%s", accepted,
                         check_text[check - 1], code_name(code), pdc, code_name(check_code[check - 1]),
                         check_pdc[check - 1] < 0 ? "" : $sformatf(" pdc %03h", check_pdc[check - 1])));
    endfunction

    function void request(bit [47:0] key, bit op);
      event_t e;
      e.valid = 1;
      {e.src_addr, e.src_pdc} = key;
      e.op = op;
      evt_plan.push_back(e);
    endfunction

    function void event_pause(int count);
      repeat (count) evt_plan.push_back('{default: '0});
    endfunction

    function void one_packet_connections(int count, int slice);
      for (int i = 0; i < count; i++) send(new_key(slice), rng.word(), 0, 2'(rng.word()), 1, 1);
    endfunction
  endclass

  // COLLIDING KEYS
  // The hash is linear, so keys that differ by a null-space vector of the mask matrix share every hash bit.
  function automatic void null_space(output bit [47:0] vectors[$]);  /*verilator no_inline_task*/
    bit [15:0] basis_column [16];
    bit [47:0] basis_key [16];
    bit basis_used [16];
    vectors.delete();
    for (int i = 0; i < 16; i++) basis_used[i] = 0;
    for (int b = 0; b < 48; b++) begin
      bit [47:0] key = 48'(1) << b;
      bit [15:0] column = key_hash(key);
      for (int p = 15; p >= 0; p--) begin
        if (column[p]) begin
          if (basis_used[p]) begin
            column ^= basis_column[p];
            key ^= basis_key[p];
          end else begin
            basis_used[p] = 1;
            basis_column[p] = column;
            basis_key[p] = key;
            break;
          end
        end
      end
      if (column == 0) vectors.push_back(key);
    end
  endfunction

endpackage
