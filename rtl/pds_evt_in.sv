// Send-event port register and the hash of its source key.
module pds_evt_in
  import pds_pkg::*;
(
  input  logic        clk_core,
  input  logic        reset_n,
  input  logic        scan_en,

  // PORT
  input  logic        evt_valid,
  input  logic        evt_ready,
  input  logic [31:0] evt_src_addr,
  input  logic [15:0] evt_src_pdc,
  input  logic        evt_op,

  // HASH STAGE
  output logic        stage_valid,
  output logic [31:0] stage_src_addr,
  output logic [15:0] stage_src_pdc,
  output logic        stage_op,
  output logic [15:0] stage_hash
);

  logic [15:0] port_hash;
  logic [1:0]  stage_slice;

  logic accept;
  logic data_clk;

  assign accept = evt_valid & evt_ready;

  // PORT REGISTER
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= accept;
    end
  end

  pds_clock_gate u_data_gate (
    .clk         (clk_core),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    stage_slice <= port_hash[1:0];
    stage_src_addr <= evt_src_addr;
    stage_src_pdc <= evt_src_pdc;
    stage_op <= evt_op;
  end

  // HASH
  // The slice bits are hashed before the port register, where the port budget leaves room,
  // because the dispatch choice that follows them is the longest path of the top. The set
  // bits are hashed in the stage after.
  logic [15:0] stage_key_hash;

  logic        unused_hash_bits;

  assign port_hash = key_hash({evt_src_addr, evt_src_pdc});
  assign stage_key_hash = key_hash({stage_src_addr, stage_src_pdc});
  assign stage_hash = {stage_key_hash[15:2], stage_slice};
  assign unused_hash_bits = ^{port_hash[15:2], stage_key_hash[1:0]};

endmodule
