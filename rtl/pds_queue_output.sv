// Prefetch and output registers behind a macro queue, streaming one record a cycle.
module pds_queue_output #(
  parameter int WIDTH = 128
) (
  input  logic             clk_core,
  input  logic             reset_n,
  input  logic             port_reset_n,          // synchronizer output, falls at once with the reset
  input  logic             scan_en,

  // MACRO READ
  input  logic             queue_filled,          // the macro holds a record not yet read
  output logic             read_issue,
  input  logic [WIDTH-1:0] read_data,             // record of the read issued at the last edge

  // PORT
  output logic             out_valid,
  output logic [WIDTH-1:0] out_record,
  input  logic             out_ready,

  // OCCUPANCY
  output logic [1:0]       held                   // records read from the macro and not yet taken
);

  logic             read_pending;
  logic             prefetch_valid;
  logic [WIDTH-1:0] prefetch_record;
  logic [WIDTH-1:0] out_data;
  logic             take;
  logic             out_free;
  logic             out_load;
  logic             prefetch_load;
  logic [1:0]       held_after;
  logic             out_clk;
  logic             prefetch_clk;

  assign take = out_valid & out_ready;
  assign out_free = !out_valid | take;
  assign out_load = out_free & (prefetch_valid | read_pending);
  assign prefetch_load = read_pending & !(out_free & !prefetch_valid);

  // READ ISSUE
  // A read is issued only when the record it returns at the next edge has a register to go
  // to, so the macro's read data need not be held.
  assign held_after = 2'(out_valid) + 2'(prefetch_valid) + 2'(read_pending) - 2'(take);
  assign read_issue = queue_filled && held_after <= 2'd1;
  assign held = 2'(out_valid) + 2'(prefetch_valid) + 2'(read_pending);

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      prefetch_valid <= 1'b0;
    end else begin
      read_pending <= read_issue;
      prefetch_valid <= prefetch_load | (prefetch_valid & !out_free);
    end
  end

  // The output valid also clears at the first edge of a reset, as it masks the record at
  // the port.
  always_ff @(posedge clk_core) begin
    if (!reset_n || !port_reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_load | (out_valid & !take);
    end
  end

  // RECORDS
  pds_clock_gate u_prefetch_gate (
    .clk         (clk_core),
    .enable      (prefetch_load),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    prefetch_record <= read_data;
  end

  pds_clock_gate u_out_gate (
    .clk         (clk_core),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= prefetch_valid ? prefetch_record : read_data;
  end

  // The fields read zero while no record is shown.
  assign out_record = out_data & {WIDTH{out_valid}};

  // CHECKS
  prefetch_not_overwritten : assert property (@(posedge clk_core) disable iff (!reset_n)
    prefetch_load |-> !(prefetch_valid && !out_free));

endmodule
