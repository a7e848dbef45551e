// The top's reset and register path up to the slices' counter write strobes.
module top_cone (
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic [7:0]  count_events,
  input  logic        header_accepted, event_accepted, ack_taken, close_taken, header_stall, all_init_done,
  input  logic [7:0]  ack_entries, close_entries,
  input  logic [3:1][31:0] other_rdata
);
  logic core_reset_n, core_register_reset_n, reg_reset_n;
  pds_reset_sync u_core_reset_sync (.clk(clk_core), .reset_in_n(rst_core_n), .reset_out_n(core_reset_n));
  pds_reset_sync u_core_register_reset_sync (.clk(clk_core), .reset_in_n(core_reset_n), .reset_out_n(core_register_reset_n));
  pds_reset_sync u_reg_reset_sync (.clk(clk_reg), .reset_in_n(rst_reg_n), .reset_out_n(reg_reset_n));

  logic access_start, access_write, access_done, reg_ack;
  logic [5:0] access_word;
  logic [31:0] access_wdata, access_rdata, reg_rdata;
  pds_reg_port u_reg_port (.clk_reg, .reg_reset_n, .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .clk_core, .core_reset_n(core_register_reset_n), .scan_en, .access_start, .access_write, .access_word,
    .access_wdata, .access_done, .access_rdata);

  logic [2:0] cnt_sel;
  logic [3:0] cnt_write;
  logic [31:0] cnt_wdata;
  logic [3:0][31:0] cnt_rdata;
  logic [7:0] ack_coalesce;
  logic retain_tick, retain_off;
  pds_regs u_regs (.clk_core, .reset_n(core_register_reset_n), .access_start, .access_write, .access_word,
    .access_wdata, .access_done, .access_rdata, .header_accepted, .event_accepted, .ack_taken, .close_taken,
    .header_stall, .all_init_done, .ack_entries, .close_entries, .ack_coalesce, .retain_tick, .retain_off,
    .cnt_sel, .cnt_write, .cnt_wdata, .cnt_rdata);

  assign cnt_rdata = '0;

  // power-up: rst_core_n is low until the first clk_core edge, as the specification requires a reset
  logic powered = 1'b0;
  always_ff @(posedge clk_core) powered <= 1'b1;

  // a write to any slice counter at a clk_core edge where the slice reset is low
  logic write_in_reset = 1'b0;
  logic write_in_reset_q = 1'b0;
  logic reset_next_n = 1'b0;
  always_ff @(posedge clk_core) begin
    write_in_reset <= powered && !core_register_reset_n && (|cnt_write);
    write_in_reset_q <= write_in_reset;
    reset_next_n <= core_register_reset_n;
  end

  always_comb begin
    assume (powered || !rst_core_n);
    // such a write is never at the last edge of a reset, so the edge after it clears that counter again
    assert (!(write_in_reset_q && reset_next_n));
    cover (write_in_reset_q);
  end
endmodule
