Release 2.2 of the PDS engine, applied by make after release 1.1's patch to a
copy of the sources.

The register port takes an acknowledge only while the core is out of reset,
clears its acknowledge synchronizer with a core reset, and drops the request
that crosses to the core when it takes the acknowledge, so that an access
acknowledged before a core reset is not started again and one that was not is
served after the reset (rtl/pds_reg_port.sv, rtl/pds.sv). The read data in the
core have no reset (rtl/pds_regs.sv). A write of RETAIN raises the retention
tick and the off level together for one cycle, which each slice takes as a
restart of every context's age (rtl/pds_regs.sv, rtl/pds_free_list.sv).

The repair bench (tb/pds_repair_tb.sv) resets the core at every core cycle of
a register read or write from the edge that registers the request to past the
acknowledge, and runs a RETAIN write that raises the retention time over
closed contexts that had aged under the old one. Release 1.1's sources fail
both of its tests.

diff --git a/rtl/pds.sv b/rtl/pds.sv
index 9c4f06f..9fc46ca 100644
--- a/rtl/pds.sv
+++ b/rtl/pds.sv
@@ -106,6 +106,16 @@ module pds
     .reset_out_n (reg_reset_n)
   );
 
+  // The core reset on clk_reg, so that the register port takes no acknowledge while the core
+  // is in reset.
+  logic core_reset_reg_n;
+
+  pds_reset_sync u_core_reset_reg_sync (
+    .clk         (clk_reg),
+    .reset_in_n  (rst_core_n),
+    .reset_out_n (core_reset_reg_n)
+  );
+
   // HEADER PORT
   logic        hdr_stage_valid;
   logic [31:0] hdr_stage_src_addr;
