`timescale 1ns / 1ps
// STATUS close entries against the close records seen at the port.
//
// With cls_ready held low, one-packet connections are sent one at a time, so that each adds one
// close record, and STATUS is read after each: the first records wait in the registers behind the
// close queue's macro, the later ones in the macro and its merge skid, and past 64 the field
// saturates (interface, Registers). The records are then taken one at a time, with STATUS read
// after each, and they must be the connections' records in their order.
module pds_queue_status_tb;
  import pds_tb_pkg::*;

  localparam real SAMPLE_LEAD = 0.1;     // outputs are judged this long before a rising edge
  localparam real DRIVE_DELAY = 0.1;     // inputs change this long after a rising edge
  localparam int PAYLOAD_BITS = 1056;
  localparam int CLOSE_SATURATION = 64;  // STATUS close entries saturate here
  localparam int FILL = 68;              // records held back; the queue room still takes headers
  localparam int RECORD_WAIT = 40;       // acceptance edge to the record waiting in the close queue
  localparam int MAX_LATENCY = 14;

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

  // MISMATCHES
  string test_name = "close_entries";
  int errors = 0;

  function automatic void mismatch(string text);
    errors++;
    $display("MISMATCH %s: %s (at %0.3f ns)", test_name, text, $realtime);
  endfunction

  // Every value compared here is a count or a flag.
  function automatic void expect_equal(string what, longint unsigned seen, longint unsigned expected);
    if (seen != expected) mismatch($sformatf("%s is %0d, expected %0d", what, seen, expected));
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

  int core_edge = 0;                     // clk_core rising edges so far

  always @(posedge clk_core) begin
    core_edge++;
  end

  // REGISTER ACCESS
  task automatic reg_read(input bit [7:0] address, output bit [31:0] value);
    int waited;
    value = '0;
    @(posedge clk_reg);
    #0.5;
    reg_write = 0;
    reg_addr = address;
    reg_wdata = 0;
    #0.5;
    reg_req = 1;
    waited = 0;
    forever begin
      @(negedge clk_reg);
      #(reg_period_ns / 2.0 - 0.5);
      if (reg_ack) break;
      waited++;
      if (waited > 1000) begin
        mismatch($sformatf("no reg_ack for the read of %02h", address));
        break;
      end
    end
    value = reg_rdata;
    @(posedge clk_reg);
    #1;
    reg_req = 0;
    waited = 0;
    forever begin
      @(negedge clk_reg);
      #(reg_period_ns / 2.0 - 0.5);
      if (!reg_ack) break;
      waited++;
      if (waited > 200) begin
        mismatch($sformatf("reg_ack stays high after the read of %02h", address));
        break;
      end
    end
  endtask

  // CORE SIDE
  typedef struct {
    bit [47:0] key;
    bit [15:0] tag;
    bit [8:0] pdc;
    int accepted;
  } header_item_t;

  header_item_t header_plan[$];
  header_item_t decision_wait[$];
  cls_t expected_records[$];
  cls_t close_records[$];
  bit core_ready = 0;                    // hdr_ready seen high since the last core reset
  int last_header_edge = 0;
  int cls_grants = 0;                    // records still to take at the port
  bit [15:0] next_tag = 16'h0100;

  function automatic void core_sample();
    if (!rst_core_n) begin
      core_ready = 0;
      return;
    end
    if (hdr_ready) core_ready = 1;

    if (hdr_valid && hdr_ready) begin
      header_item_t item = header_plan.pop_front();
      item.accepted = core_edge + 1;
      last_header_edge = item.accepted;
      decision_wait.push_back(item);
    end

    if (dec_valid) begin
      if (decision_wait.size() == 0) begin
        mismatch($sformatf("decision tag %04h code %s pdc %03h with none expected", dec_tag, code_name(dec_code), dec_pdc));
      end else begin
        header_item_t item = decision_wait.pop_front();
        if (dec_tag != item.tag || dec_code != DELIVER || dec_pdc != item.pdc) begin
          mismatch($sformatf("decision for key %012h (tag %04h) is tag %04h %s pdc %03h, expected DELIVER pdc %03h",
                             item.key, item.tag, dec_tag, code_name(dec_code), dec_pdc, item.pdc));
        end
        if (core_edge - item.accepted > MAX_LATENCY) begin
          mismatch($sformatf("decision for tag %04h came %0d cycles after acceptance", item.tag,
                             core_edge - item.accepted));
        end
      end
    end

    if (cls_valid && cls_ready) begin
      close_records.push_back(cls_t'({cls_src_addr, cls_src_pdc, cls_pdc, cls_reason}));
      if (cls_grants > 0) cls_grants--;
    end
  endfunction

  function automatic void core_drive();
    header_item_t h;
    hdr_valid = rst_core_n && header_plan.size() != 0;
    if (header_plan.size() != 0) begin
      h = header_plan[0];
      {hdr_src_addr, hdr_src_pdc} = h.key;
      hdr_tag = h.tag;
    end
    cls_ready = cls_grants > 0;
  endfunction

  initial begin : core_loop
    hdr_valid = 0;
    evt_valid = 0;
    {hdr_src_addr, hdr_src_pdc, hdr_dst_pdc, hdr_psn, hdr_psn_offset, hdr_mode, hdr_tag} = '0;
    {evt_src_addr, evt_src_pdc, evt_op} = '0;
    // every header opens and closes its connection at its own PSN
    hdr_psn = 32'd1000;
    hdr_open = 1;
    hdr_close = 1;
    ack_ready = 1;
    cls_ready = 0;
    pld_in = '0;
    forever begin
      @(negedge clk_core);
      #(period_ns / 2.0 - SAMPLE_LEAD);
      core_sample();
      @(posedge clk_core);
      #(DRIVE_DELAY);
      core_drive();
    end
  end

  random_source rng;
  bit [127:0] sets_used [4];             // way-0 sets taken in each slice
  int opened [4];                        // contexts opened in each slice since the reset

  // Keys whose way-0 sets differ within a slice all go to way 0, so no open packet is refused.
  function automatic bit [47:0] new_key(int slice);
    bit [47:0] key;
    bit [15:0] hash;
    forever begin
      key = {rng.word(), 16'(rng.word())};
      hash = key_hash(key);
      if (int'(hash[1:0]) == slice && !sets_used[slice][hash[8:2]]) break;
    end
    sets_used[slice][hash[8:2]] = 1'b1;
    return key;
  endfunction

  // A one-packet connection: delivered into the slice's next context, which it retires at once
  // with a close record of reason 0.
  function automatic void one_packet_connection(int slice);
    header_item_t item;
    item.key = new_key(slice);
    item.tag = next_tag;
    item.pdc = 9'({2'(slice), 7'(opened[slice])});
    item.accepted = 0;
    next_tag++;
    opened[slice]++;
    header_plan.push_back(item);
    expected_records.push_back(cls_t'({item.key, item.pdc, 1'b0}));
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_until_edge(int edge_number);
    while (core_edge < edge_number) @(posedge clk_core);
  endtask

  task automatic await_core_ready();
    int waited = 0;
    while (!core_ready) begin
      @(posedge clk_core);
      waited++;
      if (waited > 1000) begin
        mismatch("hdr_ready has not risen 1,000 cycles after the core reset");
        return;
      end
    end
  endtask

  task automatic drain();
    int waited = 0;
    while (header_plan.size() != 0 || decision_wait.size() != 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > 2000) begin
        mismatch($sformatf("%0d headers and %0d decisions still outstanding", header_plan.size(), decision_wait.size()));
        header_plan.delete();
        decision_wait.delete();
        return;
      end
    end
  endtask

  task automatic take_one_record();
    int waited = 0;
    cls_grants = 1;
    while (cls_grants != 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > 200) begin
        mismatch($sformatf("no close record taken in 200 cycles with cls_ready high, %0d taken so far",
                           close_records.size()));
        cls_grants = 0;
        return;
      end
    end
  endtask

  task automatic reset_all();
    rst_core_n = 0;
    rst_reg_n = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    repeat (3) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1;
    @(negedge clk_core);
    rst_core_n = 1;
    await_core_ready();
  endtask

  task automatic expect_status(int waiting, string when);
    bit [31:0] value;
    int shown = waiting > CLOSE_SATURATION ? CLOSE_SATURATION : waiting;
    reg_read(ADDR_STATUS, value);
    expect_equal($sformatf("STATUS.INIT_DONE %s", when), value[0], 1);
    expect_equal($sformatf("STATUS acknowledgment entries %s", when), value[15:8], 0);
    expect_equal($sformatf("STATUS close entries %s", when), value[23:16], shown);
  endtask

  // CLOSE ENTRIES
  task automatic test_close_entries();
    reset_all();
    expect_status(0, "at rest");

    // held back, one more record at a time
    for (int n = 1; n <= FILL; n++) begin
      one_packet_connection((n - 1) % 4);
      drain();
      wait_until_edge(last_header_edge + RECORD_WAIT);
      expect_status(n, $sformatf("with %0d held back", n));
    end
    expect_equal("close records taken with cls_ready low", close_records.size(), 0);

    // taken one at a time
    for (int n = FILL - 1; n >= 0; n--) begin
      take_one_record();
      cycles(4);
      expect_status(n, $sformatf("with %0d left after one is taken", n));
      expect_equal("close records taken", close_records.size(), FILL - n);
    end

    cycles(RECORD_WAIT);
    expect_equal("close records taken at the end", close_records.size(), expected_records.size());
    foreach (expected_records[i]) begin
      if (i >= close_records.size()) break;
      if (close_records[i] != expected_records[i]) begin
        mismatch($sformatf("close record %0d is %s, expected %s", i, cls_text(close_records[i]),
                           cls_text(expected_records[i])));
      end
    end
  endtask

  // RUN SELECTION
  initial begin : watchdog
    real limit_us;
    limit_us = 200.0;
    if ($value$plusargs("limit_us=%f", limit_us)) begin
    end
    #(limit_us * 1000.0);
    $display("MISMATCH %s: still running after %0.0f us", test_name, limit_us);
    $fatal(1, "%s: watchdog expired", test_name);
  end

  initial begin : main
    if ($value$plusargs("test=%s", test_name)) begin
    end
    rng = new(64'h0000_5eed_0000_0036);
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    #0.1;
    $display("run %s at a clk_core period of %0.3f ns", test_name, period_ns);
    case (test_name)
      "close_entries": test_close_entries();
      default: mismatch($sformatf("unknown test %s", test_name));
    endcase

    $display("run %s: %0d mismatches, %0d close records taken, %0d clk_core cycles", test_name, errors,
             close_records.size(), core_edge);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%s: %0d mismatches", test_name, errors);
    end
    $finish;
  end

endmodule
