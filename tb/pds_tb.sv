`timescale 1ns / 1ps
// Self-checking top-level testbench of the PDS engine.
module pds_tb;
  import pds_tb_pkg::*;

  localparam real SAMPLE_LEAD = 0.1;     // outputs are judged this long before a rising edge
  localparam real DRIVE_DELAY = 0.1;     // inputs change this long after a rising edge
  localparam int PAYLOAD_BITS = 1056;
  localparam int ACK_QUEUE = 128;
  localparam int CLOSE_QUEUE = 64;
  localparam int SETTLED_AGE = 40;       // cycles after which a record is surely in its queue

  // CLOCKS AND RESETS
  real period_ns = 1.176;
  real mac_period_ns = 1.28;
  real reg_period_ns = 10.0;
  logic clk_core = 1'b0;
  logic clk_mac = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  // PORTS
  logic hdr_valid;
  wire hdr_ready;
  logic [31:0] hdr_src_addr;
  logic [15:0] hdr_src_pdc;
  logic [15:0] hdr_dst_pdc;
  logic [31:0] hdr_psn;
  logic [7:0] hdr_psn_offset;
  logic [1:0] hdr_mode;
  logic hdr_open;
  logic hdr_close;
  logic [15:0] hdr_tag;
  wire dec_valid;
  wire [15:0] dec_tag;
  wire [2:0] dec_code;
  wire [8:0] dec_pdc;
  logic evt_valid;
  wire evt_ready;
  logic [31:0] evt_src_addr;
  logic [15:0] evt_src_pdc;
  logic evt_op;
  wire ack_valid;
  logic ack_ready;
  wire [31:0] ack_src_addr;
  wire [15:0] ack_src_pdc;
  wire [8:0] ack_pdc;
  wire [31:0] ack_psn;
  wire [2:0] ack_reason;
  wire [3:0] ack_sack_base;
  wire [31:0] ack_sack;
  wire cls_valid;
  logic cls_ready;
  wire [31:0] cls_src_addr;
  wire [15:0] cls_src_pdc;
  wire [8:0] cls_pdc;
  wire cls_reason;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic [PAYLOAD_BITS-1:0] pld_in;
  wire [PAYLOAD_BITS-1:0] pld_out;

  pds dut (
    .clk_core       (clk_core),
    .clk_mac        (clk_mac),
    .clk_reg        (clk_reg),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_src_addr   (hdr_src_addr),
    .hdr_src_pdc    (hdr_src_pdc),
    .hdr_dst_pdc    (hdr_dst_pdc),
    .hdr_psn        (hdr_psn),
    .hdr_psn_offset (hdr_psn_offset),
    .hdr_mode       (hdr_mode),
    .hdr_open       (hdr_open),
    .hdr_close      (hdr_close),
    .hdr_tag        (hdr_tag),
    .dec_valid      (dec_valid),
    .dec_tag        (dec_tag),
    .dec_code       (dec_code),
    .dec_pdc        (dec_pdc),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_src_addr   (evt_src_addr),
    .evt_src_pdc    (evt_src_pdc),
    .evt_op         (evt_op),
    .ack_valid      (ack_valid),
    .ack_ready      (ack_ready),
    .ack_src_addr   (ack_src_addr),
    .ack_src_pdc    (ack_src_pdc),
    .ack_pdc        (ack_pdc),
    .ack_psn        (ack_psn),
    .ack_reason     (ack_reason),
    .ack_sack_base  (ack_sack_base),
    .ack_sack       (ack_sack),
    .cls_valid      (cls_valid),
    .cls_ready      (cls_ready),
    .cls_src_addr   (cls_src_addr),
    .cls_src_pdc    (cls_src_pdc),
    .cls_pdc        (cls_pdc),
    .cls_reason     (cls_reason),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .pld_in         (pld_in),
    .pld_out        (pld_out),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // BENCH STATE
  string test_name = "workload";
  bench_state bench;
  bit trace = 0;
  random_source rng;
  pds_model model;
  record_matcher ack_match;
  record_matcher cls_match;
  event core_tick;

  int cycle_count = 0;                   // index of the coming clk_core edge
  bit core_in_reset = 0;
  bit reset_judged = 0;                  // outputs are judged during this reset from its first sample
  bit reset_edge_passed = 0;             // a clk_core edge has come since rst_core_n fell
  int reset_edges = 0;
  int init_edges = 0;
  bit core_ready_seen = 0;               // hdr_ready has risen since the last reset
  int first_ready_cycle = 0;

  header_t hdr_now;
  event_t evt_now;
  bit hdr_now_planned = 0;
  bit evt_now_planned = 0;
  int ack_ready_percent = 100;
  int cls_ready_percent = 100;
  int ack_low_run = 0;
  int cls_low_run = 0;
  int ack_high_run = 0;
  int cls_high_run = 0;

  typedef struct {
    int visible;
    int accepted;
    bit [15:0] tag;
    decision_t decision;
    int check;
  } dec_expect_t;
  dec_expect_t dec_queue[$];

  // Accepted headers and events in processing order. The model takes them at once, except a header
  // whose outcome depends on a reclaim in flight: it and all behind it wait for its decision.
  typedef struct {
    bit is_event;
    header_t h;
    event_t e;
    int cycle;
  } work_t;
  work_t work_queue[$];

  // observed counts, as in the global counters
  bit [31:0] hdr_count = 0;
  bit [31:0] evt_count = 0;
  bit [31:0] ack_count = 0;
  bit [31:0] cls_count = 0;
  bit [31:0] stall_count = 0;
  int last_hdr_cycle = 0;
  int last_evt_cycle = 0;
  int max_latency = 0;
  int hdr_low_cycles[$];                 // cycles whose sample showed hdr_ready low after initialization
  int event_cycles[$];                   // acceptance edges of send events
  int event_slices[$];
  bit evt_ready_seen = 0;
  int first_evt_ready_cycle = 0;

  // traffic generator
  int generator = 0;                     // 0 plan only, 1 workload, 2 mixed
  bit generator_new = 1;                 // open new connections
  int hdr_idle_percent = 0;
  int evt_percent = 0;
  int evt_same_slice_percent = 0;
  int active_target = 12;
  int long_percent = 50;
  connection active[$];
  connection finished[$];
  connection burst_connection;
  int burst_left = 0;

  // MISMATCHES
  function automatic void mismatch(string text);
    bench.mismatch(text);
  endfunction

  function automatic void expect_equal(string what, longint unsigned seen, longint unsigned expected);
    bench.expect_equal(what, seen, expected);
  endfunction

  // CLOCK GENERATION
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    forever begin
      #(mac_period_ns / 2.0);
      clk_mac = ~clk_mac;
    end
  end

  initial begin
    forever begin
      #(reg_period_ns / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  // CORE RESET EDGES
  // The valid outputs must fall with the reset itself, and the data outputs by its first clk_core edge.
  always @(negedge rst_core_n) begin
    reset_edge_passed = 0;
    #(0.01);
    if (reset_judged && !rst_core_n) begin
      expect_equal("hdr_ready as rst_core_n falls", hdr_ready, 0);
      expect_equal("evt_ready as rst_core_n falls", evt_ready, 0);
      expect_equal("dec_valid as rst_core_n falls", dec_valid, 0);
      expect_equal("ack_valid as rst_core_n falls", ack_valid, 0);
      expect_equal("cls_valid as rst_core_n falls", cls_valid, 0);
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) reset_edge_passed = 1;
  end

  // CORE-SIDE SAMPLING AND CHECKING
  function automatic bit [127:0] ack_seen();
    ack_t record;
    record.src_addr = ack_src_addr;
    record.src_pdc = ack_src_pdc;
    record.pdc = ack_pdc;
    record.psn = ack_psn;
    record.reason = ack_reason;
    record.sack_base = ack_sack_base;
    record.sack = ack_sack;
    return 128'(record);
  endfunction

  function automatic bit [127:0] cls_seen();
    cls_t record;
    record.src_addr = cls_src_addr;
    record.src_pdc = cls_src_pdc;
    record.pdc = cls_pdc;
    record.reason = cls_reason;
    return 128'(record);
  endfunction

  function automatic int settled(record_matcher matcher);
    int total = 0;
    foreach (matcher.headers[i]) if (matcher.headers[i].cycle + SETTLED_AGE < cycle_count) total++;
    foreach (matcher.events[i]) if (matcher.events[i].cycle + SETTLED_AGE < cycle_count) total++;
    return total;
  endfunction

  function automatic void flush_core_expectations();
    dec_queue.delete();
    work_queue.delete();
    ack_match.clear();
    cls_match.clear();
    model.reset();
    hdr_count = 0;
    evt_count = 0;
    ack_count = 0;
    cls_count = 0;
    stall_count = 0;
    hdr_low_cycles.delete();
  endfunction

  function automatic void check_data_zero();
    if (!dec_valid) begin
      expect_equal("dec_tag while dec_valid is low", dec_tag, 0);
      expect_equal("dec_code while dec_valid is low", dec_code, 0);
      expect_equal("dec_pdc while dec_valid is low", dec_pdc, 0);
    end
    bench.checks++;
    if (!ack_valid && ack_seen() != 0) mismatch($sformatf("ack fields %s while ack_valid is low", ack_text(ack_t'(ack_seen()))));
    if (!cls_valid && cls_seen() != 0) mismatch($sformatf("cls fields %s while cls_valid is low", cls_text(cls_t'(cls_seen()))));
  endfunction

  function automatic void core_sample(output bit hdr_take, output bit evt_take);
    bit ack_take;
    bit cls_take;
    string expected;
    hdr_take = 0;
    evt_take = 0;

    // reset
    if (!rst_core_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        reset_edges = 0;
        flush_core_expectations();
      end
      if (reset_judged || reset_edges >= 1) begin
        expect_equal("hdr_ready during reset", hdr_ready, 0);
        expect_equal("evt_ready during reset", evt_ready, 0);
        expect_equal("dec_valid during reset", dec_valid, 0);
        expect_equal("ack_valid during reset", ack_valid, 0);
        expect_equal("cls_valid during reset", cls_valid, 0);
      end
      if ((reset_judged || reset_edges >= 1) && reset_edge_passed) check_data_zero();
      reset_edges++;
      return;
    end
    if (core_in_reset) begin
      core_in_reset = 0;
      reset_judged = 1;
      init_edges = 0;
      core_ready_seen = 0;
      evt_ready_seen = 0;
    end
    init_edges++;
    if (!evt_ready_seen && evt_ready) begin
      evt_ready_seen = 1;
      first_evt_ready_cycle = cycle_count;
    end

    // initialization
    if (!core_ready_seen) begin
      if (init_edges <= 128) begin
        expect_equal($sformatf("hdr_ready %0d cycles after reset", init_edges), hdr_ready, 0);
        expect_equal($sformatf("evt_ready %0d cycles after reset", init_edges), evt_ready, 0);
      end
      if (hdr_ready) begin
        core_ready_seen = 1;
        first_ready_cycle = cycle_count;
      end else if (init_edges > 400) begin
        mismatch("hdr_ready has not risen 400 cycles after reset");
      end
    end
    if (core_ready_seen && !hdr_ready) begin
      stall_count++;
      hdr_low_cycles.push_back(cycle_count);
    end

    // queue space
    if (settled(ack_match) >= ACK_QUEUE && ack_low_run > SETTLED_AGE) begin
      expect_equal("hdr_ready with the acknowledgment queue full", hdr_ready, 0);
      expect_equal("evt_ready with the acknowledgment queue full", evt_ready, 0);
    end
    if (settled(cls_match) >= CLOSE_QUEUE && cls_low_run > SETTLED_AGE) begin
      expect_equal("hdr_ready with the close queue full", hdr_ready, 0);
      expect_equal("evt_ready with the close queue full", evt_ready, 0);
    end

    // decisions
    advance_model();
    check_data_zero();
    if (dec_queue.size() != 0 && dec_queue[0].visible == cycle_count) begin
      dec_expect_t entry = dec_queue.pop_front();
      bench.checks++;
      if (trace) $display("edge %0d: decision for the header of edge %0d: %s pdc %03h", cycle_count, entry.accepted,
                          code_name(dec_code), dec_pdc);
      if (!dec_valid) begin
        mismatch($sformatf("no decision for the header of edge %0d (tag %04h, expected %s pdc %03h)",
                           entry.accepted, entry.tag, code_name(entry.decision.code), entry.decision.pdc));
      end else if (dec_tag != entry.tag || dec_code != entry.decision.code || dec_pdc != entry.decision.pdc) begin
        mismatch($sformatf("decision for the header of edge %0d is tag %04h %s pdc %03h, expected tag %04h %s pdc %03h",
                           entry.accepted, dec_tag, code_name(dec_code), dec_pdc, entry.tag,
                           code_name(entry.decision.code), entry.decision.pdc));
      end
      if (entry.check != 0) bench.judge_decision(entry.check, dec_code, dec_pdc, entry.accepted);
      if (cycle_count - 1 - entry.accepted > max_latency) max_latency = cycle_count - 1 - entry.accepted;
    end else if (dec_valid) begin
      mismatch($sformatf("decision tag %04h %s pdc %03h with none expected", dec_tag, code_name(dec_code), dec_pdc));
    end

    // acknowledgments
    ack_take = ack_valid && ack_ready;
    if (ack_valid && ack_match.pending() == 0 && work_queue.size() == 0) begin
      mismatch($sformatf("acknowledgment %s with none expected", ack_text(ack_t'(ack_seen()))));
    end
    if (ack_valid && !ack_ready && work_queue.size() == 0) begin
      bench.checks++;
      if (!ack_match.take(ack_seen(), expected, 0)) begin
        mismatch($sformatf("acknowledgment %s shown out of order, expected %s", ack_text(ack_t'(ack_seen())), expected));
      end
    end
    if (ack_take) begin
      bench.checks++;
      if (!ack_match.take(ack_seen(), expected)) begin
        bit found;
        bit [127:0] first = ack_match.first_expected(found);
        mismatch($sformatf("acknowledgment %s, expected %s: %s", ack_text(ack_t'(ack_seen())), expected,
                           found ? ack_text(ack_t'(first)) : "none"));
      end
      ack_count++;
    end

    // close records
    cls_take = cls_valid && cls_ready;
    if (cls_valid && cls_match.pending() == 0 && work_queue.size() == 0) begin
      mismatch($sformatf("close record %s with none expected", cls_text(cls_t'(cls_seen()))));
    end
    if (cls_valid && !cls_ready && work_queue.size() == 0) begin
      bench.checks++;
      if (!cls_match.take(cls_seen(), expected, 0)) begin
        mismatch($sformatf("close record %s shown out of order, expected %s", cls_text(cls_t'(cls_seen())), expected));
      end
    end
    if (cls_take) begin
      bench.checks++;
      if (!cls_match.take(cls_seen(), expected)) begin
        bit found;
        bit [127:0] first = cls_match.first_expected(found);
        mismatch($sformatf("close record %s, expected %s: %s", cls_text(cls_t'(cls_seen())), expected,
                           found ? cls_text(cls_t'(first)) : "none"));
      end
      cls_count++;
    end

    // records that never leave
    if (ack_high_run > 400 && ack_match.pending() != 0 && ack_match.oldest_cycle() + 400 < cycle_count) begin
      mismatch($sformatf("acknowledgment of edge %0d never left", ack_match.oldest_cycle()));
    end
    if (cls_high_run > 400 && cls_match.pending() != 0 && cls_match.oldest_cycle() + 400 < cycle_count) begin
      mismatch($sformatf("close record of edge %0d never left", cls_match.oldest_cycle()));
    end

    // transfers in
    hdr_take = hdr_now.valid && hdr_ready;
    evt_take = evt_now.valid && evt_ready;
    if (hdr_take) begin
      work_t item;
      item.is_event = 0;
      item.h = hdr_now;
      item.cycle = cycle_count;
      work_queue.push_back(item);
      hdr_count++;
      last_hdr_cycle = cycle_count;
    end
    if (evt_take) begin
      work_t item;
      item.is_event = 1;
      item.e = evt_now;
      item.cycle = cycle_count;
      work_queue.push_back(item);
      event_cycles.push_back(cycle_count);
      event_slices.push_back(key_slice({evt_now.src_addr, evt_now.src_pdc}));
      evt_count++;
      last_evt_cycle = cycle_count;
    end
    advance_model();
  endfunction

  function automatic void advance_model();
    while (work_queue.size() != 0) begin
      work_t item = work_queue[0];
      if (item.is_event) begin
        model.process_event(item.e, item.cycle);
      end else begin
        dec_expect_t entry;
        if (model.reclaim_open(item.h, item.cycle)) begin
          if (item.cycle + 12 > cycle_count) break;
          resolve_reclaim(item.h, item.cycle);
        end
        entry.decision = model.process_header(item.h, item.cycle);
        entry.visible = item.cycle + 12;
        entry.accepted = item.cycle;
        entry.tag = item.h.tag;
        entry.check = item.h.check;
        dec_queue.push_back(entry);
      end
      void'(work_queue.pop_front());
      while (model.new_acks.size() != 0) ack_match.push(model.new_acks.pop_front());
      while (model.new_closes.size() != 0) cls_match.push(model.new_closes.pop_front());
      while (model.plan_errors.size() != 0) mismatch({"test plan: ", model.plan_errors.pop_front()});
    end
    if (work_queue.size() == 0) model.apply_reclaims(cycle_count);
  endfunction

  // Takes as many owed reclaims first as make the decision shown follow.
  function automatic void resolve_reclaim(header_t h, int cycle);
    pds_model trial;
    decision_t outcome;
    int slice = model.slice_of(h);
    for (int k = 0; k <= 3; k++) begin
      bit taken = 1;
      trial = new model;
      for (int j = 0; j < k; j++) taken &= trial.reclaim_next(slice, cycle, 0);
      if (!taken) return;
      outcome = trial.process_header(h, cycle);
      if (dec_valid && dec_code == outcome.code && dec_pdc == outcome.pdc) begin
        if (k != 0) $display("note: the header of edge %0d saw %0d owed reclaims", cycle, k);
        for (int j = 0; j < k; j++) void'(model.reclaim_next(slice, cycle, 0));
        return;
      end
    end
  endfunction

  // CORE-SIDE DRIVING
  function automatic header_t idle_header(bit noisy);
    header_t h = '{default: '0};
    if (noisy) begin
      h.src_addr = rng.word();
      h.src_pdc = 16'(rng.word());
      h.psn = rng.word();
      h.open_flag = 1'(rng.word());
      h.close_flag = 1'(rng.word());
      h.tag = 16'(rng.word());
    end
    h.valid = 0;
    return h;
  endfunction

  function automatic void core_drive(bit hdr_take, bit evt_take);
    if (hdr_now_planned && (hdr_take || !hdr_now.valid) && bench.hdr_plan.size() != 0) void'(bench.hdr_plan.pop_front());
    if (evt_now_planned && (evt_take || !evt_now.valid) && bench.evt_plan.size() != 0) void'(bench.evt_plan.pop_front());
    if (generator != 0 && !core_in_reset) begin
      generate_headers();
      generate_events();
    end
    hdr_now_planned = bench.hdr_plan.size() != 0;
    evt_now_planned = bench.evt_plan.size() != 0;
    hdr_now = hdr_now_planned ? bench.hdr_plan[0] : idle_header(generator == 2);
    evt_now = evt_now_planned ? bench.evt_plan[0] : '{default: '0};
    hdr_valid = hdr_now.valid;
    hdr_src_addr = hdr_now.src_addr;
    hdr_src_pdc = hdr_now.src_pdc;
    hdr_dst_pdc = hdr_now.dst_pdc;
    hdr_psn = hdr_now.psn;
    hdr_psn_offset = hdr_now.psn_offset;
    hdr_mode = hdr_now.mode;
    hdr_open = hdr_now.open_flag;
    hdr_close = hdr_now.close_flag;
    hdr_tag = hdr_now.tag;
    evt_valid = evt_now.valid;
    evt_src_addr = evt_now.src_addr;
    evt_src_pdc = evt_now.src_pdc;
    evt_op = evt_now.op;
    ack_ready = ack_ready_percent >= 100 ? 1'b1 : rng.chance(ack_ready_percent);
    cls_ready = cls_ready_percent >= 100 ? 1'b1 : rng.chance(cls_ready_percent);
    if (work_queue.size() != 0) begin
      ack_ready = 0;
      cls_ready = 0;
    end
    ack_low_run = ack_ready ? 0 : ack_low_run + 1;
    cls_low_run = cls_ready ? 0 : cls_low_run + 1;
    ack_high_run = ack_ready ? ack_high_run + 1 : 0;
    cls_high_run = cls_ready ? cls_high_run + 1 : 0;
  endfunction

  initial begin : core_loop
    bit hdr_take;
    bit evt_take;
    hdr_now = '{default: '0};
    evt_now = '{default: '0};
    hdr_valid = 0;
    evt_valid = 0;
    {hdr_src_addr, hdr_src_pdc, hdr_dst_pdc, hdr_psn, hdr_psn_offset, hdr_mode, hdr_open, hdr_close, hdr_tag} = '0;
    {evt_src_addr, evt_src_pdc, evt_op} = '0;
    ack_ready = 1;
    cls_ready = 1;
    wait (bench != null);
    forever begin
      @(negedge clk_core);
      #(period_ns / 2.0 - SAMPLE_LEAD);
      core_sample(hdr_take, evt_take);
      @(posedge clk_core);
      #(DRIVE_DELAY);
      cycle_count++;
      bench.cycle = cycle_count;
      core_drive(hdr_take, evt_take);
      ->core_tick;
    end
  end

  // TRAFFIC GENERATION
  function automatic bit key_busy(bit [47:0] key, int accept_cycle);
    if (model.key_locked(key, accept_cycle)) return 1;
    if (evt_now.valid && {evt_now.src_addr, evt_now.src_pdc} == key) return 1;
    foreach (bench.evt_plan[i]) if (bench.evt_plan[i].valid && {bench.evt_plan[i].src_addr, bench.evt_plan[i].src_pdc} == key) return 1;
    return 0;
  endfunction

  function automatic bit key_planned(bit [47:0] key);
    foreach (bench.hdr_plan[i]) if (bench.hdr_plan[i].valid && {bench.hdr_plan[i].src_addr, bench.hdr_plan[i].src_pdc} == key) return 1;
    return 0;
  endfunction

  function automatic void open_connection();
    int per_slice [4];
    for (int s = 0; s < 4; s++) per_slice[s] = model.live_contexts(s);
    foreach (active[i]) per_slice[active[i].slice]++;
    for (int tries = 0; tries < 8; tries++) begin
      bit [47:0] key = bench.random_key(-1);
      int slice = key_slice(key);
      if (per_slice[slice] < 112) begin
        connection fresh = new(rng, key, long_percent);
        active.push_back(fresh);
        return;
      end
    end
  endfunction

  function automatic void retire_connection(int index);
    finished.push_back(active[index]);
    if (finished.size() > 24) void'(finished.pop_front());
    if (burst_connection == active[index]) burst_left = 0;
    active.delete(index);
  endfunction

  function automatic bit next_generated(int accept_cycle, output header_t h);
    for (int tries = 0; tries < 12; tries++) begin
      int pick;
      connection chosen;
      while (generator_new && active.size() < active_target) begin
        int earlier = active.size();
        open_connection();
        if (active.size() == earlier) break;
      end
      if (active.size() == 0) return 0;
      chosen = null;
      if (burst_left > 0 && burst_connection != null) begin
        if (!burst_connection.done && !key_busy(burst_connection.key, accept_cycle)) chosen = burst_connection;
      end
      if (chosen != null) begin
        burst_left--;
      end else begin
        burst_left = 0;
        pick = rng.below(active.size());
        chosen = active[pick];
        if (key_busy(chosen.key, accept_cycle)) continue;
        if (rng.chance(25)) begin
          burst_connection = chosen;
          burst_left = rng.range(1, 7);
        end
      end
      if (chosen.next_header(model, rng, !key_planned(chosen.key), h)) return 1;
      foreach (active[i]) begin
        if (active[i] == chosen) begin
          retire_connection(i);
          break;
        end
      end
    end
    return 0;
  endfunction

  function automatic void generate_headers();
    while (bench.hdr_plan.size() < 3) begin
      header_t h;
      int accept_cycle = cycle_count + bench.hdr_plan.size();
      if (generator == 2 && rng.chance(hdr_idle_percent)) begin
        bench.hdr_plan.push_back(idle_header(1));
        continue;
      end
      if (!next_generated(accept_cycle, h)) begin
        h = '{default: '0};
        h.valid = 1;
        {h.src_addr, h.src_pdc} = bench.random_key(-1);
        h.psn = rng.word();
        h.mode = 2'(rng.word());
        h.tag = 16'(rng.word());
      end
      bench.hdr_plan.push_back(h);
    end
  endfunction

  function automatic void generate_events();
    bit avoid [4];
    event_t e;
    int kind;
    if (bench.evt_plan.size() != 0 || !rng.chance(evt_percent)) return;
    for (int s = 0; s < 4; s++) avoid[s] = 0;
    if (!rng.chance(evt_same_slice_percent)) begin
      foreach (bench.hdr_plan[i]) if (bench.hdr_plan[i].valid) avoid[key_slice({bench.hdr_plan[i].src_addr, bench.hdr_plan[i].src_pdc})] = 1;
    end
    e = '{default: '0};
    e.valid = 1;
    kind = rng.below(100);
    if (kind < 70 && active.size() != 0) begin
      connection chosen = active[rng.below(active.size())];
      if (avoid[chosen.slice] || key_planned(chosen.key) || chosen == burst_connection) return;
      {e.src_addr, e.src_pdc} = chosen.key;
      e.op = rng.chance(15);
      if (e.op) begin
        chosen.order.delete();
        chosen.rounds = chosen.length + 4 - chosen.late_left;
      end
    end else if (kind < 85 && finished.size() != 0) begin
      connection chosen = finished[rng.below(finished.size())];
      if (avoid[chosen.slice] || key_planned(chosen.key)) return;
      {e.src_addr, e.src_pdc} = chosen.key;
      e.op = 1'(rng.word());
    end else begin
      int slice = rng.below(4);
      if (avoid[slice]) return;
      {e.src_addr, e.src_pdc} = bench.random_key(slice);
      e.op = 1'(rng.word());
    end
    bench.evt_plan.push_back(e);
  endfunction

  // PAYLOAD BUS
  initial begin : payload_loop
    logic [PAYLOAD_BITS-1:0] driven [$];
    logic [PAYLOAD_BITS-1:0] expected;
    pld_in = '0;
    wait (bench != null);
    forever begin
      @(negedge clk_mac);
      #(mac_period_ns / 2.0 - SAMPLE_LEAD);
      if (driven.size() == 3) begin
        expected = driven.pop_front();
        bench.checks++;
        if (pld_out !== expected) mismatch("pld_out differs from pld_in of two clk_mac cycles earlier");
      end
      @(posedge clk_mac);
      #(DRIVE_DELAY);
      for (int w = 0; w < PAYLOAD_BITS / 32; w++) pld_in[32 * w +: 32] = rng.word();
      driven.push_back(pld_in);
    end
  end

  // REGISTER PORT
  bit reg_judged = 0;
  bit reg_ack_before = 0;

  initial begin : register_monitor
    forever begin
      @(negedge clk_reg);
      #(reg_period_ns / 2.0 - 0.5);
      if (!rst_reg_n) begin
        if (reg_judged) begin
          expect_equal("reg_ack during rst_reg_n", reg_ack, 0);
          expect_equal("reg_rdata during rst_reg_n", reg_rdata, 0);
        end
      end else if (reg_judged) begin
        if (!reg_ack) expect_equal("reg_rdata while reg_ack is low", reg_rdata, 0);
        if (reg_ack && !reg_ack_before && !reg_req) mismatch("reg_ack rose without a request");
        if (!rst_core_n && reg_ack && !reg_ack_before) mismatch("reg_ack rose while rst_core_n is low");
      end
      reg_ack_before = reg_ack;
    end
  end

  // One four-phase access, served by a single process so that its code stands once in the build.
  typedef struct {
    bit write;
    bit [7:0] address;
    bit [31:0] wdata;
  } reg_request_t;

  reg_request_t reg_requests[$];
  bit [31:0] reg_results[$];
  bit reg_done_flags[$];
  int reg_completed = 0;
  int reg_issued = 0;
  bit [31:0] hdr_count_at_ack = 0;        // headers taken when the last acknowledge was seen

  initial begin : register_server
    reg_request_t request;
    bit [31:0] rdata;
    bit done;
    int waited;
    forever begin
      wait (reg_requests.size() != 0);
      request = reg_requests[0];
      done = 0;
      rdata = '0;
      @(posedge clk_reg);
      #0.5;
      reg_write = request.write;
      reg_addr = request.address;
      reg_wdata = request.wdata;
      #0.5;
      reg_req = 1;
      waited = 0;
      forever begin
        @(negedge clk_reg);
        #(reg_period_ns / 2.0 - 0.5);
        if (!rst_reg_n || reg_ack) break;
        waited++;
        if (waited > 2000) begin
          mismatch($sformatf("no reg_ack for the access to %02h", request.address));
          break;
        end
      end
      if (rst_reg_n && reg_ack) begin
        hdr_count_at_ack = hdr_count;
        rdata = reg_rdata;
        if (request.write) expect_equal($sformatf("reg_rdata of the write to %02h", request.address), rdata, 0);
        done = 1;
      end
      @(posedge clk_reg);
      #1;
      reg_req = 0;
      waited = 0;
      while (done) begin
        @(negedge clk_reg);
        #(reg_period_ns / 2.0 - 0.5);
        if (!reg_ack || !rst_reg_n) break;
        waited++;
        if (waited > 200) begin
          mismatch($sformatf("reg_ack stays high after the access to %02h", request.address));
          break;
        end
      end
      void'(reg_requests.pop_front());
      reg_results.push_back(rdata);
      reg_done_flags.push_back(done);
      reg_completed++;
    end
  end

  task automatic reg_access(input bit write, input bit [7:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit done);
    reg_request_t request;
    int ticket = reg_issued;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    reg_issued++;
    reg_requests.push_back(request);
    wait (reg_completed > ticket);
    rdata = reg_results[ticket];
    done = reg_done_flags[ticket];
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [31:0] value);
    bit done;
    reg_access(0, address, 0, value, done);
    if (!done) mismatch($sformatf("read of %02h dropped", address));
  endtask

  task automatic reg_write_word(input bit [7:0] address, input bit [31:0] value);
    bit [31:0] ignored;
    bit done;
    reg_access(1, address, value, ignored, done);
    if (!done) mismatch($sformatf("write of %02h dropped", address));
  endtask

  task automatic reg_expect(input bit [7:0] address, input bit [31:0] expected, input bit [31:0] mask = '1);
    bit [31:0] value;
    reg_read(address, value);
    expect_equal($sformatf("register %02h", address), value & mask, expected & mask);
  endtask

  task automatic set_coalesce(input bit [7:0] value);
    reg_write_word(ADDR_CTRL, {24'h0, value});
    model.coalesce = value;
  endtask

  function automatic bit [7:0] slice_counter_address(int slice, int n);
    return 8'(8'h40 + 8'h20 * slice + 4 * n);
  endfunction

  // TEST HELPERS
  task automatic cycles(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic do_drain_plans();
    int waited = 0;
    while (bench.hdr_plan.size() != 0 || bench.evt_plan.size() != 0) begin
      @(core_tick);
      waited++;
      if (waited > 20000) begin
        mismatch("stimulus not taken");
        return;
      end
    end
  endtask

  // Waits until every expected decision and record has left, with both readies high.
  task automatic do_settle();
    int waited = 0;
    generator = 0;
    do_drain_plans();
    ack_ready_percent = 100;
    cls_ready_percent = 100;
    while (work_queue.size() != 0 || dec_queue.size() != 0 || ack_match.pending() != 0 || cls_match.pending() != 0) begin
      @(core_tick);
      waited++;
      if (waited > 2000) begin
        mismatch($sformatf("%0d decisions, %0d acknowledgments and %0d close records never came",
                           dec_queue.size(), ack_match.pending(), cls_match.pending()));
        return;
      end
    end
    cycles(40);
  endtask

  task automatic do_await_core_ready();
    int waited = 0;
    while (!core_ready_seen) begin
      @(core_tick);
      waited++;
      if (waited > 1000) begin
        mismatch("initialization never ended");
        return;
      end
    end
  endtask

  // Applies both resets, reads PARAMS during initialization and waits until the block takes headers.
  task automatic do_reset_all();
    bit [31:0] value;
    rst_core_n = 0;
    rst_reg_n = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    repeat (3) @(posedge clk_reg);
    reg_judged = 1;
    @(negedge clk_reg);
    rst_reg_n = 1;
    @(negedge clk_core);
    rst_core_n = 1;
    reg_read(ADDR_PARAMS, value);
    if (value[7:0] != 64 && value[7:0] != 128) mismatch($sformatf("PARAMS.BITMAP_WINDOW is %0d", value[7:0]));
    else model.window = value[7:0];
    expect_equal("PARAMS contexts per slice", value[15:8], 128);
    expect_equal("PARAMS stash entries", value[23:16], 32);
    reg_read(ADDR_STATUS, value);
    if (!core_ready_seen) expect_equal("STATUS.INIT_DONE during initialization", value[0], 0);
    do_await_core_ready();
  endtask

  // Reads every counter and the status at rest and compares them with the bench's own count.
  task automatic do_check_registers(bit slices);
    bit [31:0] value;
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_CTRL, {24'h0, model.coalesce}, 32'hff);
    reg_read(ADDR_STATUS, value);
    expect_equal("STATUS.INIT_DONE", value[0], 1);
    expect_equal("STATUS acknowledgment entries used", value[15:8], ack_match.pending());
    expect_equal("STATUS close entries used", value[23:16], cls_match.pending());
    reg_expect(ADDR_HDR_COUNT, hdr_count);
    reg_expect(ADDR_EVT_COUNT, evt_count);
    reg_expect(ADDR_ACK_COUNT, ack_count);
    reg_expect(ADDR_CLS_COUNT, cls_count);
    reg_expect(ADDR_STALL_COUNT, stall_count);
    reg_expect(ADDR_RETAIN, {16'h0, model.retain_time});
    if (slices) begin
      for (int s = 0; s < 4; s++) begin
        for (int n = 0; n < 8; n++) begin
          reg_read(slice_counter_address(s, n), value);
          expect_equal($sformatf("slice %0d counter %0d", s, n), value, model.counters[s][n]);
        end
      end
    end
  endtask

  // Drops rst_core_n the given time before a clk_core edge.
  task automatic core_reset_pulse(real lead_ns, int low_cycles);
    @(negedge clk_core);
    #(period_ns / 2.0 - lead_ns);
    rst_core_n = 0;
    repeat (low_cycles) @(posedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1;
  endtask


  // Timed helpers run in one process, so that their code stands once in the build.
  localparam int OP_DRAIN = 0;
  localparam int OP_SETTLE = 1;
  localparam int OP_AWAIT_READY = 2;
  localparam int OP_RESET_ALL = 3;
  localparam int OP_CHECK_ALL = 4;
  localparam int OP_CHECK_GLOBAL = 5;
  localparam int OP_WAIT_STALLED = 6;

  int helper_operations[$];
  int helper_issued = 0;
  int helper_completed = 0;

  initial begin : helper_server
    forever begin
      wait (helper_operations.size() != 0);
      case (helper_operations[0])
        OP_DRAIN: do_drain_plans();
        OP_SETTLE: do_settle();
        OP_AWAIT_READY: do_await_core_ready();
        OP_RESET_ALL: do_reset_all();
        OP_CHECK_ALL: do_check_registers(1);
        OP_CHECK_GLOBAL: do_check_registers(0);
        default: do_wait_stalled();
      endcase
      void'(helper_operations.pop_front());
      helper_completed++;
    end
  end

  task automatic helper(int operation);
    int ticket = helper_issued;
    helper_issued++;
    helper_operations.push_back(operation);
    wait (helper_completed > ticket);
  endtask

  task automatic drain_plans();
    helper(OP_DRAIN);
  endtask

  task automatic settle();
    helper(OP_SETTLE);
  endtask

  task automatic await_core_ready();
    helper(OP_AWAIT_READY);
  endtask

  task automatic reset_all();
    helper(OP_RESET_ALL);
  endtask

  task automatic check_registers(bit slices = 1);
    helper(slices ? OP_CHECK_ALL : OP_CHECK_GLOBAL);
  endtask

  task automatic wait_stalled();
    helper(OP_WAIT_STALLED);
  endtask

  // WORKLOAD
  task automatic test_workload();
    int window_start;
    int window_cycles;
    bit [31:0] accepted;
    real mpps;
    reset_all();
    generator = 1;
    evt_percent = 5;
    evt_same_slice_percent = 0;
    active_target = 12;
    long_percent = 60;
    cycles(100);
    window_start = cycle_count;
    accepted = hdr_count;
    cycles(3000);
    window_cycles = cycle_count - window_start;
    accepted = hdr_count - accepted;
    mpps = real'(accepted) * 1000.0 / (real'(window_cycles) * period_ns);
    settle();
    $display("FIGURE header_mpps %0.1f", mpps);
    $display("FIGURE decision_latency_cycles %0d", max_latency);
    $display("workload: %0d headers in %0d cycles, %0d events, %0d acknowledgments, %0d close records, %0d stall cycles",
             accepted, window_cycles, evt_count, ack_count, cls_count, stall_count);
    check_registers();
  endtask

  // CORE RESET IN MID-TRAFFIC
  task automatic test_reset_core();
    bit [31:0] value;
    bit [47:0] key;
    bit [47:0] keys[$];
    bit [47:0] old_keys[$];
    int ready_cycle;
    reset_all();
    set_coalesce(2);
    generator = 1;
    evt_percent = 8;
    ack_ready_percent = 70;
    cls_ready_percent = 70;
    cycles(300);
    old_keys.delete();
    for (int s = 0; s < 4; s++) begin
      live_keys(s, keys);
      for (int i = 0; i < keys.size() && i < 4; i++) old_keys.push_back(keys[i]);
    end

    // reset just before an edge
    @(negedge clk_core);
    #(period_ns / 2.0 - 0.2);
    rst_core_n = 0;
    @(core_tick);
    generator = 0;
    bench.hdr_plan.delete();
    bench.evt_plan.delete();
    active.delete();
    finished.delete();
    burst_left = 0;
    key = bench.new_key(2);
    bench.send(key, 32'h0000_0100, 0, 2'd1, 1, 0);
    bench.request(key, 0);

    // register read across the reset
    fork
      begin
        reg_read(ADDR_CTRL, value);
        expect_equal("CTRL read across the core reset", value, CTRL_RESET);
        reg_read(ADDR_HDR_COUNT, value);
        if (!core_ready_seen) expect_equal("HDR_COUNT during initialization", value, 0);
        reg_read(ADDR_STATUS, value);
        if (!core_ready_seen) expect_equal("STATUS.INIT_DONE during initialization", value[0], 0);
      end
      begin
        cycles(30);
        @(negedge clk_core);
        rst_core_n = 1;
      end
    join
    await_core_ready();
    ready_cycle = first_ready_cycle;
    cycles(4);
    expect_equal("edge of the first header after reset", last_hdr_cycle, ready_cycle);
    expect_equal("edge of the first event after reset", last_evt_cycle, first_evt_ready_cycle);

    // old contexts gone
    foreach (old_keys[i]) bench.send(old_keys[i], rng.word(), 0, 2'd1, 0, 0);
    foreach (old_keys[i]) if (i % 3 == 0) bench.send(old_keys[i], 32'h40, 0, 2'd0, 1, 0);
    settle();
    check_registers(0);

    // Every counter is written non-zero during traffic, so that the reset must clear each one.
    generator = 1;
    for (int s = 0; s < 4; s++) begin
      for (int n = 0; n < 8; n++) reg_write_word(slice_counter_address(s, n), 32'h8000_0000 | 32'(8 * s + n));
    end
    reg_write_word(ADDR_STALL_COUNT, 32'h8000_0000);

    // reset again during initialization
    core_reset_pulse(0.2, 10);
    generator = 0;
    cycles(40);
    bench.hdr_plan.delete();
    bench.evt_plan.delete();
    active.delete();
    finished.delete();
    core_reset_pulse(0.3, 5);
    key = bench.new_key(1);
    bench.send(key, 32'h0000_0200, 0, 2'd0, 1, 1);
    await_core_ready();
    cycles(4);
    expect_equal("edge of the first header after the second reset", last_hdr_cycle, first_ready_cycle);
    generator = 1;
    cycles(300);
    settle();
    check_registers();
  endtask

  // REGISTER PORT RESET IN MID-TRAFFIC
  task automatic test_reset_reg();
    bit [31:0] value;
    bit [31:0] ignored;
    bit done;
    bit [7:0] address;
    reset_all();
    set_coalesce(3);
    generator = 1;
    evt_percent = 6;
    ack_ready_percent = 80;
    cycles(100);

    // write dropped before acknowledge
    address = slice_counter_address(3, COUNTER_RECLAIMED);
    fork
      begin
        reg_access(1, address, 32'ha5a5_0001, ignored, done);
        if (done) mismatch("write completed across rst_reg_n");
      end
      begin
        wait (reg_req == 1'b1);
        @(negedge clk_reg);
        #(reg_period_ns / 2.0 - 0.2);
        rst_reg_n = 0;
        #0.1;
        expect_equal("reg_ack just after rst_reg_n falls", reg_ack, 0);
        expect_equal("reg_rdata just after rst_reg_n falls", reg_rdata, 0);
        repeat (3) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1;
      end
    join

    // access right after the reset
    reg_access(0, address, 0, value, done);
    if (!done) mismatch("read after rst_reg_n dropped");
    if (value != 0 && value != 32'ha5a5_0001) mismatch($sformatf("interrupted write left %08h", value));
    model.counters[3][COUNTER_RECLAIMED] = value;
    reg_write_word(address, 32'ha5a5_0002);
    model.counters[3][COUNTER_RECLAIMED] = 32'ha5a5_0002;
    reg_expect(address, 32'ha5a5_0002);

    // read dropped with acknowledge high
    fork
      begin
        reg_access(0, ADDR_ID, 0, value, done);
        if (done) expect_equal("ID read as rst_reg_n falls", value, ID_VALUE);
      end
      begin
        wait (reg_req == 1'b1);
        wait (reg_ack == 1'b1);
        @(negedge clk_reg);
        #(reg_period_ns / 2.0 - 0.2);
        rst_reg_n = 0;
        #0.1;
        expect_equal("reg_ack just after rst_reg_n falls with the acknowledge high", reg_ack, 0);
        expect_equal("reg_rdata just after rst_reg_n falls with the acknowledge high", reg_rdata, 0);
        repeat (2) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1;
      end
    join
    reg_access(0, ADDR_CTRL, 0, value, done);
    if (!done) mismatch("read of CTRL after rst_reg_n dropped");
    expect_equal("CTRL across rst_reg_n", value, 3);
    cycles(200);
    settle();
    check_registers();
  endtask

  // ACKNOWLEDGMENT SPACE

  // Waits until headers have stopped being taken for a while with more of them offered.
  task automatic do_wait_stalled();
    int waited = 0;
    int start = cycle_count;
    while (bench.hdr_plan.size() == 0 || last_hdr_cycle <= start || cycle_count - last_hdr_cycle <= SETTLED_AGE) begin
      @(core_tick);
      waited++;
      if (waited > 4000) begin
        mismatch("headers never stopped with the record queues held back");
        return;
      end
    end
  endtask

  task automatic test_ack_space();
    bit [47:0] keys[4];
    bit [47:0] key;
    bit [47:0] held_key;
    bit [47:0] pressure[8];
    bit [31:0] value;
    bit [31:0] events_before;
    reset_all();
    set_coalesce(1);

    // six-packet connections, one slice
    for (int k = 0; k < 4; k++) keys[k] = bench.new_key(2);
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 6; p++) bench.send(keys[k], 32'h10 * k + p, 8'(p), 2'd0, p == 0, p == 5);
    end
    bench.pause(6);
    for (int k = 0; k < 4; k++) begin
      bench.send(keys[k], 32'h10 * k + 5, 5, 2'd0, 0, 1);
      bench.send(keys[k], 32'h10 * k, 0, 2'd0, 1, 0);
    end
    settle();

    // acknowledgments held back 150 cycles
    ack_ready_percent = 0;
    key = bench.new_key(0);
    for (int p = 0; p < 10; p++) begin
      bench.send(key, 32'h1000 + p, 8'(p), 2'd0, p == 0, p == 9);
      bench.one_packet_connections(1, 1 + p % 3);
    end
    drain_plans();
    cycles(50);
    reg_read(ADDR_STATUS, value);
    expect_equal("STATUS acknowledgment entries with ack_ready low", value[15:8], ack_match.pending());
    expect_equal("STATUS close entries with ack_ready low", value[23:16], cls_match.pending());
    while (ack_low_run < 150) @(core_tick);
    bench.send(key, 32'h1009, 9, 2'd0, 0, 1);
    settle();

    // one-packet connections every cycle
    bench.one_packet_connections(150, -1);
    settle();

    // request while the queue is full
    held_key = bench.new_key(1);
    bench.send(held_key, 32'h500, 0, 2'd1, 1, 0);
    settle();
    ack_ready_percent = 0;
    bench.one_packet_connections(160, -1);
    wait_stalled();
    bench.request(held_key, 0);
    events_before = evt_count;
    cycles(60);
    expect_equal("events accepted with the acknowledgment queue full", evt_count, events_before);
    reg_read(ADDR_STATUS, value);
    expect_equal("STATUS acknowledgment entries when full", value[15:8],
                 ack_match.pending() > ACK_QUEUE ? ACK_QUEUE : ack_match.pending());
    ack_ready_percent = 100;
    settle();

    // two records a cycle
    reset_all();
    for (int k = 0; k < 8; k++) begin
      pressure[k] = bench.new_key(k % 4);
      bench.send(pressure[k], 32'h700, 0, 2'd1, 1, 0);
    end
    settle();
    ack_ready_percent = 20;
    cls_ready_percent = 30;
    bench.one_packet_connections(200, -1);
    for (int k = 0; k < 200; k++) bench.request(pressure[k % 8], 0);
    drain_plans();
    settle();

    // close queue full
    cls_ready_percent = 0;
    bench.one_packet_connections(90, -1);
    wait_stalled();
    reg_read(ADDR_STATUS, value);
    expect_equal("STATUS close entries when full", value[23:16],
                 cls_match.pending() > CLOSE_QUEUE ? CLOSE_QUEUE : cls_match.pending());
    cls_ready_percent = 100;
    settle();

    // coalescing 0, then 3
    set_coalesce(0);
    key = bench.new_key(3);
    for (int p = 0; p < 4; p++) bench.send(key, 32'h2000 + p, 8'(p), 2'd3, p == 0, 0);
    settle();
    set_coalesce(3);
    key = bench.new_key(0);
    for (int p = 0; p < 8; p++) bench.send(key, 32'h3000 + p, 8'(p), 2'd1, p == 0, p == 7);
    settle();
    check_registers();
  endtask

  // TABLE CAPACITY
  function automatic void colliding_keys(bit [47:0] base, int count, output bit [47:0] keys[$]);
    bit [47:0] vectors[$];
    null_space(vectors);
    keys.delete();
    for (int j = 0; j < count; j++) begin
      bit [47:0] key = base;
      for (int b = 0; b < 16; b++) if (j[b]) key ^= vectors[b];
      keys.push_back(key);
    end
  endfunction

  function automatic void shuffle_keys(ref bit [47:0] keys[$]);
    for (int i = keys.size() - 1; i > 0; i--) begin
      int j = rng.below(i + 1);
      bit [47:0] held = keys[i];
      keys[i] = keys[j];
      keys[j] = held;
    end
  endfunction

  function automatic void live_keys(int slice, output bit [47:0] keys[$]);
    keys.delete();
    for (int i = 0; i < 128; i++) begin
      if (model.contexts[slice][i].valid && !model.contexts[slice][i].closed) keys.push_back(model.contexts[slice][i].key);
    end
  endfunction

  // A new key of the slice whose way-0 set is the given one modulo 32 and empty in the model.
  function automatic bit [47:0] key_at_set(int slice, int residue);
    bit [47:0] key;
    bit [15:0] hash;
    for (int tries = 0; tries < 20000; tries++) begin
      key = bench.random_key(slice);
      hash = key_hash(key);
      if (int'(hash[6:2]) == residue && !model.way0[slice][hash[8:2]].valid) return key;
    end
    mismatch("bench: no key for a way-0 set");
    return key;
  endfunction

  task automatic test_table();
    bit [47:0] same[$];
    bit [47:0] sets[4][$];
    bit [47:0] keys[$];
    bit [47:0] base;
    int s;
    int i;
    reset_all();
    set_retain(0);
    base = bench.new_key(0);
    colliding_keys(base, 40, same);
    foreach (same[j]) begin
      if (key_hash(same[j]) != key_hash(base)) mismatch("bench: colliding keys do not share their hash");
    end

    // One slot pair shared, in every slice. The complement of a key hashes to the next slice
    // up or down, so each stash entry holds a key and then its complement in another slice.
    // Every insert is followed by lookups of the keys 1, 2, 4, 8 and 16 entries lower, the
    // first of them at once. Those keys have left the pending inserts and are read from the stash.
    sets[0] = same;
    colliding_keys(~base, 35, sets[1]);
    colliding_keys(bench.new_key(2), 35, sets[2]);
    colliding_keys(~sets[2][0], 35, sets[3]);
    for (int t = 0; t < 4; t++) begin
      if (key_slice(sets[t][0]) != t) mismatch("bench: complement keys in another slice");
      for (int j = 0; j < 35; j++) begin
        bench.send(sets[t][j], 32'h1000, 0, 2'd1, 1, 0);
        for (int b = 0; b < 5 && j >= 2; b++) begin
          int lower = j - (1 << ((j + t + b) % 5));
          if (lower >= 0) bench.send(sets[t][lower], 32'h1000, 0, 2'd1, 0, 0);
        end
      end
    end
    settle();

    // A way insert at every set modulo the stash size, then every key looked up again.
    for (int t = 0; t < 4; t++) begin
      for (int r = 0; r < 32; r++) bench.send(key_at_set(t, r), rng.word(), 0, 2'd1, 1, 0);
      bench.pause(2);
      keys = sets[t][0:33];
      shuffle_keys(keys);
      foreach (keys[j]) bench.send(keys[j], 32'h1001, 0, 2'd1, 0, 0);
      bench.send(sets[t][34], 32'h1001, 0, 2'd1, 0, 0);
    end
    settle();

    // random keys up to 128
    while (model.live_contexts(0) < 128) begin
      int missing = 128 - model.live_contexts(0);
      for (int j = 0; j < missing; j++) begin
        bench.send(bench.new_key(0), rng.word(), 8'(rng.below(4)), 2'(rng.word()), 1, 0);
        if (rng.chance(25)) bench.send(bench.new_key(1 + rng.below(3)), rng.word(), 0, 2'd1, 1, 0);
      end
      settle();
    end
    bench.send(bench.new_key(0), 32'h77, 0, 2'd0, 1, 0);
    live_keys(0, keys);
    shuffle_keys(keys);
    foreach (keys[j]) begin
      void'(model.context_of(keys[j], s, i));
      bench.send(keys[j], model.contexts[s][i].cumulative + 1, 0, 2'd1, 0, 0);
    end
    settle();

    // reclaims, oldest first
    bench.request(same[5], 1);
    bench.event_pause(12);
    bench.request(same[0], 0);
    drain_plans();
    cycles(12);
    bench.send(same[0], bench.next_psn(same[0]), 0, 2'd1, 0, 1);
    settle();
    bench.send(same[35], 32'h4000, 0, 2'd1, 1, 0);
    bench.pause(5);
    bench.send(bench.new_key(2), 32'h1, 0, 2'd1, 1, 0);
    bench.pause(20);
    bench.send(same[35], 32'h4000, 0, 2'd1, 1, 0);
    bench.send(same[36], 32'h5000, 0, 2'd1, 1, 0);
    bench.pause(30);
    bench.send(same[36], 32'h5000, 0, 2'd1, 1, 0);
    bench.pause(30);
    bench.send(same[5], 32'h1001, 0, 2'd1, 0, 0);
    bench.send(same[0], 32'h1001, 0, 2'd1, 1, 0);
    bench.pause(30);
    bench.send(same[35], 32'h4001, 0, 2'd1, 0, 0);
    bench.send(same[36], 32'h5001, 0, 2'd1, 0, 0);
    bench.send(same[1], 32'h1002, 0, 2'd1, 0, 0);
    settle();
    check_registers();
  endtask

  // LATE DUPLICATES AND RECLAIM
  task automatic test_duplicate();
    int burst_start;
    int bubbles;
    bit [47:0] key;
    bit [47:0] other;
    bit [47:0] victim;
    bit [47:0] refused;
    reset_all();
    set_retain(0);

    // duplicates 1 to 8 cycles late
    for (int d = 1; d <= 8; d++) begin
      key = bench.new_key(-1);
      bench.send(key, 32'd1000, 0, 2'd0, 1, 1);
      bench.pause(d - 1);
      bench.send(key, 32'd1000, 0, 2'd0, 1, 1);
      bench.pause(3);
      key = bench.new_key(-1);
      bench.send(key, 32'd1000, 0, 2'd0, 1, 1);
      other = bench.new_key(key_slice(key));
      for (int g = 1; g < d; g++) bench.send(g == 1 ? other : bench.new_key(-1), 32'd7, 0, 2'd1, g == 1, 0);
      bench.send(key, 32'd1000, 0, 2'd0, 0, 0);
      bench.pause(3);
    end
    settle();

    // duplicate 1,000 cycles late
    key = bench.new_key(-1);
    bench.send(key, 32'd1000, 0, 2'd0, 1, 1);
    bench.pause(999);
    bench.send(key, 32'd1000, 0, 2'd0, 1, 1);
    settle();

    // two first packets
    for (int d = 1; d <= 6; d++) begin
      key = bench.new_key(-1);
      bench.send(key, 32'd2000, 0, 2'd1, 1, 0);
      bench.pause(d - 1);
      bench.send(key, 32'd2000, 0, 2'd1, 1, 0);
      key = bench.new_key(-1);
      bench.send(key, 32'd3000, 0, 2'd0, 1, 0);
      bench.pause(d - 1);
      bench.send(key, 32'd3001, 1, 2'd0, 1, 0);
      bench.pause(2);
    end
    settle();

    // Slice 1 down to its reserve of free indices with closed contexts left. Each new context
    // then makes the slice reclaim the lowest closed one.
    bench.one_packet_connections(100, 1);
    settle();
    repeat (128 - RESERVE - model.live_contexts(1)) bench.send(bench.new_key(1), rng.word(), 0, 2'd1, 1, 0);
    settle();
    victim = model.contexts[1][lowest_closed(1)].key;
    refused = bench.new_key(1);
    bench.send(refused, 32'h9000, 0, 2'd0, 1, 1);
    bench.pause(23);
    bench.send(refused, 32'h9000, 0, 2'd0, 1, 1);
    bench.pause(2);
    refused = bench.new_key(1);
    bench.send(refused, 32'ha000, 0, 2'd1, 1, 0);
    for (int g = 0; g < 30; g++) bench.send(bench.new_key(0), 32'h1, 0, 2'd1, 0, 0);
    bench.send(refused, 32'ha000, 0, 2'd1, 1, 0);
    bench.pause(2);
    bench.send(victim, 32'h1, 0, 2'd0, 0, 0);
    bench.send(victim, 32'h1, 0, 2'd0, 1, 1);
    bench.pause(30);
    bench.send(victim, 32'h1, 0, 2'd0, 1, 1);
    settle();

    // A reclaim owed while headers to its slice arrive every cycle takes one bubble.
    refused = bench.new_key(1);
    burst_start = cycle_count + 1;
    bench.send(refused, 32'hb000, 0, 2'd1, 1, 0);
    for (int g = 0; g < 30; g++) bench.send(bench.new_key(1), 32'h1, 0, 2'd1, 0, 0);
    bench.send(refused, 32'hb000, 0, 2'd1, 1, 0);
    drain_plans();
    bubbles = 0;
    foreach (hdr_low_cycles[i]) if (hdr_low_cycles[i] >= burst_start) bubbles++;
    expect_equal("hdr_ready low cycles in a burst with one reclaim owed", bubbles, 1);
    settle();

    // Every slice down to its reserve with closed contexts, then new contexts 12 cycles apart in
    // each slice, each followed by a refill, until every slice has reclaimed 130 contexts.
    reset_all();
    set_retain(0);
    for (int j = 0; j < 128 - RESERVE; j++) begin
      for (int s = 0; s < 4; s++) bench.send(bench.new_key(s), rng.word(), 0, 2'd0, 1, 1);
    end
    settle();
    while (fewest_reclaimed() < 130) begin
      for (int s = 0; s < 4; s++) for (int i = 0; i < 128; i++) set_claimed[s][i] = 0;
      for (int round = 0; round < 8; round++) begin
        for (int s = 0; s < 4; s++) bench.send(key_with_free_slot(s), rng.word(), 0, 2'd0, 1, round % 2);
        bench.pause(8);
      end
      drain_plans();
      while (work_queue.size() != 0) @(core_tick);
      cycles(60);
    end
    settle();
    check_registers();
  endtask

  function automatic int lowest_closed(int slice);
    for (int i = 0; i < 128; i++) if (model.contexts[slice][i].valid && model.contexts[slice][i].closed) return i;
    return 0;
  endfunction

  function automatic int fewest_reclaimed();
    int fewest = model.counters[0][COUNTER_RECLAIMED];
    for (int s = 1; s < 4; s++) if (model.counters[s][COUNTER_RECLAIMED] < fewest) fewest = model.counters[s][COUNTER_RECLAIMED];
    return fewest;
  endfunction

  // Open packets around reclaims take keys whose way-0 slot is empty and not yet claimed, so
  // that none is refused for want of a slot, which would owe a reclaim of its own.
  bit set_claimed [4][128];

  function automatic bit [47:0] key_with_free_slot(int slice);
    bit [47:0] key;
    bit [15:0] hash;
    for (int tries = 0; tries < 1000; tries++) begin
      key = bench.new_key(slice);
      hash = key_hash(key);
      if (!model.way0[slice][hash[8:2]].valid && !set_claimed[slice][hash[8:2]]) break;
    end
    set_claimed[slice][hash[8:2]] = 1;
    return key;
  endfunction

  // BACK-TO-BACK UPDATES OF ONE CONTEXT
  bit [47:0] filler_keys[4][2];
  bit [31:0] filler_psn[4][2];

  function automatic void filler(int kind, int slice);
    int target;
    int pick = rng.below(2);
    case (kind)
      0: bench.pause(1);
      1: target = slice;
      default: target = (slice + 1 + rng.below(3)) % 4;
    endcase
    if (kind == 0) return;
    filler_psn[target][pick]++;
    bench.send(filler_keys[target][pick], filler_psn[target][pick], 0, 2'd1, 0, 0);
  endfunction

  function automatic void spaced(int gap, int kind, int slice);
    for (int g = 0; g < gap; g++) filler(kind, slice);
  endfunction

  task automatic test_forward();
    int far_deltas[$] = '{-2, -1, 0, 1, 2, 3, 64, 127, 128, 255, 256};
    bit [47:0] key;
    bit [47:0] second;
    bit [47:0] pair[$];
    bit [31:0] p;
    int slice;
    int window;
    reset_all();
    window = model.window;
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 2; j++) begin
        filler_keys[s][j] = bench.new_key(s);
        filler_psn[s][j] = rng.word();
        bench.send(filler_keys[s][j], filler_psn[s][j], 0, 2'd1, 1, 0);
      end
    end
    settle();

    for (int gap = 0; gap <= 4; gap++) begin
      for (int kind = 0; kind < 3; kind++) begin
        slice = rng.below(4);

        // ordered, in order
        key = bench.new_key(slice);
        p = rng.word();
        for (int n = 0; n < 4; n++) begin
          bench.send(key, p + n, 8'(n), 2'd0, n == 0, n == 3);
          spaced(gap, kind, slice);
        end
        bench.send(key, p + 3, 3, 2'd0, 0, 0);
        spaced(gap, kind, slice);
        bench.send(key, p + 4, 4, 2'd0, 0, 0);

        // unordered, reversed
        key = bench.new_key(slice);
        p = rng.word();
        bench.send(key, p + 3, 3, 2'd1, 1, 0);
        for (int n = 2; n >= 0; n--) begin
          spaced(gap, kind, slice);
          bench.send(key, p + n, 8'(n), 2'd1, 0, 0);
        end

        // duplicates
        for (int mode = 1; mode <= 2; mode++) begin
          key = bench.new_key(slice);
          p = rng.word();
          bench.send(key, p, 0, 2'(mode), 1, 0);
          spaced(gap, kind, slice);
          bench.send(key, p, 0, 2'(mode), 0, 0);
          spaced(gap, kind, slice);
          bench.send(key, p + 2, 0, 2'(mode), 0, 0);
          spaced(gap, kind, slice);
          bench.send(key, p + 2, 0, 2'(mode), 0, 0);
          spaced(gap, kind, slice);
          bench.send(key, p + 1, 0, 2'(mode), 0, 1);
        end

        // ordered gap and window edge
        key = bench.new_key(slice);
        p = rng.word();
        bench.send(key, p, 0, 2'd3, 1, 0);
        spaced(gap, kind, slice);
        bench.send(key, p + 2, 0, 2'd3, 0, 0);
        spaced(gap, kind, slice);
        bench.send(key, p + 1, 0, 2'd3, 0, 0);
        spaced(gap, kind, slice);
        bench.send(key, p + 2, 0, 2'd3, 0, 0);
        key = bench.new_key(slice);
        p = rng.word();
        bench.send(key, p, 0, 2'd1, 1, 0);
        spaced(gap, kind, slice);
        bench.send(key, p + window + 1, 0, 2'd1, 0, 0);
        spaced(gap, kind, slice);
        bench.send(key, p + window, 0, 2'd1, 0, 0);
        spaced(gap, kind, slice);
        bench.send(key, p + 1, 0, 2'd1, 0, 0);
        spaced(gap, kind, slice);
        bench.send(key, p + window + 1, 0, 2'd1, 0, 0);

        // coalescing count
        key = bench.new_key(slice);
        p = rng.word();
        for (int n = 0; n < 9; n++) begin
          bench.send(key, p + n, 8'(n), 2'd1, n < 2, 0);
          spaced(gap, kind, slice);
        end

        // two contexts interleaved
        key = bench.new_key(slice);
        second = bench.new_key(slice);
        p = rng.word();
        for (int n = 0; n < 5; n++) begin
          bench.send(key, p + n, 8'(n), 2'd0, n == 0, 0);
          if (kind != 0) spaced(gap, kind, slice);
          bench.send(second, p + n, 8'(n), 2'd0, n == 0, n == 4);
          spaced(gap, kind, slice);
        end

        // two new keys, one slot
        colliding_keys(bench.new_key(slice), 3, pair);
        bench.send(pair[1], 32'h10, 0, 2'd1, 1, 0);
        spaced(gap, kind, slice);
        bench.send(pair[2], 32'h20, 0, 2'd1, 1, 0);
        spaced(gap, kind, slice);
        bench.send(pair[1], 32'h11, 0, 2'd1, 0, 0);
        bench.send(pair[2], 32'h21, 0, 2'd1, 0, 1);
        drain_plans();

        // events behind headers
        key = bench.new_key(slice);
        p = rng.word();
        bench.send(key, p + 1, 1, 2'd1, 1, 0);
        bench.event_pause(gap + 1);
        bench.request(key, 0);
        bench.event_pause(gap);
        bench.request(key, 0);
        bench.event_pause(gap);
        bench.request(key, 1);
        bench.event_pause(gap);
        bench.request(key, 0);
        drain_plans();
        cycles(10);
        bench.send(key, p, 0, 2'd1, 1, 0);
        settle();
      end
    end

    // PSNs half the sequence space from the one just delivered, in both modes and at each
    // forwarding distance. In unordered mode every other delivery also takes the PSN after it.
    for (int gap = 0; gap <= 4; gap++) begin
      for (int mode = 0; mode < 2; mode++) begin
        slice = rng.below(4);
        key = bench.new_key(slice);
        p = rng.word();
        bench.send(key, p, 0, 2'(mode), 1, 0);
        foreach (far_deltas[j]) begin
          p++;
          if (mode == 1 && j % 2 == 1) bench.send(key, p + 1, 0, 2'd1, 0, 0);
          bench.send(key, p, 0, 2'(mode), 0, 0);
          spaced(gap, 1, slice);
          bench.send(key, p + 32'h8000_0000 + 32'(far_deltas[j]), 0, 2'(mode), 0, 0);
          if (mode == 1 && j % 2 == 1) p++;
        end
      end
    end
    settle();
    check_registers();
  endtask

  // EVENTS WAITING ON A BUSY SLICE
  task automatic test_event_wait();
    bit [47:0] busy[8];
    bit [47:0] waiting[3];
    bit [47:0] elsewhere[4];
    bit [31:0] psn[8];
    int burst_start;
    int burst_end;
    int bubbles[$];
    int expected_events;
    reset_all();
    for (int j = 0; j < 8; j++) begin
      busy[j] = bench.new_key(0);
      psn[j] = rng.word();
      bench.send(busy[j], psn[j], 0, 2'd1, 1, 0);
    end
    for (int j = 0; j < 3; j++) begin
      waiting[j] = bench.new_key(0);
      bench.send(waiting[j], 32'h100, 0, 2'd1, 1, 0);
    end
    for (int s = 1; s < 4; s++) begin
      elsewhere[s] = bench.new_key(s);
      bench.send(elsewhere[s], 32'h200, 0, 2'd1, 1, 0);
    end
    settle();

    // one slice busy every cycle
    event_cycles.delete();
    event_slices.delete();
    burst_start = cycle_count + 1;
    for (int n = 0; n < 160; n++) begin
      psn[n % 8]++;
      bench.send(busy[n % 8], psn[n % 8], 0, 2'd1, 0, 0);
    end
    bench.event_pause(10);
    bench.request(waiting[0], 0);
    bench.event_pause(20);
    bench.request(elsewhere[1], 0);
    bench.event_pause(20);
    bench.request(waiting[1], 0);
    bench.request(waiting[2], 1);
    bench.event_pause(20);
    bench.request(elsewhere[2], 1);
    bench.request(waiting[0], 0);
    bench.event_pause(20);
    bench.request(elsewhere[3], 0);
    bench.request(elsewhere[1], 0);
    bench.request(waiting[2], 0);
    drain_plans();
    burst_end = last_hdr_cycle;

    // Each event to slice 0 gets one bubble within its wait, and nothing else stalls.
    foreach (hdr_low_cycles[i]) begin
      if (hdr_low_cycles[i] >= burst_start && hdr_low_cycles[i] <= burst_end) bubbles.push_back(hdr_low_cycles[i]);
    end
    expected_events = 0;
    foreach (event_cycles[i]) begin
      if (event_slices[i] == 0 && event_cycles[i] < burst_end - EVENT_WAIT - 1) begin
        int match = -1;
        expected_events++;
        foreach (bubbles[b]) begin
          if (bubbles[b] > event_cycles[i] && bubbles[b] <= event_cycles[i] + EVENT_WAIT + 1) begin
            match = b;
            break;
          end
        end
        if (match < 0) mismatch($sformatf("event of edge %0d to the busy slice got no bubble within %0d cycles",
                                          event_cycles[i], EVENT_WAIT + 1));
        else bubbles.delete(match);
      end
    end
    expect_equal("events to the busy slice", expected_events, 5);
    foreach (bubbles[b]) mismatch($sformatf("hdr_ready low at edge %0d with no event waiting", bubbles[b]));
    settle();
    check_registers();
  endtask

  // SELECTIVE FIELD AND BASE
  task automatic test_selective();
    bit [47:0] key;
    bit [47:0] keys[8];
    bit [31:0] p;
    bit [31:0] starts[8];
    int order[4][$];
    int window;
    int far [$];
    reset_all();
    window = model.window;

    // gap with arrivals past 32
    key = bench.new_key(1);
    p = rng.word();
    bench.send(key, p, 0, 2'd1, 1, 0);
    far = '{2, 35, 40, 41, 100, 64, window, window + 1, 33, 34};
    foreach (far[j]) if (far[j] <= window + 1) bench.send(key, p + far[j], 0, 2'd1, 0, 0);
    bench.send(key, p + 1, 0, 2'd1, 0, 0);
    bench.event_pause(14);
    bench.request(key, 0);
    drain_plans();
    cycles(10);
    for (int n = 3; n <= 32; n++) bench.send(key, p + n, 0, 2'd1, 0, 0);
    bench.send(key, p + 40, 0, 2'd1, 0, 0);
    settle();

    // arrivals beyond 32 only
    for (int shift = 0; shift < 3; shift++) begin
      key = bench.new_key(-1);
      p = 32'hffff_fff0 + 32'(rng.below(32));
      bench.send(key, p, 0, 2'(1 + shift % 2), 1, 0);
      case (shift)
        0: far = '{40, 50, 90, 45};
        1: far = '{window - 1, window - 9, window - 33, window - 1};
        default: far = '{33, 65, window - 8, 9, 17};
      endcase
      foreach (far[j]) if (far[j] > 0 && far[j] <= window) bench.send(key, p + far[j], 0, 2'd1, 0, 0);
      bench.send(key, p + 1, 0, 2'd1, 0, 0);
      bench.send(key, p + 2, 0, 2'd1, 0, 1);
    end
    settle();

    // ordered gaps
    key = bench.new_key(3);
    p = rng.word();
    bench.send(key, p, 0, 2'd0, 1, 0);
    bench.send(key, p + 5, 0, 2'd0, 0, 0);
    bench.send(key, p + 1, 0, 2'd0, 0, 1);
    settle();

    // random arrivals
    for (int c = 0; c < 4; c++) begin
      key = bench.new_key(c);
      p = rng.word();
      bench.send(key, p, 0, 2'd1 + 2'(c % 2), 1, 0);
      for (int n = 0; n < 60; n++) bench.send(key, p + 1 + rng.below(window + 1), 0, 2'd1, 0, 0);
    end
    settle();

    // Blocks of 40 PSNs in random order move the cumulative PSN through many ring positions.
    for (int s = 0; s < 4; s++) begin
      keys[s] = bench.new_key(s);
      starts[s] = rng.word();
      bench.send(keys[s], starts[s], 0, 2'd1 + 2'(s % 2), 1, 0);
      for (int b = 0; b < 5; b++) begin
        for (int n = 1; n <= 40; n++) order[s].push_back(40 * b + n);
        for (int n = 40; n > 1; n--) begin
          int j = rng.below(n);
          int held = order[s][40 * b + n - 1];
          order[s][40 * b + n - 1] = order[s][40 * b + j];
          order[s][40 * b + j] = held;
        end
      end
    end
    while (order[0].size() + order[1].size() + order[2].size() + order[3].size() != 0) begin
      int s = rng.below(4);
      if (order[s].size() != 0) bench.send(keys[s], starts[s] + 32'(order[s].pop_front()), 0, 2'd1, 0, 0);
    end
    settle();

    // close PSN one gap ahead, every ring position
    // Each step moves the close PSN two further and delivers the next PSN, so that exactly one
    // PSN is missing between them.
    for (int c = 0; c < 8; c++) begin
      keys[c] = bench.new_key(c % 4);
      starts[c] = {rng.word()} & ~32'h1 | 32'(c / 4);
      bench.send(keys[c], starts[c] + 2, 1, 2'd1, 1, 1);
    end
    for (int k = 0; k < window / 2; k++) begin
      for (int c = 0; c < 8; c++) begin
        bench.send(keys[c], starts[c] + 2 * k + 4, 0, 2'd1, 0, 1);
        bench.send(keys[c], starts[c] + 2 * k + 1, 0, 2'd1, 0, 0);
      end
    end
    for (int c = 0; c < 8; c++) bench.send(keys[c], starts[c] + window + 1, 0, 2'd1, 0, 0);
    settle();

    // close PSN reached at every ring position, in the slices in turn
    for (int i = 0; i < window; i++) begin
      key = bench.new_key(i % 4);
      p = {rng.word()} & ~32'(window - 1) | 32'(i);
      bench.send(key, p, 1, 2'd1, 1, 1);
      bench.send(key, p - 1, 0, 2'd1, 0, 0);
    end
    settle();

    // Whole ring received, or all but one PSN, then a run from the first or the last ring
    // position. An acknowledgment request then shows the bitmap that the run left.
    for (int c = 0; c < 16; c++) begin
      int gap = c < 8 ? 0 : rng.range(2, window - 1);
      key = bench.new_key(c % 4);
      p = {rng.word()} & ~32'(window - 1) | 32'(c % 8 < 4 ? window - 1 : 0);
      bench.send(key, p + 1, 1, 2'd1 + 2'(c % 8 / 4), 1, 0);
      for (int n = 2; n < window; n++) if (n != gap) bench.send(key, p + 32'(n), 0, 2'd1, 0, 0);
      bench.send(key, p, 0, 2'd1, 0, 0);
      bench.send(key, p + window, 0, 2'd1, 0, 0);
      drain_plans();
      bench.request(key, 0);
    end
    settle();

    // In slice 0, runs that stop at one missing PSN at every ring position 2 modulo 4: PSNs 2 to
    // 20 ahead without the 10th, then the next PSN, then the missing one.
    key = bench.new_key(0);
    p = rng.word() & ~32'(window - 1);
    bench.send(key, p, 0, 2'd1, 1, 0);
    for (int k = 0; k < 32; k++) begin
      for (int n = 2; n <= 20; n++) if (n != 10) bench.send(key, p + 32'(n), 0, 2'd1, 0, 0);
      bench.send(key, p + 1, 0, 2'd1, 0, 0);
      bench.send(key, p + 10, 0, 2'd1, 0, 0);
      p += 20;
    end
    settle();
    check_registers();
  endtask

  // REGISTER MAP
  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] earlier;
    bit [31:0] after;
    bit [31:0] total;
    bit [47:0] key;
    bit [7:0] unmapped[$];

    // reset values, read-only registers
    check_registers(0);
    reg_write_word(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE);
    reg_write_word(ADDR_STATUS, 32'hffff_ffff);
    reg_expect(ADDR_STATUS, 32'h1, 32'h00ff_ff01);
    reg_read(ADDR_PARAMS, earlier);
    reg_write_word(ADDR_PARAMS, ~earlier);
    reg_expect(ADDR_PARAMS, earlier);

    // read-write registers
    reg_write_word(ADDR_CTRL, 32'h5a);
    reg_expect(ADDR_CTRL, 32'h5a, 32'hff);
    reg_write_word(ADDR_CTRL, 32'ha5);
    reg_expect(ADDR_CTRL, 32'ha5, 32'hff);
    reg_write_word(ADDR_CTRL, 32'h4);
    for (int a = ADDR_HDR_COUNT; a <= ADDR_STALL_COUNT; a += 4) begin
      reg_write_word(8'(a), 32'ha5a5_a5a5 ^ a);
      reg_expect(8'(a), 32'ha5a5_a5a5 ^ a);
      reg_write_word(8'(a), 32'h5a5a_5a5a ^ a);
    end
    hdr_count = 32'h5a5a_5a4a;
    evt_count = 32'h5a5a_5a4e;
    ack_count = 32'h5a5a_5a42;
    cls_count = 32'h5a5a_5a46;
    stall_count = 32'h5a5a_5a7a;

    // Slice counters start near the top of their range, so that traffic wraps some of them.
    for (int s = 0; s < 4; s++) begin
      for (int n = 0; n < 8; n++) begin
        value = 32'hffff_ff00 | (s << 5) | (n << 2);
        reg_write_word(slice_counter_address(s, n), value);
        model.counters[s][n] = value;
      end
    end

    // unmapped and low address bits
    unmapped = '{8'h28, 8'h3c, 8'hc0, 8'hfc};
    foreach (unmapped[i]) begin
      reg_write_word(unmapped[i], 32'hffff_ffff);
      reg_expect(unmapped[i], 0);
    end
    reg_expect(8'h07, CTRL_RESET);
    reg_write_word(8'h13, 32'hffff_fffe);
    hdr_count = 32'hffff_fffe;

    // counters wrap
    key = bench.new_key(2);
    for (int j = 0; j < 3; j++) bench.send(key, 32'h1 + j, 0, 2'd0, 0, 0);
    settle();
    reg_expect(8'h12, 32'h1);

    // a write against an increment
    generator = 1;
    evt_percent = 0;
    cycles(20);
    earlier = hdr_count;
    reg_write_word(ADDR_HDR_COUNT, 32'h1000_0000);
    after = hdr_count_at_ack;
    cycles(20);
    generator = 0;
    settle();
    total = hdr_count;
    reg_read(ADDR_HDR_COUNT, value);
    if (value < 32'h1000_0000 + (total - after) || value > 32'h1000_0000 + (total - earlier)) begin
      mismatch($sformatf("HDR_COUNT after a write during traffic is %08h, expected %08h to %08h", value,
                         32'h1000_0000 + (total - after), 32'h1000_0000 + (total - earlier)));
    end
    hdr_count = value;

    // coalescing 0
    set_coalesce(0);
    key = bench.new_key(1);
    for (int p = 0; p < 5; p++) bench.send(key, 32'h300 + p, 8'(p), 2'd0, p == 0, p == 4);
    settle();
    check_registers();
  endtask

  // COUNTEREXAMPLES OF THE PROTOCOL AND PIPELINE MODELS
  typedef struct {
    int cycle;
    int kind;                            // 0 header, 1 acknowledgment request, 2 close request
    int key;
    bit [31:0] psn;
    bit [7:0] offset;
    bit [1:0] mode;
    bit open_flag;
    bit close_flag;
  } step_t;

  step_t steps[$];

  function automatic void step(int cycle, int kind, int key, bit [31:0] psn = 0, bit [7:0] offset = 0,
                               bit [1:0] mode = 0, bit open_flag = 0, bit close_flag = 0);
    step_t item;
    item.cycle = cycle;
    item.kind = kind;
    item.key = key;
    item.psn = psn;
    item.offset = offset;
    item.mode = mode;
    item.open_flag = open_flag;
    item.close_flag = close_flag;
    steps.push_back(item);
  endfunction

  // Offers the steps at their cycles, counted from the first.
  task automatic play(bit [47:0] keys[$]);
    int header_next = 0;
    int event_next = 0;
    foreach (steps[i]) begin
      if (steps[i].kind == 0) begin
        bench.pause(steps[i].cycle - header_next);
        bench.send(keys[steps[i].key], steps[i].psn, steps[i].offset, steps[i].mode, steps[i].open_flag,
                   steps[i].close_flag);
        header_next = steps[i].cycle + 1;
      end else begin
        bench.event_pause(steps[i].cycle - event_next);
        bench.request(keys[steps[i].key], steps[i].kind == 2);
        event_next = steps[i].cycle + 1;
      end
    end
    steps.delete();
    settle();
  endtask

  function automatic void distinct_keys(int slice, int count, output bit [47:0] keys[$]);
    keys.delete();
    for (int i = 0; i < count; i++) keys.push_back(bench.new_key(slice));
  endfunction

  // Keys a, b and c of one slice: all share the way-0 set, and b and c also the way-1 set.
  function automatic void slot_keys(int slice, output bit [47:0] keys[$]);
    bit [47:0] vectors[$];
    bit [47:0] b = bench.new_key(slice);
    bit [47:0] shift;
    bit [15:0] hash;
    null_space(vectors);
    keys.delete();
    for (int tries = 0; tries < 100000; tries++) begin
      shift = {rng.word(), 16'(rng.word())};
      hash = key_hash(shift);
      if (hash[8:0] == 0 && hash[15:9] != 0) break;
    end
    keys.push_back(b ^ shift);
    keys.push_back(b);
    keys.push_back(b ^ vectors[3]);
  endfunction

  // Opens contexts of other keys that use none of the slots of the given keys.
  function automatic void fill_around(int slice, int count, bit [47:0] keys[$]);
    int filled = 0;
    while (filled < count) begin
      bit [47:0] key = bench.new_key(slice);
      bit [15:0] hash = key_hash(key);
      bit clash = 0;
      foreach (keys[i]) begin
        bit [15:0] other = key_hash(keys[i]);
        if (hash[8:2] == other[8:2] || hash[15:9] == other[15:9]) clash = 1;
      end
      if (clash) continue;
      bench.send(key, rng.word(), 0, 2'd1, 1, 0);
      filled++;
    end
  endfunction

  task automatic test_model_cases();
    bit [47:0] keys[$];
    int window = model.window;

    // retransmissions after retirement
    distinct_keys(3, 16, keys);
    for (int d = 1; d <= 8; d++) begin
      step(32 * (d - 1), 0, d - 1, 1000, 0, 0, 1, 1);
      step(32 * (d - 1) + d, 0, d - 1, 1000, 0, 0, 1, 1);
    end
    for (int d = 2; d <= 8; d++) begin
      step(256 + 32 * (d - 2), 0, 7 + d, 3000, 0, 0, 1, 0);
      step(257 + 32 * (d - 2), 0, 7 + d, 3001, 1, 0, 1, 1);
      step(256 + 32 * (d - 2) + d, 0, 7 + d, 3000, 0, 0, 1, 0);
    end
    play(keys);

    // two open packets
    distinct_keys(3, 16, keys);
    for (int d = 1; d <= 8; d++) begin
      step(32 * (d - 1), 0, d - 1, 1000, 0, 0, 1, 0);
      step(32 * (d - 1) + d, 0, d - 1, 1000, 0, 0, 1, 0);
    end
    for (int d = 1; d <= 8; d++) begin
      step(256 + 32 * (d - 1), 0, 7 + d, 2000, 0, 1, 1, 0);
      step(256 + 32 * (d - 1) + d, 0, 7 + d, 2001, 1, 1, 1, 0);
      step(257 + 32 * (d - 1) + d, 0, 7 + d, 2001, 1, 1, 1, 0);
    end
    play(keys);

    // close request, late packets
    distinct_keys(3, 1, keys);
    step(0, 0, 0, 1000, 0, 0, 1, 0);
    step(20, 2, 0);
    step(40, 0, 0, 1001, 1, 0, 1, 0);
    step(60, 0, 0, 1000, 0, 0, 1, 0);
    play(keys);

    // beyond the window
    distinct_keys(3, 1, keys);
    step(0, 0, 0, 1000 + window, 8'(window), 1, 1, 0);
    step(20, 0, 0, 1000, 0, 1, 1, 0);
    step(40, 0, 0, 1001 + window, 8'(window + 1), 1, 1, 0);
    step(60, 0, 0, 1000 + window, 8'(window), 1, 1, 0);
    play(keys);

    // late packet after a reclaim
    distinct_keys(0, 2, keys);
    fill_around(0, 127, keys);
    settle();
    step(0, 0, 0, 1000, 0, 0, 1, 0);
    step(20, 2, 0);
    step(40, 0, 1, 5000, 0, 0, 1, 0);
    step(80, 0, 0, 1001, 1, 0, 1, 0);
    play(keys);

    // late duplicate around a reclaim
    slot_keys(1, keys);
    fill_around(1, 126, keys);
    settle();
    step(0, 0, 0, 1000, 0, 0, 1, 0);
    step(1, 0, 0, 1001, 1, 0, 1, 1);
    step(2, 0, 0, 1000, 0, 0, 1, 0);
    step(3, 0, 1, 5000, 0, 1, 1, 0);
    step(6, 0, 2, 7000, 0, 2, 1, 0);
    step(10, 0, 0, 1000, 0, 0, 1, 0);
    step(11, 0, 2, 7000, 0, 2, 1, 0);
    step(40, 0, 0, 1000, 0, 0, 1, 0);
    play(keys);

    // refusal right after retirement
    slot_keys(2, keys);
    fill_around(2, 126, keys);
    settle();
    step(0, 0, 0, 1000, 0, 0, 1, 0);
    step(1, 0, 0, 1001, 1, 0, 1, 1);
    step(2, 0, 1, 5000, 0, 1, 1, 0);
    step(5, 0, 2, 7000, 0, 2, 1, 0);
    step(6, 0, 2, 7000, 0, 2, 1, 0);
    step(40, 0, 2, 7000, 0, 2, 1, 0);
    play(keys);
  endtask

  // With RETAIN_TIME at 1 a tick falls a little before every 1,024 cycles from the write, so the
  // first case is played right after it.
  task automatic test_retained_cases();
    bit [47:0] keys[$];
    bit [47:0] more[$];

    // find between the first and second tick
    distinct_keys(1, 2, keys);
    fill_around(1, 126, keys);
    settle();
    set_retain(1);
    step(0, 0, 0, 1000, 0, 2, 1, 0);
    step(1, 0, 0, 1001, 0, 2, 0, 1);
    step(3, 0, 1, 5000, 0, 0, 1, 0);
    step(1536, 0, 0, 1000, 0, 2, 1, 0);
    step(2248, 0, 0, 1000, 0, 2, 1, 0);
    step(4608, 0, 0, 1000, 0, 2, 1, 0);
    play(keys);

    // late duplicate just ahead of a reserve reclaim
    // Key b leaves seven indices free, and the reserve asks for the reclaim of a five edges after
    // b is accepted. The late packet of a reaches the input register at that edge, so the
    // reclaim follows it by one cycle. In slice 3 the late packet comes a cycle later and holds
    // the reclaim back by one cycle, which again puts it right behind.
    distinct_keys(2, 2, keys);
    distinct_keys(3, 2, more);
    fill_around(2, 119, keys);
    fill_around(3, 119, more);
    settle();
    keys = {keys, more};
    step(0, 0, 0, 1000, 0, 0, 1, 0);
    step(1, 0, 0, 1001, 0, 0, 0, 1);
    step(2, 0, 2, 3000, 0, 0, 1, 0);
    step(3, 0, 2, 3001, 0, 0, 0, 1);
    step(2560, 0, 1, 5000, 0, 1, 1, 0);
    step(2563, 0, 0, 1000, 0, 0, 1, 0);
    step(2576, 0, 3, 6000, 0, 1, 1, 0);
    step(2580, 0, 2, 3000, 0, 0, 1, 0);
    step(2620, 0, 0, 1000, 0, 0, 1, 0);
    step(2621, 0, 2, 3000, 0, 0, 1, 0);
    step(4960, 0, 0, 1000, 0, 0, 1, 0);
    step(4961, 0, 2, 3000, 0, 0, 1, 0);
    play(keys);
    check_registers();
  endtask

  task automatic test_cases();
    reset_all();
    set_retain(0);
    test_model_cases();
    test_registers();
    reset_all();
    test_retained_cases();
  endtask

  // MIXED TRAFFIC WITH BACK-PRESSURE
  task automatic test_mixed();
    bit [7:0] phases[3] = '{8'd2, 8'd1, 8'd6};
    reset_all();
    foreach (phases[k]) begin
      set_coalesce(phases[k]);
      active.delete();
      burst_left = 0;
      generator = 2;
      hdr_idle_percent = 15;
      evt_percent = 12;
      evt_same_slice_percent = 50;
      long_percent = 40;
      ack_ready_percent = 55 + 15 * k;
      cls_ready_percent = 70 - 15 * k;
      cycles(700);
      settle();
    end
    check_registers();
  endtask

  // CONTEXT REUSE AND RECLAIM
  task automatic set_retain(input bit [31:0] value);
    reg_write_word(ADDR_RETAIN, value);
    model.retain_time = value[15:0];
  endtask

  function automatic int pdc_of(bit [47:0] key);
    int s;
    int i;
    if (!model.context_of(key, s, i)) return -1;
    return 128 * s + i;
  endfunction

  // A new key of the slice whose two slots are clear of the given keys' slots.
  function automatic bit [47:0] key_clear_of(int slice, bit [47:0] keys[$]);
    bit [47:0] key;
    for (int tries = 0; tries < 1000; tries++) begin
      bit [15:0] hash;
      bit clash = 0;
      key = bench.new_key(slice);
      hash = key_hash(key);
      foreach (keys[i]) begin
        bit [15:0] other = key_hash(keys[i]);
        if (hash[8:2] == other[8:2] || hash[15:9] == other[15:9]) clash = 1;
      end
      if (!clash) return key;
    end
    mismatch("bench: no key clear of the given slots");
    return key;
  endfunction

  task automatic test_reuse();
    bit [47:0] key;
    int pdc;
    int gaps[3] = '{0, 2, 6};
    reset_all();

    // closed after PSNs 100 to 109, then a new connection with the same identifier
    key = bench.new_key(2);
    for (int p = 0; p < 10; p++) bench.send(key, 32'd100 + p, 8'(p), 2'd0, p == 0, p == 9);
    settle();
    pdc = pdc_of(key);
    bench.send(key, 32'd5000, 0, 2'd1, 1, 0);
    bench.expect_decision(DELIVER, pdc, "reuse: open at PSN 5000, offset 0, after close PSN 109");
    for (int p = 1; p < 4; p++) bench.send(key, 32'd5000 + p, 0, 2'd1, 0, p == 3);
    bench.expect_decision(DELIVER, pdc, "reuse: close PSN 5003 of the reopened context");
    bench.pause(20);
    bench.send(key, 32'd5003, 0, 2'd1, 1, 0);
    bench.expect_decision(DROP_DUP, pdc, "reuse: open with start PSN equal to the close PSN");
    bench.send(key, 32'd5010, 6, 2'd1, 1, 0);
    bench.expect_decision(DELIVER, pdc, "reuse: second reopen at start PSN 5004");
    settle();

    // start PSN at or before the close PSN, or no open flag
    key = bench.new_key(1);
    for (int p = 0; p < 4; p++) bench.send(key, 32'd200 + p, 8'(p), 2'd1, p == 0, p == 3);
    settle();
    pdc = pdc_of(key);
    bench.send(key, 32'd210, 10, 2'd1, 1, 0);
    bench.expect_decision(DROP_DUP, pdc, "reuse: open with start PSN 200 before close PSN 203");
    bench.send(key, 32'd300, 0, 2'd1, 0, 0);
    bench.expect_decision(DROP_DUP, pdc, "reuse: PSN 300 without the open flag");
    bench.send(key, 32'd204, 0, 2'd1, 1, 0);
    bench.expect_decision(DELIVER, pdc, "reuse: open with start PSN 204, one past close PSN 203");
    settle();

    // PSN wrap and half the sequence space
    key = bench.new_key(0);
    bench.send(key, 32'hffff_fffe, 0, 2'd0, 1, 0);
    bench.send(key, 32'hffff_ffff, 1, 2'd0, 0, 1);
    bench.pause(12);
    bench.send(key, 32'h0000_0005, 2, 2'd1, 1, 0);
    bench.expect_decision(DELIVER, -1, "reuse: start PSN 3 past close PSN ffffffff");
    key = bench.new_key(3);
    bench.send(key, 32'h0, 0, 2'd1, 1, 1);
    bench.pause(12);
    bench.send(key, 32'h8000_0000, 0, 2'd1, 1, 0);
    bench.expect_decision(DROP_DUP, -1, "reuse: start PSN 80000000 from close PSN 0");
    bench.send(key, 32'h7fff_ffff, 0, 2'd0, 1, 0);
    bench.expect_decision(DELIVER, -1, "reuse: start PSN 7fffffff from close PSN 0");
    settle();

    // reopen right behind the retiring packet, then packets of the new connection back to back
    foreach (gaps[g]) begin
      key = bench.new_key(g);
      bench.send(key, 32'd1000, 0, 2'd0, 1, 1);
      bench.pause(gaps[g]);
      bench.send(key, 32'd2000, 0, 2'd1, 1, 0);
      bench.expect_decision(DELIVER, -1, $sformatf("reuse: reopen %0d cycles behind the retirement", gaps[g]));
      bench.send(key, 32'd2001, 1, 2'd1, 1, 0);
      bench.send(key, 32'd2000, 0, 2'd1, 0, 0);
      bench.send(key, 32'd1000, 0, 2'd0, 1, 1);
      bench.send(key, 32'd2002, 0, 2'd1, 0, 1);
    end
    settle();

    // the next PSN without the open flag at each distance behind a reopening
    for (int gap = 0; gap <= 4; gap++) begin
      key = bench.new_key(gap % 4);
      bench.send(key, 32'd300, 0, 2'd0, 1, 1);
      bench.pause(12);
      bench.send(key, 32'd5400, 0, 2'd1, 1, 0);
      bench.pause(gap);
      bench.send(key, 32'd5401, 0, 2'd1, 0, 0);
      bench.expect_decision(DELIVER, -1, $sformatf("reuse: next PSN %0d cycles behind the reopening", gap));
    end
    settle();

    // events on the reopened context
    key = bench.new_key(1);
    bench.send(key, 32'd40, 0, 2'd2, 1, 1);
    bench.pause(12);
    bench.send(key, 32'd60, 0, 2'd2, 1, 0);
    bench.expect_decision(DELIVER, -1, "reuse: idempotent reopen");
    drain_plans();
    cycles(12);
    bench.request(key, 0);
    bench.event_pause(12);
    bench.request(key, 1);
    drain_plans();
    cycles(12);
    bench.send(key, 32'd61, 0, 2'd2, 0, 0);
    bench.expect_decision(DROP_DUP, -1, "reuse: packet after a close request on the reopened context");
    settle();

    // A close request before the cumulative PSN moves: the connection's own late first packet
    // and retransmissions stay duplicates, and only a start PSN past the old start reopens.
    // After a close request that follows a delivery, the next PSN reopens.
    for (int mode = 0; mode < 2; mode++) begin
      key = bench.new_key(2 * mode);
      bench.send(key, 32'd1001, 1, 2'(mode), 1, 0);
      bench.expect_decision(mode == 0 ? DROP_ORDER : DELIVER, -1, $sformatf("reuse: PSN 1001 first, mode %0d", mode));
      drain_plans();
      cycles(12);
      bench.request(key, 1);
      drain_plans();
      cycles(12);
      bench.send(key, 32'd1000, 0, 2'(mode), 1, 0);
      bench.expect_decision(DROP_DUP, -1, $sformatf("reuse: late first PSN 1000 after an early close request, mode %0d", mode));
      bench.send(key, 32'd1001, 1, 2'(mode), 1, 0);
      bench.expect_decision(DROP_DUP, -1, $sformatf("reuse: PSN 1001 again after an early close request, mode %0d", mode));
      bench.send(key, 32'd1002, 0, 2'(mode), 1, 0);
      bench.expect_decision(DELIVER, -1, $sformatf("reuse: new connection at 1002 after an early close request, mode %0d", mode));
    end
    key = bench.new_key(3);
    bench.send(key, 32'd1000, 0, 2'd1, 1, 0);
    drain_plans();
    cycles(12);
    bench.request(key, 1);
    drain_plans();
    cycles(12);
    bench.send(key, 32'd1001, 0, 2'd1, 1, 0);
    bench.expect_decision(DELIVER, -1, "reuse: new connection at 1001 after a close request at cumulative PSN 1000");
    settle();
    check_registers();
  endtask

  // A context is created in its own index a few cycles behind the reclaim that freed it. All
  // contexts are open, so each close request makes the reserve reclaim that context at once.
  task automatic test_reclaim_create();
    bit [47:0] fresh[$];
    int created = 0;
    reset_all();
    set_retain(0);
    for (int s = 0; s < 4; s++) for (int i = 0; i < 128; i++) set_claimed[s][i] = 0;
    for (int j = 0; j < 128; j++) bench.send(key_with_free_slot(0), 32'h1000, 0, 2'd1, 1, 0);
    settle();
    for (int round = 0; round < 4; round++) begin
      int victim = 3 + 17 * round;
      bit [47:0] victim_key = model.contexts[0][victim].key;
      fresh.delete();
      for (int j = 0; j < 12; j++) fresh.push_back(bench.new_key(0));
      bench.request(victim_key, 1);
      bench.pause(2 + round);
      foreach (fresh[j]) bench.send(fresh[j], 32'h2000 + j, 0, 2'd1, 1, 0);
      foreach (fresh[j]) bench.send(fresh[j], 32'h2001 + j, 0, 2'd1, 0, 0);
      settle();
      foreach (fresh[j]) if (pdc_of(fresh[j]) == victim) created++;
      expect_equal($sformatf("create: key of reclaimed context %0d without a context", victim), pdc_of(victim_key), -1);
    end
    if (created == 0) mismatch("bench: no context was created in a reclaimed index");
    check_registers();
  endtask

  // EVERY INDEX OF EVERY SLICE
  // A closed context is reclaimable from its second retention tick on, for good. The tested
  // indices close just after a write of RETAIN has restarted the period, so that they share
  // their ticks, and are reclaimed between their fourth and sixth ticks. Indices 8 to 127 are
  // tested first, with 0 to 7 free, and then 0 to 7, with 8 to 15 free.
  task automatic close_context(int slice, int index);
    bench.send(model.contexts[slice][index].key, bench.next_psn(model.contexts[slice][index].key), 0, 2'd1, 0, 1);
  endtask

  task automatic sweep_ages(int first, int last, int spare);
    int restart;
    for (int i = spare; i < spare + 8; i++) for (int t = 0; t < 4; t++) close_context(t, i);
    settle();
    cycles(2 * RETAIN_UNIT + 8 * (RETIRE_LAG + RECLAIM_BOUND) + 100);
    for (int t = 0; t < 4; t++) begin
      if (model.free_indices(t) != 8) mismatch($sformatf("bench: sweep expects 8 free indices in slice %0d", t));
    end
    set_retain(1);
    restart = cycle_count;
    for (int i = first; i <= last; i++) for (int t = 0; t < 4; t++) close_context(t, i);
    drain_plans();
    if (cycle_count > restart + RETAIN_UNIT - 50) mismatch("bench: sweep closings outlast one period");
    while (cycle_count < restart + 4 * RETAIN_UNIT + 50) @(core_tick);
    for (int j = 0; j < last - first + 9; j++) begin
      for (int t = 0; t < 4; t++) bench.send(bench.new_key(t), rng.word(), 0, 2'd1, 1, 0);
      bench.pause(10);
    end
    drain_plans();
    if (cycle_count > restart + 6 * RETAIN_UNIT - 50) mismatch("bench: sweep reclaims outlast two periods");
    settle();
    for (int t = 0; t < 4; t++) begin
      for (int i = first; i <= last; i++) begin
        if (!model.contexts[t][i].valid || model.contexts[t][i].closed) mismatch($sformatf("bench: index %0d of slice %0d not taken again", i, t));
      end
    end
  endtask

  task automatic test_sweep();
    reset_all();
    set_retain(1);
    for (int s = 0; s < 4; s++) for (int i = 0; i < 128; i++) set_claimed[s][i] = 0;
    for (int j = 0; j < 128; j++) begin
      for (int t = 0; t < 4; t++) bench.send(key_with_free_slot(t), 32'h100 + j, 0, 2'd1, 1, 0);
    end
    settle();
    for (int t = 0; t < 4; t++) begin
      if (model.live_contexts(t) != 128) mismatch($sformatf("bench: sweep opened %0d contexts in slice %0d", model.live_contexts(t), t));
    end
    sweep_ages(8, 127, 0);
    sweep_ages(0, 7, 8);

    // Every context closes by its next PSN and reopens within the period, so none is reclaimed.
    for (int i = 0; i < 128; i++) for (int t = 0; t < 4; t++) close_context(t, i);
    settle();
    for (int i = 0; i < 128; i++) begin
      for (int t = 0; t < 4; t++) begin
        bench.send(model.contexts[t][i].key, model.contexts[t][i].cumulative + 32'd100, 0, 2'd1, 1, 0);
        bench.expect_decision(DELIVER, 128 * t + i, $sformatf("sweep: reopening of context %0d of slice %0d", i, t));
      end
    end
    settle();
    cycles(2 * RETAIN_UNIT + 100);
    for (int i = 0; i < 128; i++) begin
      for (int t = 0; t < 4; t++) begin
        bench.send(model.contexts[t][i].key, bench.next_psn(model.contexts[t][i].key), 0, 2'd1, 0, 0);
        bench.expect_decision(DELIVER, 128 * t + i, $sformatf("sweep: reopened context %0d of slice %0d after 2T", i, t));
      end
    end
    settle();
    check_registers();
  endtask

  task automatic test_ack_pairs();
    bit [47:0] header_keys[4];
    bit [47:0] event_keys[4];
    bit [47:0] closing[$];
    bit [31:0] psn[4];
    int slices[3] = '{0, 2, 3};
    reset_all();
    set_coalesce(1);
    for (int k = 0; k < 4; k++) begin
      header_keys[k] = bench.new_key(0);
      psn[k] = rng.word();
      bench.send(header_keys[k], psn[k], 0, 2'd1, 1, 0);
      event_keys[k] = bench.new_key(1);
      bench.send(event_keys[k], rng.word(), 0, 2'd1, 1, 0);
    end
    settle();

    // Each header brings a COALESCE record from slice 0, each request a REQUEST record from slice 1.
    for (int n = 0; n < 2000; n++) begin
      psn[n % 4]++;
      bench.send(header_keys[n % 4], psn[n % 4], 0, 2'd1, 0, 0);
      bench.request(event_keys[n % 4], 0);
    end
    measure_pairs("acknowledgments", 1800);
    settle();

    // Headers retire one-packet connections in slices 0, 2 and 3, and requests close slice 1.
    for (int j = 0; j < 110; j++) begin
      closing.push_back(bench.new_key(1));
      bench.send(closing[j], rng.word(), 0, 2'd1, 1, 0);
    end
    settle();
    for (int n = 0; n < 330; n++) bench.send(bench.new_key(slices[n % 3]), rng.word(), 0, 2'd0, 1, 1);
    foreach (closing[j]) bench.request(closing[j], 1);
    measure_pairs("close records", 300);
    settle();
    check_registers();
  endtask

  task automatic measure_pairs(string kind, int span);
    int start = cycle_count;
    bit [31:0] headers = hdr_count;
    bit [31:0] events = evt_count;
    bit [31:0] acks = ack_count;
    bit [31:0] closes = cls_count;
    cycles(span);
    if (bench.hdr_plan.size() == 0 || bench.evt_plan.size() == 0) mismatch("bench: pair stimulus ran out in the window");
    headers = hdr_count - headers;
    events = evt_count - events;
    acks = ack_count - acks;
    closes = cls_count - closes;
    $display("ack_pairs (%s): %0d headers and %0d events in %0d cycles, %0.3f and %0.3f a cycle; %0.3f acknowledgments and %0.3f close records taken a cycle",
             kind, headers, events, span, real'(headers) / span, real'(events) / span, real'(acks) / span,
             real'(closes) / span);
    drain_plans();
  endtask

  task automatic test_refill();
    bit [47:0] refill_keys[$];
    int reopened[$];
    int found_at[$];
    int sweep;
    reset_all();
    set_retain(0);
    for (int j = 0; j < 128; j++) begin
      refill_keys.push_back(bench.new_key(0));
      bench.send(refill_keys[j], rng.word(), 0, 2'(rng.word()), 1, 1);
    end
    settle();
    cycles(300);

    // Each closed context takes a one-packet connection of its own in index order, so that a
    // reopening that clears the closed bit of a later context shows in the sweep below.
    for (int i = 0; i < 128; i++) begin
      if (!model.contexts[0][i].valid) continue;
      bench.send(model.contexts[0][i].key, model.contexts[0][i].close_psn + 32'd500, 0, 2'd0, 1, 1);
      bench.expect_decision(DELIVER, i, $sformatf("refill: one-packet connection on closed context %0d", i));
    end
    settle();

    // Contexts reopened at spread indices must drop out of the reserve, and no other closed
    // context with them. Requests find closed contexts at high indices.
    reopened = '{20, 23, 31, 36, 40, 47, 53, 59, 61, 66, 70, 77, 80, 86, 91, 95, 99, 108, 111, 116, 118, 124, 127};
    found_at = '{97, 104, 112, 119, 125};
    foreach (found_at[k]) bench.request(model.contexts[0][found_at[k]].key, 0);
    foreach (reopened[k]) begin
      int i = reopened[k];
      if (!model.contexts[0][i].closed) mismatch($sformatf("bench: context %0d of slice 0 is not closed", i));
      bench.send(model.contexts[0][i].key, model.contexts[0][i].close_psn + 32'd1000 + 32'(k), 0, 2'd1, 1, 0);
      bench.expect_decision(DELIVER, i, $sformatf("refill: reopening of closed context %0d", i));
    end
    settle();

    // New keys until every closed context has been reclaimed, lowest first, and its index taken.
    sweep = RESERVE;
    for (int i = 0; i < 128; i++) if (model.contexts[0][i].valid && model.contexts[0][i].closed) sweep++;
    // Past the reserve, keys 40 cycles apart must find an index, and those 12 cycles apart follow
    // the reference model, which knows which reclaims they may see.
    for (int j = 0; j < sweep; j++) begin
      if (j >= RESERVE) bench.pause(j < 3 * RESERVE ? 40 : 11);
      bench.send(bench.new_key(0), rng.word(), 0, 2'd1, 1, 0);
      if (j < RESERVE) bench.expect_decision(DELIVER, -1, $sformatf("refill: new key %0d after 128 closings, back to back", j));
      else if (j < 3 * RESERVE) bench.expect_decision(DELIVER, -1, $sformatf("refill: new key %0d, 40 cycles apart", j));
    end
    settle();

    // With every index in use, one context of each pair closes, in rising order 21 cycles apart,
    // and a new key 41 cycles after each closing must take its index.
    for (int k = 0; k <= 64; k++) begin
      if (k < 64) bench.request(model.contexts[0][2 * k + k % 2].key, 1);
      bench.pause(20);
      if (k > 0) begin
        bench.send(bench.new_key(0), rng.word(), 0, 2'd1, 1, 0);
        bench.expect_decision(DELIVER, 2 * k - 2 + (k - 1) % 2, $sformatf("refill: new key after the closing of context %0d", 2 * k - 2 + (k - 1) % 2));
      end
      drain_plans();
    end
    settle();

    // Every key of the slice again, so that a reclaim that freed one index and emptied the slot of
    // another shows.
    for (int i = 0; i < 128; i++) begin
      if (model.contexts[0][i].valid && !model.contexts[0][i].closed) bench.send(model.contexts[0][i].key, rng.word(), 0, 2'd1, 0, 0);
    end
    foreach (refill_keys[j]) bench.send(refill_keys[j], rng.word(), 0, 2'd1, 0, 0);
    settle();
    check_registers();
  endtask

  // A new key of the slice whose way-0 set no other key of the test uses.
  bit [127:0] way0_taken;

  function automatic bit [47:0] key_alone(int slice);
    for (int tries = 0; tries < 20000; tries++) begin
      bit [47:0] key = bench.new_key(slice);
      bit [15:0] hash = key_hash(key);
      if (!way0_taken[hash[8:2]]) begin
        way0_taken[hash[8:2]] = 1'b1;
        return key;
      end
    end
    mismatch("bench: no key alone in its way-0 set");
    return '0;
  endfunction

  task automatic test_slot_reclaim();
    bit [47:0] family[$];
    bit [47:0] keys[$];
    bit [47:0] closing[$];
    bit [47:0] slice0[$];
    int stash_at[$];
    int victims[$];
    int member;
    bit [15:0] family_hash;
    reset_all();
    set_retain(0);

    // Slice 3 holds 127 contexts and one free index. One slot pair and the stash hold 34 keys
    // of one hash, whose slot holders close together with 20 lower contexts.
    colliding_keys(bench.new_key(3), 40, family);
    for (int j = 0; j < 30; j++) bench.send(key_clear_of(3, family), rng.word(), 0, 2'd1, 1, 0);
    settle();
    for (int j = 0; j < 34; j++) bench.send(family[j], 32'h100, 0, 2'd1, 1, 0);
    settle();
    repeat (127 - model.live_contexts(3)) bench.send(key_clear_of(3, family), rng.word(), 0, 2'd1, 1, 0);
    settle();
    for (int i = 0; i < 20; i++) bench.request(model.contexts[3][i].key, 1);
    bench.request(family[0], 1);
    bench.request(family[1], 1);
    drain_plans();
    cycles(400);
    bench.send(family[34], 32'h200, 0, 2'd1, 1, 0);
    bench.expect_decision(TABLE_FULL, -1, "slot: new key whose slots hold closed contexts, stash full");
    bench.pause(40);
    bench.send(family[34], 32'h200, 0, 2'd1, 1, 0);
    bench.expect_decision(DELIVER, -1, "slot: its retransmission 41 cycles later");
    settle();

    // Slice 0 holds 128 contexts. One family of keys holds way 0 (index 0), way 1 (index 2) and
    // the stash at spread indices, and every other context is alone in its way-0 set.
    colliding_keys(bench.new_key(0), 43, family);
    stash_at = '{4, 9, 13, 17, 22, 28, 33, 39, 44, 50, 55, 58, 61, 63, 65, 66, 70, 72, 77, 82, 88, 91, 93, 97,
                 102, 106, 110, 113, 117, 120, 123, 126};
    family_hash = key_hash(family[0]);
    way0_taken = '0;
    way0_taken[family_hash[8:2]] = 1'b1;
    member = 2;
    for (int i = 0; i < 128; i++) begin
      bit [47:0] key;
      if (i == 0 || i == 2) key = family[i / 2];
      else if (member < 34 && stash_at[member - 2] == i) key = family[member++];
      else key = key_alone(0);
      slice0.push_back(key);
      bench.send(key, 32'h100, 0, 2'd1, 1, 0);
    end
    settle();

    // Ten contexts outside the family close, and the reserve takes back the eight lowest. The
    // closed ones at 60 and 127 stay reclaimable, outside the stash.
    closing = '{slice0[1], slice0[3], slice0[5], slice0[6], slice0[7], slice0[8], slice0[10], slice0[11],
                slice0[60], slice0[127]};
    foreach (closing[j]) bench.request(closing[j], 1);
    drain_plans();
    cycles(400);

    // Victims in order: way 0, way 1, then the lowest closed context in the stash, at rising
    // indices. The last refusal finds closed contexts outside the stash alone.
    victims = '{0, 2, 13, 66, 72, 93, 102, 126};
    foreach (victims[j]) bench.request(slice0[victims[j]], 1);
    drain_plans();
    cycles(40);
    for (int j = 0; j <= victims.size(); j++) begin
      bench.send(family[34 + j], 32'h300, 0, 2'd1, 1, 0);
      bench.expect_decision(TABLE_FULL, -1, $sformatf("slot: family key %0d refused", 34 + j));
      bench.pause(40);
      bench.send(family[34 + j], 32'h300, 0, 2'd1, 1, 0);
      if (j < victims.size()) begin
        bench.expect_decision(DELIVER, -1, $sformatf("slot: family key %0d after the reclaim of context %0d", 34 + j, victims[j]));
        bench.send(slice0[victims[j]], 32'h101, 0, 2'd1, 0, 0);
        bench.expect_decision(NO_CONTEXT, -1, $sformatf("slot: packet of reclaimed context %0d", victims[j]));
      end else begin
        bench.expect_decision(TABLE_FULL, -1, "slot: family key 42 with no closed context in its slots or the stash");
      end
      bench.pause(4);
    end
    bench.send(slice0[60], 32'h101, 0, 2'd1, 0, 0);
    bench.expect_decision(DROP_DUP, 60, "slot: closed context 60 outside the stash kept");
    bench.send(slice0[127], 32'h101, 0, 2'd1, 0, 0);
    bench.expect_decision(DROP_DUP, 127, "slot: closed context 127 outside the stash kept");
    for (int i = 0; i < 128; i++) bench.send(slice0[i], 32'h102, 0, 2'd1, 0, 0);
    settle();
    check_registers();
  endtask

  task automatic test_retention();
    bit [47:0] early[4];
    bit [47:0] refused[4];
    bit [47:0] closings[$];
    bit [47:0] live_header;
    bit [47:0] live_event;
    bit [47:0] others[4][$];
    int retire_at[$];
    int others_at[4][$];
    int touched;
    int period = RETAIN_UNIT;
    reset_all();
    reg_expect(ADDR_RETAIN, RETAIN_RESET);
    reg_write_word(ADDR_RETAIN, 32'hffff_ffff);
    reg_expect(ADDR_RETAIN, 32'h0000_ffff);
    set_retain(1);

    // Every slice holds 127 live contexts and one that closes. Its final acknowledgment is lost
    // to the source, which retransmits.
    for (int t = 0; t < 4; t++) repeat (127) bench.send(bench.new_key(t), rng.word(), 0, 2'd1, 1, 0);
    settle();
    for (int t = 0; t < 4; t++) begin
      early[t] = bench.new_key(t);
      refused[t] = bench.new_key(t);
      bench.send(early[t], 32'd7000, 0, 2'd1, 1, 1);
    end
    bench.pause(100);
    for (int t = 0; t < 4; t++) begin
      bench.send(refused[t], 32'd9000, 0, 2'd1, 1, 0);
      bench.expect_decision(TABLE_FULL, -1, $sformatf("retention: new key with no free index, slice %0d", t));
    end
    bench.pause(100);
    for (int t = 0; t < 4; t++) begin
      bench.send(early[t], 32'd7000, 0, 2'd1, 1, 1);
      bench.expect_decision(DROP_DUP, -1, $sformatf("retention: retransmission 200 cycles after the close, slice %0d", t));
    end
    drain_plans();
    touched = last_hdr_cycle;

    // Slice 0 also retires contexts at spread indices, in index order, by close requests that end
    // just before the retransmissions. The other slices retire eight each by their next PSN with
    // the close flag, in the same cycles.
    retire_at = '{5, 14, 27, 38, 44, 51, 60, 64, 72, 79, 86, 91, 93, 100, 102, 105, 113, 118, 121, 126};
    others_at[1] = '{9, 30, 47, 74, 88, 101, 115, 122};
    others_at[2] = '{12, 33, 50, 67, 81, 94, 108, 119};
    others_at[3] = '{7, 20, 41, 58, 71, 89, 103, 117};
    foreach (retire_at[k]) closings.push_back(model.contexts[0][retire_at[k]].key);
    for (int t = 1; t < 4; t++) foreach (others_at[t][k]) others[t].push_back(model.contexts[t][others_at[t][k]].key);
    live_header = model.contexts[0][3].key;
    live_event = model.contexts[0][125].key;
    while (cycle_count < touched + period - 100 - closings.size() - 4) @(core_tick);
    foreach (closings[k]) bench.request(closings[k], 1);
    for (int k = 0; k < 8; k++) begin
      for (int t = 1; t < 4; t++) bench.send(others[t][k], bench.next_psn(others[t][k]), 0, 2'd1, 0, 1);
    end
    while (cycle_count < touched + period - 100) @(core_tick);
    for (int t = 0; t < 4; t++) begin
      bench.send(early[t], 32'd7000, 0, 2'd1, 1, 1);
      bench.expect_decision(DROP_DUP, -1, $sformatf("retention: retransmission T - 100 cycles after the last, slice %0d", t));
    end
    drain_plans();
    touched = last_hdr_cycle;
    while (cycle_count < touched + period - 40) @(core_tick);
    for (int t = 0; t < 4; t++) begin
      bench.send(refused[t], 32'd9000, 0, 2'd1, 1, 0);
      bench.expect_decision(TABLE_FULL, -1, $sformatf("retention: new key T - 40 cycles after the last event, slice %0d", t));
    end
    drain_plans();
    while (cycle_count < touched + 2 * period + 200) @(core_tick);
    for (int t = 0; t < 4; t++) begin
      bench.send(refused[t], 32'd9000, 0, 2'd1, 1, 0);
      bench.expect_decision(DELIVER, -1, $sformatf("retention: new key 2T + 200 cycles after the last event, slice %0d", t));
    end

    // New keys 12 cycles apart take the other retired indices of slice 0 in index order, as the
    // reference model follows them, while a packet and a request find live contexts before each.
    // A found context restarts its own retention alone. Once every reclaim is surely done, the
    // retired keys find nothing.
    for (int k = 0; k < closings.size(); k++) begin
      bench.send(live_header, rng.word(), 0, 2'd1, 0, 0);
      bench.request(live_event, 0);
      bench.event_pause(11);
      bench.pause(10);
      bench.send(bench.new_key(0), rng.word(), 0, 2'd1, 1, 0);
      for (int t = 1; t < 4 && k < 8; t++) begin
        bench.send(model.contexts[t][3].key, rng.word(), 0, 2'd1, 0, 0);
        bench.send(bench.new_key(t), rng.word(), 0, 2'd1, 1, 0);
      end
    end
    settle();
    cycles(300);
    foreach (closings[k]) begin
      bench.send(closings[k], 32'd9000, 0, 2'd1, 0, 0);
      bench.expect_decision(NO_CONTEXT, -1, $sformatf("retention: retired context %0d of slice 0 reclaimed", retire_at[k]));
    end
    for (int t = 1; t < 4; t++) begin
      foreach (others[t][k]) begin
        bench.send(others[t][k], 32'd9000, 0, 2'd1, 0, 0);
        bench.expect_decision(NO_CONTEXT, -1, $sformatf("retention: retired context %0d of slice %0d reclaimed", others_at[t][k], t));
      end
    end
    settle();
    check_registers();
  endtask

  // REGISTER WRITE ACROSS A REGISTER PORT RESET
  // The write is registered at clk_reg edge E, and rst_reg_n falls at E + phase. As it falls the
  // requester, reset too, lowers the request and changes the other pins as the variant says.
  bit [7:0] rw_addresses[$];
  bit [31:0] rw_values[bit [7:0]];

  function automatic bit [31:0] rw_mask(bit [7:0] address);
    if (address == ADDR_CTRL) return 32'hff;
    if (address == ADDR_RETAIN) return 32'hffff;
    return '1;
  endfunction

  task automatic read_all_rw();
    bit [31:0] value;
    foreach (rw_addresses[i]) begin
      reg_read(rw_addresses[i], value);
      expect_equal($sformatf("register %02h after the writes across resets", rw_addresses[i]), value,
                   rw_values[rw_addresses[i]]);
    end
  endtask

  task automatic write_across_reset(real phase, int variant, bit [7:0] address, bit [31:0] data);
    bit [31:0] value;
    bit [7:0] seen[$];
    @(posedge clk_reg);
    #1.0;
    reg_write = 1;
    reg_addr = address;
    reg_wdata = data;
    #0.5;
    reg_req = 1;
    #(reg_period_ns - 1.5 + phase);
    rst_reg_n = 0;
    reg_req = 0;
    case (variant)
      0: begin
        reg_addr = 0;
        reg_wdata = 0;
      end
      1: reg_wdata = 0;
      default: begin
        reg_addr = ADDR_HDR_COUNT;
        reg_wdata = data ^ 32'h00ff_ff00;
      end
    endcase
    repeat (3) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1;
    repeat (2) @(posedge clk_reg);

    // Every value that a step writes differs from the one before it and from zero.
    seen.push_back(address);
    if (variant == 2) seen.push_back(ADDR_HDR_COUNT);
    foreach (seen[i]) begin
      reg_read(seen[i], value);
      bench.checks++;
      if (value != rw_values[seen[i]] && !(seen[i] == address && value == (data & rw_mask(address)))) begin
        mismatch($sformatf("write of %08h to %02h across rst_reg_n at E%s%0.2f ns (pins %s): register %02h holds %08h, expected %08h%s",
                           data, address, phase < 0 ? "-" : "+", phase < 0 ? -phase : phase,
                           variant == 0 ? "address and data to zero" : variant == 1 ? "data to zero" : "to HDR_COUNT and other data",
                           seen[i], value, rw_values[seen[i]],
                           seen[i] == address ? $sformatf(" or %08h", data & rw_mask(address)) : ""));
      end
      rw_values[seen[i]] = value;
    end
  endtask

  // Phases from E-2.25 to E+4.75 ns in 0.5 ns steps, and +-0.05 ns, against a core that samples
  // the request two to three clk_core cycles after E. With address and data to zero, a wrong
  // write goes to the read-only ID and shows nowhere, so that variant takes every other phase.
  task automatic test_reset_reg_write();
    real phases[$];
    bit [7:0] targets[3];
    int step = 0;
    reset_all();
    rw_addresses = '{ADDR_CTRL, ADDR_RETAIN, ADDR_HDR_COUNT, ADDR_EVT_COUNT, ADDR_ACK_COUNT, ADDR_CLS_COUNT,
                     ADDR_STALL_COUNT};
    for (int s = 0; s < 4; s++) for (int n = 0; n < 8; n++) rw_addresses.push_back(slice_counter_address(s, n));
    rw_values[ADDR_CTRL] = {24'h0, model.coalesce};
    rw_values[ADDR_HDR_COUNT] = hdr_count;
    rw_values[ADDR_EVT_COUNT] = evt_count;
    rw_values[ADDR_ACK_COUNT] = ack_count;
    rw_values[ADDR_CLS_COUNT] = cls_count;
    rw_values[ADDR_STALL_COUNT] = stall_count;
    for (int s = 0; s < 4; s++) for (int n = 0; n < 8; n++) rw_values[slice_counter_address(s, n)] = model.counters[s][n];
    reg_read(ADDR_RETAIN, rw_values[ADDR_RETAIN]);
    expect_equal("RETAIN at reset", rw_values[ADDR_RETAIN], RETAIN_RESET);
    targets[0] = ADDR_CTRL;
    targets[1] = rw_values[ADDR_RETAIN] == RETAIN_RESET ? ADDR_RETAIN : ADDR_STALL_COUNT;
    targets[2] = slice_counter_address(2, COUNTER_RECLAIMED);
    foreach (targets[i]) begin
      reg_write_word(targets[i], 32'h77);
      rw_values[targets[i]] = 32'h77;
    end
    for (real phase = -2.25; phase < 5.0; phase += 0.5) phases.push_back(phase);
    phases.push_back(-0.05);
    phases.push_back(0.05);
    for (int variant = 0; variant < 3; variant++) begin
      foreach (phases[i]) begin
        bit [7:0] address = targets[step % 3];
        bit [31:0] data = address == ADDR_CTRL ? 32'(8'h80 + step) : address == ADDR_RETAIN ? 32'(16'h100 + step)
                          : 32'h5a00_0000 + step;
        if (variant == 0 && i % 2 == 1) continue;
        write_across_reset(phases[i], variant, address, data);
        step++;
      end
    end
    read_all_rw();
    $display("reset_reg_write: %0d writes across rst_reg_n", step);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_reg": begin
        test_reset_reg();
        test_reset_reg_write();
      end
      "ack_space": begin
        test_ack_space();
        test_ack_pairs();
      end
      "table": test_table();
      "duplicate": test_duplicate();
      "forward": test_forward();
      "event_wait": test_event_wait();
      "selective": test_selective();
      "cases": test_cases();
      "mixed": test_mixed();
      "reuse": test_reuse();
      "ack_pairs": test_ack_pairs();
      "refill": test_refill();
      "slot_reclaim": test_slot_reclaim();
      "retention": test_retention();
      "reset_reg_write": test_reset_reg_write();
      "reclaim_create": test_reclaim_create();
      "sweep": test_sweep();
      "reclaim": begin
        test_refill();
        test_slot_reclaim();
        test_retention();
        test_reuse();
        test_reclaim_create();
        test_sweep();
      end
      default: mismatch($sformatf("unknown run %s", name));
    endcase
  endtask

  // RUN SELECTION
  initial begin : watchdog
    real limit_us;
    limit_us = 200.0;
    if ($value$plusargs("limit_us=%f", limit_us)) begin
    end
    #(limit_us * 1000.0);
    mismatch($sformatf("watchdog: run %s still going after %0.0f us", test_name, limit_us));
  end

  initial begin : main
    int seed;
    seed = 1;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    // The register port runs at its own 100 MHz where it is under test and in the workload, whose
    // activity gives the power, and faster where it only reads the counters at the end.
    if (test_name != "cases" && test_name != "reset_reg" && test_name != "workload" && test_name != "reset_reg_write") reg_period_ns = 4.0;
    rng = new(64'(seed) * 64'h1000_0001 + 64'h5eed);
    model = new(128);
    bench = new(rng, model);
    if ($test$plusargs("keep_going")) bench.keep_going = 1;
    if ($test$plusargs("trace")) trace = 1;
    ack_match = new("acknowledgment");
    cls_match = new("close");
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    #0.1;
    rst_core_n = 0;
    rst_reg_n = 0;
    run_test(test_name);
    if (bench.errors == 0 && bench.checks == 0) mismatch("no check was made");
    if (bench.errors == 0) begin
      $display("run %s: %0d checks, %0d clk_core cycles, %0.0f ns", test_name, bench.checks, cycle_count, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d mismatches", test_name, bench.errors);
      $display("BENCH FAIL");
      $error("%0d mismatches", bench.errors);
    end
    $finish;
  end

endmodule
