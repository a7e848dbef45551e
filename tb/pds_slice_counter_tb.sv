// Slice counters at the slice's own pins: writes, reads and a reset that meets a write.
module pds_slice_counter_tb;
  import pds_pkg::*;

  real period_ns = 1.176;
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic [2:0] cnt_sel = '0;
  logic cnt_write = 1'b0;
  logic [31:0] cnt_wdata = '0;
  logic [31:0] cnt_rdata;
  logic init_done;
  int checks = 0;
  int errors = 0;

  // CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // WATCHDOG
  initial begin
    #(period_ns * 5000.0);
    $error("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // SLICE WITHOUT TRAFFIC
  pds_slice dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (),
    .in_valid         (1'b0),
    .in_event         (1'b0),
    .in_src_addr      ('0),
    .in_src_pdc       ('0),
    .in_set0          ('0),
    .in_set1          ('0),
    .in_psn           ('0),
    .in_psn_offset    ('0),
    .in_mode          ('0),
    .in_open          (1'b0),
    .in_close         (1'b0),
    .in_tag           ('0),
    .in_op            (1'b0),
    .cfg_ack_coalesce (8'd1),
    .cfg_retain_tick  (1'b0),
    .cfg_retain_off   (1'b0),
    .init_done        (init_done),
    .reclaim_req      (),
    .dec_valid        (),
    .dec_tag          (),
    .dec_code         (),
    .dec_index        (),
    .ack_valid        (),
    .ack_src_addr     (),
    .ack_src_pdc      (),
    .ack_index        (),
    .ack_psn          (),
    .ack_reason       (),
    .ack_sack_base    (),
    .ack_sack         (),
    .cls_valid        (),
    .cls_src_addr     (),
    .cls_src_pdc      (),
    .cls_index        (),
    .cls_reason       (),
    .cnt_sel          (cnt_sel),
    .cnt_write        (cnt_write),
    .cnt_wdata        (cnt_wdata),
    .cnt_rdata        (cnt_rdata)
  );

  // Inputs change a quarter period after the rising edge.
  task automatic step();
    @(posedge clk_core);
    #(period_ns / 4.0);
  endtask

  task automatic expect_value(string what, logic [31:0] seen, logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      errors++;
      $error("%s: read %08h, expected %08h", what, seen, wanted);
    end
  endtask

  task automatic write_counter(int number, logic [31:0] value);
    cnt_sel = 3'(number);
    cnt_write = 1'b1;
    cnt_wdata = value;
    step();
    cnt_write = 1'b0;
    cnt_wdata = '0;
  endtask

  // Read data are registered, so they follow the select by one edge.
  task automatic read_counter(int number, output logic [31:0] value);
    cnt_sel = 3'(number);
    step();
    value = cnt_rdata;
  endtask

  function automatic logic [31:0] pattern(int number, int round);
    return 32'h8000_0000 | (32'(round) << 8) | 32'(number + 1);
  endfunction

  task automatic check_all(string what, int round, bit zero);
    logic [31:0] value;
    for (int n = 0; n < 8; n++) begin
      read_counter(n, value);
      expect_value($sformatf("%s, counter %0d", what, n), value, zero ? 32'd0 : pattern(n, round));
    end
  endtask

  initial begin
    // RESET AND INITIALIZATION
    repeat (4) step();
    rst_core_n = 1'b1;
    while (!init_done) step();
    check_all("after reset", 0, 1);

    // WRITE AND READ BACK
    for (int n = 0; n < 8; n++) write_counter(n, pattern(n, 1));
    check_all("written", 1, 0);

    // A reset of one edge beats a write at that edge, for each counter.
    for (int n = 0; n < 8; n++) begin
      for (int other = 0; other < 8; other++) write_counter(other, pattern(other, 2));
      cnt_sel = 3'(n);
      cnt_write = 1'b1;
      cnt_wdata = pattern(n, 3);
      rst_core_n = 1'b0;
      step();
      expect_value($sformatf("read data in reset, counter %0d", n), cnt_rdata, 32'd0);
      cnt_write = 1'b0;
      cnt_wdata = '0;
      rst_core_n = 1'b1;
      check_all($sformatf("after a one-edge reset with a write to counter %0d", n), 0, 1);
    end

    // A reset of several edges with a write at each.
    for (int n = 0; n < 8; n++) write_counter(n, pattern(n, 4));
    rst_core_n = 1'b0;
    for (int n = 0; n < 8; n++) write_counter(n, pattern(n, 5));
    rst_core_n = 1'b1;
    check_all("after a reset with writes at every edge", 0, 1);

    $display("run slice_counters: %0d checks", checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
