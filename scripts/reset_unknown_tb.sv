// Four-state run of the top from reset through a short burst of traffic, counting unknown control outputs.
module reset_unknown_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import pds_pkg::*;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_mac = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;

  always #0.588 clk_core = ~clk_core;
  always #0.640 clk_mac = ~clk_mac;
  always #5.000 clk_reg = ~clk_reg;

  // PORTS
  logic                       hdr_valid = 1'b0;
  wire                        hdr_ready;
  logic [31:0]                hdr_src_addr = '0;
  logic [15:0]                hdr_src_pdc = '0;
  logic [15:0]                hdr_dst_pdc = '0;
  logic [31:0]                hdr_psn = '0;
  logic [7:0]                 hdr_psn_offset = '0;
  logic [1:0]                 hdr_mode = '0;
  logic                       hdr_open = 1'b0;
  logic                       hdr_close = 1'b0;
  logic [15:0]                hdr_tag = '0;
  wire                        dec_valid;
  wire  [15:0]                dec_tag;
  wire  [2:0]                 dec_code;
  wire  [8:0]                 dec_pdc;
  logic                       evt_valid = 1'b0;
  wire                        evt_ready;
  logic [31:0]                evt_src_addr = '0;
  logic [15:0]                evt_src_pdc = '0;
  logic                       evt_op = 1'b0;
  wire                        ack_valid;
  logic                       ack_ready = 1'b0;
  wire  [31:0]                ack_src_addr;
  wire  [15:0]                ack_src_pdc;
  wire  [8:0]                 ack_pdc;
  wire  [31:0]                ack_psn;
  wire  [2:0]                 ack_reason;
  wire  [3:0]                 ack_sack_base;
  wire  [31:0]                ack_sack;
  wire                        cls_valid;
  logic                       cls_ready = 1'b0;
  wire  [31:0]                cls_src_addr;
  wire  [15:0]                cls_src_pdc;
  wire  [8:0]                 cls_pdc;
  wire                        cls_reason;
  logic                       reg_req = 1'b0;
  logic                       reg_write = 1'b0;
  logic [7:0]                 reg_addr = '0;
  logic [31:0]                reg_wdata = '0;
  wire                        reg_ack;
  wire  [31:0]                reg_rdata;
  logic [PAYLOAD_BITS-1:0]    pld_in = '0;
  wire  [PAYLOAD_BITS-1:0]    pld_out;
  logic                       scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  wire  [TOP_SCAN_CHAINS-1:0] scan_out;

  pds dut (.*);

  // WATCH
  // Checking starts in the fourth core cycle of the reset, since the outputs
  // fall with the reset itself.
  bit watching = 1'b0;
  bit traffic = 1'b0;
  int unsigned core_samples;
  int unsigned register_samples;
  int unsigned unknown;
  int unsigned decisions;
  int unsigned acknowledgments;
  int unsigned closes;
  int unsigned register_acks;

  always @(negedge clk_core) begin
    if (watching) begin
      core_samples++;
      if ($isunknown({hdr_ready, evt_ready, dec_valid, ack_valid, cls_valid})) begin
        unknown++;
        if (unknown <= 10) begin
          $display("UNKNOWN %0.3f ns hdr_ready=%b evt_ready=%b dec_valid=%b ack_valid=%b cls_valid=%b", $realtime,
                   hdr_ready, evt_ready, dec_valid, ack_valid, cls_valid);
        end
      end
      decisions += (dec_valid === 1'b1);
    end
  end

  always @(negedge clk_reg) begin
    if (watching) begin
      register_samples++;
      if ($isunknown(reg_ack)) begin
        unknown++;
        if (unknown <= 10) begin
          $display("UNKNOWN %0.3f ns reg_ack=%b", $realtime, reg_ack);
        end
      end
    end
  end

  // CORE TRAFFIC
  // Headers and events from eight sources, held until taken; the receiver
  // takes records in three cycles of four.
  logic header_taken;
  logic event_taken;

  always @(posedge clk_core) begin
    header_taken <= hdr_valid && hdr_ready;
    event_taken <= evt_valid && evt_ready;
    acknowledgments += (ack_valid && ack_ready);
    closes += (cls_valid && cls_ready);
  end

  always @(negedge clk_core) begin
    if (traffic) begin
      if (header_taken || !hdr_valid) begin
        hdr_valid <= $urandom_range(3) != 0;
        hdr_src_addr <= 32'h0a00_0000 + $urandom_range(7);
        hdr_src_pdc <= 16'h0100;
        hdr_dst_pdc <= $urandom;
        hdr_psn <= 32'd1000 + $urandom_range(15);
        hdr_psn_offset <= $urandom_range(3);
        hdr_mode <= $urandom_range(3);
        hdr_open <= $urandom_range(1);
        hdr_close <= $urandom_range(15) == 0;
        hdr_tag <= $urandom;
      end
      if (event_taken || !evt_valid) begin
        evt_valid <= $urandom_range(7) == 0;
        evt_src_addr <= 32'h0a00_0000 + $urandom_range(7);
        evt_src_pdc <= 16'h0100;
        evt_op <= $urandom_range(1);
      end
      ack_ready <= $urandom_range(3) != 0;
      cls_ready <= $urandom_range(3) != 0;
      pld_in <= {PAYLOAD_BITS / 32{$urandom}};
    end
  end

  // REGISTER ACCESSES
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data);
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    for (int cycle = 0; cycle < 40 && reg_ack !== 1'b1; cycle++) begin
      @(negedge clk_reg);
    end
    register_acks += (reg_ack === 1'b1);
    reg_req = 1'b0;
    for (int cycle = 0; cycle < 40 && reg_ack !== 1'b0; cycle++) begin
      @(negedge clk_reg);
    end
  endtask

  // SEQUENCE
  // The resets fall before the first clock edge rather than start low, so
  // that the synchronizers see them fall as they would at power-up.
  initial begin
    #0.1;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (4) @(negedge clk_core);
    watching = 1'b1;
    repeat (20) @(negedge clk_core);
    rst_reg_n = 1'b1;
    rst_core_n = 1'b1;
    traffic = 1'b1;
    fork
      repeat (600) @(negedge clk_core);
      begin
        access(1'b0, 8'h00, '0);
        access(1'b1, 8'h04, 32'h2);
        access(1'b0, 8'h08, '0);
      end
    join
    $display("RESULT core_samples=%0d register_samples=%0d unknown=%0d decisions=%0d acknowledgments=%0d closes=%0d register_acks=%0d",
             core_samples, register_samples, unknown, decisions, acknowledgments, closes, register_acks);
    $finish;
  end
endmodule