@@ -569,23 +579,24 @@ module pds
   logic [31:0] access_rdata;
 
   pds_reg_port u_reg_port (
-    .clk_reg      (clk_reg),
-    .reg_reset_n  (reg_reset_n),
-    .reg_req      (reg_req),
-    .reg_write    (reg_write),
-    .reg_addr     (reg_addr),
-    .reg_wdata    (reg_wdata),
-    .reg_ack      (reg_ack),
-    .reg_rdata    (reg_rdata),
-    .clk_core     (clk_core),
-    .core_reset_n (core_register_reset_n),
-    .scan_en      (scan_en),
-    .access_start (access_start),
-    .access_write (access_write),
-    .access_word  (access_word),
-    .access_wdata (access_wdata),
-    .access_done  (access_done),
-    .access_rdata (access_rdata)
+    .clk_reg          (clk_reg),
+    .reg_reset_n      (reg_reset_n),
+    .reg_req          (reg_req),
+    .reg_write        (reg_write),
+    .reg_addr         (reg_addr),
+    .reg_wdata        (reg_wdata),
+    .reg_ack          (reg_ack),
+    .reg_rdata        (reg_rdata),
+    .clk_core         (clk_core),
+    .core_reset_n     (core_register_reset_n),
+    .core_reset_reg_n (core_reset_reg_n),
+    .scan_en          (scan_en),
+    .access_start     (access_start),
+    .access_write     (access_write),
+    .access_word      (access_word),
+    .access_wdata     (access_wdata),
+    .access_done      (access_done),
+    .access_rdata     (access_rdata)
   );
 
   pds_regs u_regs (
diff --git a/rtl/pds_free_list.sv b/rtl/pds_free_list.sv
index a220044..43493a0 100644
--- a/rtl/pds_free_list.sv
+++ b/rtl/pds_free_list.sv
@@ -66,16 +66,26 @@ module pds_free_list
   endfunction
 
   // RETENTION INPUTS
+  // The tick and the off level high together mark a write of RETAIN, which restarts every
+  // age. The off level keeps its value through that cycle.
   logic retain_tick;
   logic retain_off;
+  logic retain_restart;
+  logic restart_in;
+
+  assign restart_in = cfg_retain_tick & cfg_retain_off;
 
   always_ff @(posedge clk_core) begin
     if (!rst_core_n) begin
       retain_tick <= 1'b0;
       retain_off <= 1'b0;
+      retain_restart <= 1'b0;
     end else begin
-      retain_tick <= cfg_retain_tick;
-      retain_off <= cfg_retain_off;
+      retain_tick <= cfg_retain_tick & ~restart_in;
+      retain_restart <= restart_in;
+      if (!restart_in) begin
+        retain_off <= cfg_retain_off;
+      end
     end
   end
 
@@ -151,7 +161,7 @@ module pds_free_list
     // Age counts retention ticks up to 2. It matters only while the context is closed,
     // and retirement clears it, so it has no reset.
     always_ff @(posedge clk_core) begin
-      if (retire_here | found_here) begin
+      if (retire_here | found_here | retain_restart) begin
         age_q[i] <= 2'd0;
       end else if (retain_tick & ~age_q[i][1]) begin
         age_q[i] <= age_q[i] + 2'd1;
diff --git a/rtl/pds_reg_port.sv b/rtl/pds_reg_port.sv
index 7cc7ba6..92bf1b3 100644
--- a/rtl/pds_reg_port.sv
+++ b/rtl/pds_reg_port.sv
@@ -13,6 +13,7 @@ module pds_reg_port (
   // CORE CLOCK DOMAIN
   input  logic        clk_core,
   input  logic        core_reset_n,
+  input  logic        core_reset_reg_n,     // the core reset on clk_reg
   input  logic        scan_en,
   output logic        access_start,
   output logic        access_write,
@@ -36,15 +37,27 @@ module pds_reg_port (
   );
 
   // REQUEST REGISTER
-  // The request is registered on clk_reg before it crosses, so that a register port reset
-  // drops it and the core sees a clean level.
+  // The request that crosses to the core falls when the port takes the acknowledge, so that a
+  // core reset after that edge cannot start the access again. A new request waits until the
+  // core has dropped the acknowledge of the last one.
   logic request;
+  logic request_next;
+  logic answered;
+  logic answered_next;
+  logic acknowledge_seen;
+  logic acknowledge_take;
+
+  assign acknowledge_take = request & acknowledge_seen & core_reset_reg_n;
+  assign answered_next = acknowledge_take | (answered & (reg_req | acknowledge_seen));
+  assign request_next = reg_req & ~answered_next & (request | ~acknowledge_seen);
 
   always_ff @(posedge clk_reg) begin
     if (!reset_sync_n) begin
       request <= 1'b0;
+      answered <= 1'b0;
     end else begin
-      request <= reg_req;
+      request <= request_next;
+      answered <= answered_next;
     end
   end
 
@@ -56,7 +69,7 @@ module pds_reg_port (
   logic [5:0] request_word;
   logic [31:0] request_wdata;
 
-  assign request_load = reg_req & !request;
+  assign request_load = request_next & !request;
 
   pds_clock_gate u_request_gate (
     .clk         (clk_reg),
@@ -128,34 +141,28 @@ module pds_reg_port (
   assign unused_byte_address = ^reg_addr[1:0];
 
   // ACKNOWLEDGE SIDE
-  // The read data are held in the core until the request falls, and are taken on clk_reg at
-  // the first cycle that the synchronized acknowledge is seen.
-  logic acknowledge_seen;
-  logic acknowledge_q;
+  // An acknowledge is taken only while the core is out of reset, and its synchronizer is
+  // cleared by a core reset, so that an acknowledge dropped by the reset is never taken. The
+  // read data are held in the core until the next access and are taken with the acknowledge.
+  logic acknowledge_reset_n;
   logic [31:0] read_data;
 
+  assign acknowledge_reset_n = reset_sync_n & core_reset_reg_n;
+
   pds_sync u_acknowledge_sync (
     .clk      (clk_reg),
-    .reset_n  (reset_sync_n),
+    .reset_n  (acknowledge_reset_n),
     .data_in  (acknowledge),
     .data_out (acknowledge_seen)
   );
 
   always_ff @(posedge clk_reg) begin
-    if (!reset_sync_n) begin
-      acknowledge_q <= 1'b0;
-    end else begin
-      acknowledge_q <= acknowledge_seen;
-    end
-  end
-
-  always_ff @(posedge clk_reg) begin
-    if (acknowledge_seen && !acknowledge_q) begin
+    if (acknowledge_take) begin
       read_data <= access_rdata;
     end
   end
 
-  assign reg_ack = reg_reset_n & acknowledge_q;
+  assign reg_ack = reg_reset_n & answered;
   assign reg_rdata = read_data & {32{reg_ack}};
 
 endmodule
diff --git a/rtl/pds_regs.sv b/rtl/pds_regs.sv
index cd84d47..aabf4ee 100644
--- a/rtl/pds_regs.sv
+++ b/rtl/pds_regs.sv
@@ -109,13 +109,15 @@ module pds_regs
     end
   end
 
+  // A write of RETAIN raises the tick and the off level together for one cycle, which the
+  // slices take as a restart of every age. Without retention no tick is sent.
   always_ff @(posedge clk_core) begin
     if (!reset_n) begin
       retain_tick <= 1'b0;
       retain_off <= 1'b0;
     end else begin
-      retain_tick <= period_end && !retain_restart;
-      retain_off <= retain_time == 16'd0;
+      retain_tick <= retain_restart || (period_end && retain_time != 16'd0);
+      retain_off <= retain_restart || retain_time == 16'd0;
     end
   end
 
@@ -185,13 +187,17 @@ module pds_regs
     if (!reset_n) begin
       read_stage <= 1'b0;
       access_done <= 1'b0;
-      access_rdata <= 32'd0;
     end else begin
       read_stage <= access_start;
       access_done <= read_stage;
-      if (read_stage) begin
-        access_rdata <= access_write ? 32'd0 : read_value;
-      end
+    end
+  end
+
+  // The read data have no reset, so that a core reset never changes them while the register
+  // port may be taking them.
+  always_ff @(posedge clk_core) begin
+    if (read_stage) begin
+      access_rdata <= access_write ? 32'd0 : read_value;
     end
   end
 
diff --git a/tb/pds_repair_tb.sv b/tb/pds_repair_tb.sv
new file mode 100644
index 0000000..c7f0ad5
--- /dev/null
+++ b/tb/pds_repair_tb.sv
@@ -0,0 +1,778 @@
+`timescale 1ns / 1ps
+module pds_repair_tb;
+  import pds_tb_pkg::*;
+
+  localparam real SAMPLE_LEAD = 0.1;     // outputs are judged this long before a rising edge
+  localparam real DRIVE_DELAY = 0.1;     // inputs change this long after a rising edge
+  localparam int PAYLOAD_BITS = 1056;
+  localparam int RESET_CYCLES = 60;
+  localparam int SWEEP_EXTRA = 10;       // reset offsets swept past the undisturbed acknowledge
+  localparam int FILL = 119;
+  localparam int IDLE_AFTER_CLOSE = 2148;
+  localparam int LOOKUP_EDGE = 4;        // acceptance edge to the lookup register
+  localparam int MAX_LATENCY = 14;
+  localparam int RETAIN_LONG = 16;
+  localparam int RETAIN_LONG_CYCLES = RETAIN_LONG * RETAIN_UNIT;
+
+  // CLOCKS AND RESETS
+  real period_ns = 1.176;
+  real mac_period_ns = 1.28;
+  real reg_period_ns = 10.0;
+  logic clk_core = 1'b0;
+  logic clk_mac = 1'b0;
+  logic clk_reg = 1'b0;
+  logic rst_core_n = 1'b0;
+  logic rst_reg_n = 1'b0;
+
+  // PORTS
+  logic hdr_valid;
+  wire hdr_ready;
+  logic [31:0] hdr_src_addr;
+  logic [15:0] hdr_src_pdc;
+  logic [15:0] hdr_dst_pdc;
+  logic [31:0] hdr_psn;
+  logic [7:0] hdr_psn_offset;
+  logic [1:0] hdr_mode;
+  logic hdr_open;
+  logic hdr_close;
+  logic [15:0] hdr_tag;
+  wire dec_valid;
+  wire [15:0] dec_tag;
+  wire [2:0] dec_code;
+  wire [8:0] dec_pdc;
+  logic evt_valid;
+  wire evt_ready;
+  logic [31:0] evt_src_addr;
+  logic [15:0] evt_src_pdc;
+  logic evt_op;
+  wire ack_valid;
+  logic ack_ready;
+  wire [31:0] ack_src_addr;
+  wire [15:0] ack_src_pdc;
+  wire [8:0] ack_pdc;
+  wire [31:0] ack_psn;
+  wire [2:0] ack_reason;
+  wire [3:0] ack_sack_base;
+  wire [31:0] ack_sack;
+  wire cls_valid;
+  logic cls_ready;
+  wire [31:0] cls_src_addr;
+  wire [15:0] cls_src_pdc;
+  wire [8:0] cls_pdc;
+  wire cls_reason;
+  logic reg_req;
+  logic reg_write;
+  logic [7:0] reg_addr;
+  logic [31:0] reg_wdata;
+  wire reg_ack;
+  wire [31:0] reg_rdata;
+  logic [PAYLOAD_BITS-1:0] pld_in;
+  wire [PAYLOAD_BITS-1:0] pld_out;
+
+  pds dut (
+    .clk_core       (clk_core),
+    .clk_mac        (clk_mac),
+    .clk_reg        (clk_reg),
+    .rst_core_n     (rst_core_n),
+    .rst_reg_n      (rst_reg_n),
+    .hdr_valid      (hdr_valid),
+    .hdr_ready      (hdr_ready),
+    .hdr_src_addr   (hdr_src_addr),
+    .hdr_src_pdc    (hdr_src_pdc),
+    .hdr_dst_pdc    (hdr_dst_pdc),
+    .hdr_psn        (hdr_psn),
+    .hdr_psn_offset (hdr_psn_offset),
+    .hdr_mode       (hdr_mode),
+    .hdr_open       (hdr_open),
+    .hdr_close      (hdr_close),
+    .hdr_tag        (hdr_tag),
+    .dec_valid      (dec_valid),
+    .dec_tag        (dec_tag),
+    .dec_code       (dec_code),
+    .dec_pdc        (dec_pdc),
+    .evt_valid      (evt_valid),
+    .evt_ready      (evt_ready),
+    .evt_src_addr   (evt_src_addr),
+    .evt_src_pdc    (evt_src_pdc),
+    .evt_op         (evt_op),
+    .ack_valid      (ack_valid),
+    .ack_ready      (ack_ready),
+    .ack_src_addr   (ack_src_addr),
+    .ack_src_pdc    (ack_src_pdc),
+    .ack_pdc        (ack_pdc),
+    .ack_psn        (ack_psn),
+    .ack_reason     (ack_reason),
+    .ack_sack_base  (ack_sack_base),
+    .ack_sack       (ack_sack),
+    .cls_valid      (cls_valid),
+    .cls_ready      (cls_ready),
+    .cls_src_addr   (cls_src_addr),
+    .cls_src_pdc    (cls_src_pdc),
+    .cls_pdc        (cls_pdc),
+    .cls_reason     (cls_reason),
+    .reg_req        (reg_req),
+    .reg_write      (reg_write),
+    .reg_addr       (reg_addr),
+    .reg_wdata      (reg_wdata),
+    .reg_ack        (reg_ack),
+    .reg_rdata      (reg_rdata),
+    .pld_in         (pld_in),
+    .pld_out        (pld_out),
+    .scan_en        (1'b0),
+    .scan_in        ('0),
+    .scan_out       ()
+  );
+
+  // CASES AND MISMATCHES
+  string test_name = "reg_core_reset";
+  string current_case = "setup";
+  string case_names[$];
+  int case_errors[string];
+  int errors = 0;
+
+  function automatic void add_case(string name);
+    if (!case_errors.exists(name)) begin
+      case_names.push_back(name);
+      case_errors[name] = 0;
+    end
+  endfunction
+
+  function automatic void open_case(string name);
+    current_case = name;
+    add_case(name);
+  endfunction
+
+  function automatic void fail(string name, string text);
+    add_case(name);
+    case_errors[name]++;
+    errors++;
+    $display("MISMATCH %s, case %s: %s (at %0.3f ns)", test_name, name, text, $realtime);
+  endfunction
+
+  function automatic void mismatch(string text);
+    fail(current_case, text);
+  endfunction
+
+  function automatic void expect_equal(string what, longint unsigned seen, longint unsigned expected);
+    if (seen != expected) mismatch($sformatf("%s is %0h, expected %0h", what, seen, expected));
+  endfunction
+
+  // CLOCK GENERATION
+  initial begin
+    if ($value$plusargs("period_ns=%f", period_ns)) begin
+    end
+    forever begin
+      #(period_ns / 2.0);
+      clk_core = ~clk_core;
+    end
+  end
+
+  initial begin
+    forever begin
+      #(mac_period_ns / 2.0);
+      clk_mac = ~clk_mac;
+    end
+  end
+
+  initial begin
+    forever begin
+      #(reg_period_ns / 2.0);
+      clk_reg = ~clk_reg;
+    end
+  end
+
+  int core_edge = 0;                     // clk_core rising edges so far
+
+  always @(posedge clk_core) begin
+    core_edge++;
+  end
+
+  // REGISTER PORT MONITOR
+  bit reg_judged = 0;
+  bit reg_ack_before = 0;
+  bit reg_req_before = 0;
+  bit core_reset_before = 0;
+  bit ack_flagged = 0;                   // the continuous checks already reported this clk_reg cycle
+  real ack_rise_time = -1.0;             // first rise of reg_ack since the bench cleared it
+  int ack_rise_edge = 0;
+
+  always @(posedge reg_ack) begin
+    if (reg_judged) begin
+      if (ack_rise_time < 0.0) begin
+        ack_rise_time = $realtime;
+        ack_rise_edge = core_edge;
+      end
+      if (!rst_core_n) begin
+        mismatch("reg_ack rose while rst_core_n is low");
+        ack_flagged = 1;
+      end
+    end
+  end
+
+  always @(negedge reg_ack) begin
+    if (reg_judged && rst_reg_n && reg_req) begin
+      mismatch("reg_ack fell while reg_req is high");
+      ack_flagged = 1;
+    end
+  end
+
+  initial begin : register_monitor
+    forever begin
+      @(negedge clk_reg);
+      #(reg_period_ns / 2.0 - 0.5);
+      if (reg_judged && rst_reg_n) begin
+        if (!reg_ack && reg_rdata != 0) mismatch($sformatf("reg_rdata is %08h while reg_ack is low", reg_rdata));
+        if (reg_ack && !reg_ack_before && !reg_req) mismatch("reg_ack rose without a request");
+        if (!ack_flagged && reg_ack && !reg_ack_before && !rst_core_n && core_reset_before) begin
+          mismatch("reg_ack seen rising at a clk_reg edge with rst_core_n low");
+        end
+        if (!ack_flagged && !reg_ack && reg_ack_before && reg_req_before) mismatch("reg_ack seen falling at a clk_reg edge with reg_req high");
+      end
+      ack_flagged = 0;
+      reg_ack_before = reg_ack;
+      reg_req_before = reg_req;
+      core_reset_before = !rst_core_n;
+    end
+  end
+
+  // REGISTER ACCESS
+  event request_registered;
+  int request_edge = 0;                  // core edge count as reg_req rose
+  int registered_edge = 0;               // and at the clk_reg edge that took it
+  int answered_edge = 0;                 // and when the requester saw reg_ack
+
+  task automatic reg_access(input bit write, input bit [7:0] address, input bit [31:0] wdata,
+                            output bit [31:0] rdata, output bit done);
+    int waited;
+    done = 0;
+    rdata = '0;
+    @(posedge clk_reg);
+    #0.5;
+    reg_write = write;
+    reg_addr = address;
+    reg_wdata = wdata;
+    #0.5;
+    reg_req = 1;
+    request_edge = core_edge;
+    @(posedge clk_reg);
+    registered_edge = core_edge;
+    ->request_registered;
+
+    waited = 0;
+    forever begin
+      @(negedge clk_reg);
+      #(reg_period_ns / 2.0 - 0.5);
+      if (reg_ack) break;
+      waited++;
+      if (waited > 1000) begin
+        mismatch($sformatf("no reg_ack for the %s of %02h", write ? "write" : "read", address));
+        break;
+      end
+    end
+    if (reg_ack) begin
+      done = 1;
+      rdata = reg_rdata;
+      answered_edge = core_edge;
+      if (write) expect_equal($sformatf("reg_rdata of the write to %02h", address), rdata, 0);
+    end
+
+    @(posedge clk_reg);
+    #1;
+    reg_req = 0;
+    waited = 0;
+    while (done) begin
+      @(negedge clk_reg);
+      #(reg_period_ns / 2.0 - 0.5);
+      if (!reg_ack) break;
+      waited++;
+      if (waited > 200) begin
+        mismatch($sformatf("reg_ack stays high after the access to %02h", address));
+        break;
+      end
+    end
+  endtask
+
+  task automatic reg_read(input bit [7:0] address, output bit [31:0] value);
+    bit done;
+    reg_access(0, address, 0, value, done);
+  endtask
+
+  task automatic reg_write_word(input bit [7:0] address, input bit [31:0] value);
+    bit [31:0] ignored;
+    bit done;
+    reg_access(1, address, value, ignored, done);
+  endtask
+
+  task automatic reg_expect(input bit [7:0] address, input bit [31:0] expected, input string what);
+    bit [31:0] value;
+    reg_read(address, value);
+    expect_equal(what, value, expected);
+  endtask
+
+  function automatic bit [7:0] slice_counter_address(int slice, int n);
+    return 8'(8'h40 + 8'h20 * slice + 4 * n);
+  endfunction
+
+  // CORE SIDE
+  typedef struct {
+    bit [47:0] key;
+    bit [31:0] psn;
+    bit open_flag;
+    bit [15:0] tag;
+    bit [2:0] code;
+    bit [8:0] pdc;
+    string label;
+    int accepted;
+  } header_item_t;
+
+  typedef struct {
+    bit [47:0] key;
+    bit op;
+  } event_item_t;
+
+  header_item_t header_plan[$];
+  header_item_t decision_wait[$];
+  event_item_t event_plan[$];
+  cls_t close_records[$];
+  bit core_ready = 0;                    // hdr_ready seen high since the last core reset
+  int last_header_edge = 0;
+  int last_event_edge = 0;
+  bit [15:0] next_tag = 16'h0100;
+
+  function automatic void core_sample();
+    if (!rst_core_n) begin
+      core_ready = 0;
+      return;
+    end
+    if (hdr_ready) core_ready = 1;
+
+    if (hdr_valid && hdr_ready) begin
+      header_item_t item = header_plan.pop_front();
+      item.accepted = core_edge + 1;
+      last_header_edge = item.accepted;
+      decision_wait.push_back(item);
+    end
+    if (evt_valid && evt_ready) begin
+      void'(event_plan.pop_front());
+      last_event_edge = core_edge + 1;
+    end
+
+    if (dec_valid) begin
+      if (decision_wait.size() == 0) begin
+        mismatch($sformatf("decision tag %04h code %s pdc %03h with none expected", dec_tag, code_name(dec_code), dec_pdc));
+      end else begin
+        header_item_t item = decision_wait.pop_front();
+        if (dec_tag != item.tag || dec_code != item.code || dec_pdc != item.pdc) begin
+          fail(item.label, $sformatf("decision for key %012h (tag %04h) is tag %04h %s pdc %03h, expected %s pdc %03h",
+                                     item.key, item.tag, dec_tag, code_name(dec_code), dec_pdc,
+                                     code_name(item.code), item.pdc));
+        end
+        if (core_edge - item.accepted > MAX_LATENCY) begin
+          fail(item.label, $sformatf("decision for tag %04h came %0d cycles after acceptance", item.tag,
+                                     core_edge - item.accepted));
+        end
+      end
+    end
+    if (cls_valid && cls_ready) close_records.push_back(cls_t'({cls_src_addr, cls_src_pdc, cls_pdc, cls_reason}));
+  endfunction
+
+  function automatic void core_drive();
+    header_item_t h;
+    event_item_t e;
+    hdr_valid = rst_core_n && header_plan.size() != 0;
+    if (header_plan.size() != 0) begin
+      h = header_plan[0];
+      {hdr_src_addr, hdr_src_pdc} = h.key;
+      hdr_psn = h.psn;
+      hdr_open = h.open_flag;
+      hdr_tag = h.tag;
+    end
+    evt_valid = rst_core_n && event_plan.size() != 0;
+    if (event_plan.size() != 0) begin
+      e = event_plan[0];
+      {evt_src_addr, evt_src_pdc} = e.key;
+      evt_op = e.op;
+    end
+  endfunction
+
+  initial begin : core_loop
+    hdr_valid = 0;
+    evt_valid = 0;
+    {hdr_src_addr, hdr_src_pdc, hdr_dst_pdc, hdr_psn, hdr_psn_offset, hdr_mode, hdr_open, hdr_close, hdr_tag} = '0;
+    {evt_src_addr, evt_src_pdc, evt_op} = '0;
+    ack_ready = 1;
+    cls_ready = 1;
+    pld_in = '0;
+    forever begin
+      @(negedge clk_core);
+      #(period_ns / 2.0 - SAMPLE_LEAD);
+      core_sample();
+      @(posedge clk_core);
+      #(DRIVE_DELAY);
+      core_drive();
+    end
+  end
+
+  // Ordered headers with offset 0, so an open packet starts its context at its own PSN.
+  function automatic void send_header(bit [47:0] key, bit [31:0] psn, bit open_flag, bit [2:0] code, bit [8:0] pdc,
+                                      string label);
+    header_item_t item;
+    item.key = key;
+    item.psn = psn;
+    item.open_flag = open_flag;
+    item.tag = next_tag;
+    item.code = code;
+    item.pdc = pdc;
+    item.label = label;
+    item.accepted = 0;
+    next_tag++;
+    header_plan.push_back(item);
+  endfunction
+
+  function automatic void send_event(bit [47:0] key, bit op);
+    event_item_t item;
+    item.key = key;
+    item.op = op;
+    event_plan.push_back(item);
+  endfunction
+
+  task automatic cycles(int count);
+    repeat (count) @(posedge clk_core);
+  endtask
+
+  task automatic wait_until_edge(int edge_number);
+    while (core_edge < edge_number) @(posedge clk_core);
+  endtask
+
+  task automatic await_core_ready();
+    int waited = 0;
+    while (!core_ready) begin
+      @(posedge clk_core);
+      waited++;
+      if (waited > 1000) begin
+        mismatch("hdr_ready has not risen 1,000 cycles after the core reset");
+        return;
+      end
+    end
+  endtask
+
+  task automatic drain();
+    int waited = 0;
+    while (header_plan.size() != 0 || event_plan.size() != 0 || decision_wait.size() != 0) begin
+      @(posedge clk_core);
+      waited++;
+      if (waited > 5000) begin
+        mismatch($sformatf("%0d headers, %0d events and %0d decisions still outstanding", header_plan.size(),
+                           event_plan.size(), decision_wait.size()));
+        header_plan.delete();
+        event_plan.delete();
+        decision_wait.delete();
+        return;
+      end
+    end
+    cycles(4);
+  endtask
+
+  task automatic reset_all();
+    rst_core_n = 0;
+    rst_reg_n = 0;
+    reg_req = 0;
+    reg_write = 0;
+    reg_addr = 0;
+    reg_wdata = 0;
+    repeat (3) @(posedge clk_reg);
+    reg_judged = 1;
+    @(negedge clk_reg);
+    rst_reg_n = 1;
+    @(negedge clk_core);
+    rst_core_n = 1;
+    await_core_ready();
+  endtask
+
+  // REGISTER ACCESS ACROSS A CORE RESET
+  task automatic access_across_reset(int kind, int offset);
+    bit write = kind == 3;
+    bit [7:0] address = kind == 0 ? ADDR_ID : kind == 1 ? ADDR_CTRL : ADDR_RETAIN;
+    string kind_name = kind == 0 ? "read ID" : kind == 1 ? "read CTRL" : kind == 2 ? "read RETAIN" : "write RETAIN";
+    bit [31:0] value;
+    bit [31:0] retained;
+    bit done;
+    bit before_reset;
+    real fall_time;
+
+    open_case($sformatf("%s k=%0d", kind_name, offset));
+    reg_write_word(ADDR_CTRL, 32'h6);
+    reg_write_word(ADDR_RETAIN, 32'h33);
+    ack_rise_time = -1.0;
+
+    fork
+      reg_access(write, address, 32'h51, value, done);
+      // The reset falls just after the offset-th clk_core edge behind the edge that registers the
+      // request, or just after that edge itself for offset 0.
+      begin
+        @(request_registered);
+        repeat (offset) @(posedge clk_core);
+        #(DRIVE_DELAY);
+        rst_core_n = 0;
+        fall_time = $realtime;
+        repeat (RESET_CYCLES) @(posedge clk_core);
+        #(DRIVE_DELAY);
+        rst_core_n = 1;
+      end
+    join
+    await_core_ready();
+
+    // An acknowledge before the reset fell ends the access, and the reset then clears what it wrote.
+    before_reset = ack_rise_time >= 0.0 && ack_rise_time < fall_time;
+    if (done) begin
+      case (kind)
+        0: expect_equal("ID read", value, ID_VALUE);
+        1: expect_equal($sformatf("CTRL read (acknowledged %s the reset)", before_reset ? "before" : "after"), value,
+                        before_reset ? 32'h6 : CTRL_RESET);
+        2: expect_equal($sformatf("RETAIN read (acknowledged %s the reset)", before_reset ? "before" : "after"), value,
+                        before_reset ? 32'h33 : RETAIN_RESET);
+        default: begin
+        end
+      endcase
+    end
+    if (write) begin
+      reg_read(ADDR_RETAIN, retained);
+      expect_equal($sformatf("RETAIN after the write (acknowledged %s the reset)", before_reset ? "before" : "after"),
+                   retained, before_reset ? RETAIN_RESET : 32'h51);
+    end
+  endtask
+
+  task automatic test_reg_core_reset();
+    bit [31:0] value;
+    bit done;
+    int span;
+    reset_all();
+
+    // undisturbed access
+    open_case("undisturbed");
+    reg_write_word(ADDR_CTRL, 32'h6);
+    reg_write_word(ADDR_RETAIN, 32'h33);
+    ack_rise_time = -1.0;
+    reg_access(0, ADDR_ID, 0, value, done);
+    span = ack_rise_edge - registered_edge;
+    expect_equal("ID read", value, ID_VALUE);
+    reg_expect(ADDR_CTRL, 32'h6, "CTRL read");
+    reg_expect(ADDR_RETAIN, 32'h33, "RETAIN read");
+    $display("reg_core_reset: reg_ack rises %0d clk_core cycles after the clk_reg edge that registers the request",
+             span);
+
+    for (int kind = 0; kind < 4; kind++) begin
+      for (int offset = 0; offset <= span + SWEEP_EXTRA; offset++) begin
+        access_across_reset(kind, offset);
+      end
+    end
+  endtask
+
+  // RETENTION RESTART BY A RETAIN WRITE
+  random_source rng;
+  bit [127:0] sets_used [4];             // way-0 sets taken in each slice
+
+  // Keys whose way-0 sets differ within a slice all go to way 0, so no open packet is refused.
+  function automatic bit [47:0] new_key(int slice);
+    bit [47:0] key;
+    bit [15:0] hash;
+    forever begin
+      key = {rng.word(), 16'(rng.word())};
+      hash = key_hash(key);
+      if (int'(hash[1:0]) == slice && !sets_used[slice][hash[8:2]]) break;
+    end
+    sets_used[slice][hash[8:2]] = 1'b1;
+    return key;
+  endfunction
+
+  // A read's value was taken between its request and its acknowledge, which bounds the edge of
+  // a reclaim from both sides.
+  int last_zero[2];
+  int first_one[2];
+  bit stepped[2];
+
+  task automatic read_reclaimed(int i, int slice, string label, output bit [31:0] value);
+    reg_read(slice_counter_address(slice, COUNTER_RECLAIMED), value);
+    if (stepped[i]) return;
+    if (value == 0) begin
+      last_zero[i] = request_edge;
+    end else begin
+      stepped[i] = 1;
+      first_one[i] = answered_edge;
+      if (value != 1) fail(label, $sformatf("RECLAIMED is %0d, expected 1", value));
+    end
+  endtask
+
+  task automatic test_retain_restart();
+    int slices[2] = '{1, 2};             // the first also gets a late duplicate
+    bit [47:0] first_key[2];
+    string phase1[2];
+    string phase2[2];
+    int close_edge;
+    int write_request_edge;
+    int write_answer_edge;
+    int duplicate_edge;
+    int lower_from[2];
+    int upper_until[2];
+    bit [31:0] value;
+    bit done;
+
+    foreach (slices[i]) begin
+      phase1[i] = $sformatf("slice %0d phase 1", slices[i]);
+      phase2[i] = $sformatf("slice %0d phase 2", slices[i]);
+      open_case(phase1[i]);
+      open_case(phase2[i]);
+    end
+    open_case("setup");
+    reset_all();
+    reg_write_word(ADDR_RETAIN, 32'd1);
+
+    // fill
+    for (int n = 0; n < FILL; n++) begin
+      foreach (slices[i]) begin
+        bit [47:0] key = new_key(slices[i]);
+        if (n == 0) first_key[i] = key;
+        send_header(key, 32'd1000, 1, DELIVER, 9'({slices[i], 7'(n)}), "setup");
+      end
+    end
+    drain();
+
+    // retire index 0 and leave it alone
+    foreach (slices[i]) send_event(first_key[i], 1'b1);
+    drain();
+    close_edge = last_event_edge;
+    wait_until_edge(close_edge + 100);
+    foreach (slices[i]) begin
+      bit found = 0;
+      foreach (close_records[j]) begin
+        if (close_records[j].pdc == 9'({slices[i], 7'd0}) && close_records[j].reason == 1'b1) found = 1;
+      end
+      if (!found) fail("setup", $sformatf("no close record for slice %0d context 0", slices[i]));
+      reg_read(slice_counter_address(slices[i], COUNTER_RETIRED), value);
+      if (value != 1) fail("setup", $sformatf("slice %0d RETIRED is %0d, expected 1", slices[i], value));
+    end
+    wait_until_edge(close_edge + IDLE_AFTER_CLOSE);
+
+    // restart with T = 16,384 and run the reserve short
+    reg_access(1, ADDR_RETAIN, 32'(RETAIN_LONG), value, done);
+    write_request_edge = request_edge;
+    write_answer_edge = answered_edge;
+    $display("retain_restart: RETAIN = %0d requested %0d cycles after the retirement, acknowledge seen %0d cycles later",
+             RETAIN_LONG, write_request_edge - close_edge, write_answer_edge - write_request_edge);
+    foreach (slices[i]) begin
+      stepped[i] = 0;
+      last_zero[i] = write_request_edge;
+      first_one[i] = 0;
+      send_header(new_key(slices[i]), 32'd2000, 1, DELIVER, 9'({slices[i], 7'd119}), phase1[i]);
+      send_header(new_key(slices[i]), 32'd2000, 1, DELIVER, 9'({slices[i], 7'd120}), phase1[i]);
+    end
+    drain();
+    wait_until_edge(last_header_edge + 100);
+    foreach (slices[i]) send_header(new_key(slices[i]), 32'd3000, 1, DELIVER, 9'({slices[i], 7'd121}), phase1[i]);
+    drain();
+    foreach (slices[i]) begin
+      read_reclaimed(i, slices[i], phase1[i], value);
+      if (value != 0) fail(phase1[i], $sformatf("RECLAIMED is %0d %0d cycles after the RETAIN write's acknowledge, expected 0",
+                                                value, answered_edge - write_answer_edge));
+    end
+    reg_read(ADDR_RETAIN, value);
+    if (value != RETAIN_LONG) fail("setup", $sformatf("RETAIN reads %0h", value));
+
+    // late duplicate
+    send_header(first_key[0], 32'd1000, 0, DROP_DUP, 9'({slices[0], 7'd0}), phase1[0]);
+    drain();
+    duplicate_edge = last_header_edge;
+    foreach (slices[i]) begin
+      read_reclaimed(i, slices[i], phase1[i], value);
+      if (value != 0) fail(phase1[i], $sformatf("RECLAIMED is %0d at the end of the case, expected 0", value));
+    end
+    $display("retain_restart: phase 1 ended %0d cycles after the RETAIN write's acknowledge",
+             core_edge - write_answer_edge);
+
+    // reserve kept short
+    lower_from[0] = (write_request_edge > duplicate_edge ? write_request_edge : duplicate_edge) + RETAIN_LONG_CYCLES;
+    upper_until[0] = (write_answer_edge > duplicate_edge + LOOKUP_EDGE ? write_answer_edge : duplicate_edge + LOOKUP_EDGE)
+                     + 2 * RETAIN_LONG_CYCLES + 8 + RECLAIM_BOUND;
+    lower_from[1] = write_request_edge + RETAIN_LONG_CYCLES;
+    upper_until[1] = write_answer_edge + 2 * RETAIN_LONG_CYCLES + 8 + RECLAIM_BOUND;
+    while (!(stepped[0] && stepped[1]) && core_edge < upper_until[0] + 400 && core_edge < upper_until[1] + 400) begin
+      foreach (slices[i]) begin
+        if (!stepped[i]) read_reclaimed(i, slices[i], phase2[i], value);
+      end
+    end
+    foreach (slices[i]) begin
+      string reference = i == 0 ? "the later of the RETAIN write and the late duplicate" : "the RETAIN write";
+      if (!stepped[i]) begin
+        fail(phase2[i], $sformatf("RECLAIMED still 0 at %0d cycles after the RETAIN write's acknowledge, bound 2T + 8 + %0d after %s",
+                                  core_edge - write_answer_edge, RECLAIM_BOUND, reference));
+        continue;
+      end
+      $display("retain_restart: slice %0d RECLAIMED stepped between %0d and %0d cycles after the RETAIN write's acknowledge (T = %0d)",
+               slices[i], last_zero[i] - write_answer_edge, first_one[i] - write_answer_edge, RETAIN_LONG_CYCLES);
+      if (first_one[i] < lower_from[i]) begin
+        fail(phase2[i], $sformatf("context 0 reclaimed by %0d cycles after the RETAIN write's acknowledge, sooner than T after %s",
+                                  first_one[i] - write_answer_edge, reference));
+      end
+      if (last_zero[i] > upper_until[i]) begin
+        fail(phase2[i], $sformatf("context 0 reclaimed after %0d cycles after the RETAIN write's acknowledge, later than 2T + 8 + %0d after %s",
+                                  last_zero[i] - write_answer_edge, RECLAIM_BOUND, reference));
+      end
+    end
+
+    // reclaimed context gone
+    if (stepped[0]) begin
+      send_header(first_key[0], 32'd1000, 0, NO_CONTEXT, 9'd0, phase2[0]);
+      drain();
+    end
+  endtask
+
+  // RUN SELECTION
+  initial begin : watchdog
+    real limit_us;
+    limit_us = 400.0;
+    if ($value$plusargs("limit_us=%f", limit_us)) begin
+    end
+    #(limit_us * 1000.0);
+    $display("MISMATCH %s: still running after %0.0f us", test_name, limit_us);
+    $fatal(1, "%s: watchdog expired in case %s", test_name, current_case);
+  end
+
+  initial begin : main
+    int failed;
+    string failed_list;
+    if ($value$plusargs("test=%s", test_name)) begin
+    end
+    rng = new(64'h0000_5eed_0000_0001);
+    reg_req = 0;
+    reg_write = 0;
+    reg_addr = 0;
+    reg_wdata = 0;
+    #0.1;
+    $display("run %s at a clk_core period of %0.3f ns", test_name, period_ns);
+    case (test_name)
+      "reg_core_reset": test_reg_core_reset();
+      "retain_restart": test_retain_restart();
+      default: mismatch($sformatf("unknown test %s", test_name));
+    endcase
+
+    failed = 0;
+    failed_list = "";
+    foreach (case_names[i]) begin
+      if (case_errors[case_names[i]] != 0) begin
+        failed++;
+        if (failed <= 8) failed_list = {failed_list, failed == 1 ? "" : "; ", case_names[i]};
+      end
+    end
+    if (failed > 8) failed_list = {failed_list, "; ..."};
+    $display("run %s: %0d cases, %0d failed, %0d mismatches, %0d clk_core cycles", test_name, case_names.size(), failed,
+             errors, core_edge);
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL");
+      $error("%s: %0d of %0d cases failed: %s", test_name, failed, case_names.size(), failed_list);
+    end
+    $finish;
+  end
+
+endmodule
