// Four-phase register port on clk_reg and its crossing into clk_core.
module pds_reg_port (
  // REGISTER CLOCK DOMAIN
  input  logic        clk_reg,
  input  logic        reg_reset_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CORE CLOCK DOMAIN
  input  logic        clk_core,
  input  logic        core_reset_n,
  input  logic        scan_en,
  output logic        access_start,
  output logic        access_write,
  output logic [5:0]  access_word,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // REGISTER DOMAIN RESET
  // reg_reset_n asserts between clock edges and only gates the outputs. The registers take a
  // copy that asserts two clk_reg edges later, so that a reset falling near an edge never
  // resets some of them at that edge and others at the next.
  logic reset_sync_n;

  pds_sync u_reset_sync (
    .clk      (clk_reg),
    .reset_n  (1'b1),
    .data_in  (reg_reset_n),
    .data_out (reset_sync_n)
  );

  // REQUEST REGISTER
  // The request is registered on clk_reg before it crosses, so that a register port reset
  // drops it and the core sees a clean level.
  logic request;

  always_ff @(posedge clk_reg) begin
    if (!reset_sync_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  // Direction, word and data are taken at the edge where the request is registered, so the
  // core writes what came with that request even if the pins change as a reset falls.
  logic request_load;
  logic request_clk;
  logic request_write;
  logic [5:0] request_word;
  logic [31:0] request_wdata;

  assign request_load = reg_req & !request;

  pds_clock_gate u_request_gate (
    .clk         (clk_reg),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= reg_write;
    request_word <= reg_addr[7:2];
    request_wdata <= reg_wdata;
  end

  // CORE SIDE
  logic request_seen;
  logic busy;
  logic acknowledge;
  logic capture;
  logic capture_clk;

  pds_sync u_request_sync (
    .clk      (clk_core),
    .reset_n  (core_reset_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign capture = request_seen & !busy;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      busy <= 1'b0;
      access_start <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_start <= capture;
      if (capture) begin
        busy <= 1'b1;
      end
      if (access_done && request_seen) begin
        acknowledge <= 1'b1;
      end
      if ((access_done && !request_seen) || (acknowledge && !request_seen)) begin
        busy <= 1'b0;
        acknowledge <= 1'b0;
      end
    end
  end

  // The request's words are held while the request is high, so they are sampled only after
  // the synchronized request.
  pds_clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= request_write;
    access_word <= request_word;
    access_wdata <= request_wdata;
  end

  // Accesses are whole words.
  logic unused_byte_address;

  assign unused_byte_address = ^reg_addr[1:0];

  // ACKNOWLEDGE SIDE
  // The read data are held in the core until the request falls, and are taken on clk_reg at
  // the first cycle that the synchronized acknowledge is seen.
  logic acknowledge_seen;
  logic acknowledge_q;
  logic [31:0] read_data;

  pds_sync u_acknowledge_sync (
    .clk      (clk_reg),
    .reset_n  (reset_sync_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  always_ff @(posedge clk_reg) begin
    if (!reset_sync_n) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= acknowledge_seen;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (acknowledge_seen && !acknowledge_q) begin
      read_data <= access_rdata;
    end
  end

  assign reg_ack = reg_reset_n & acknowledge_q;
  assign reg_rdata = read_data & {32{reg_ack}};

endmodule
