// Close record skid, queue of 64 records in one macro, and the close port.
module pds_close_queue
  import pds_pkg::*;
#(
  parameter int SKID_DEPTH = 8
) (
  input  logic                    clk_core,
  input  logic                    reset_n,
  input  logic                    port_reset_n,  // synchronizer output, falls at once with the reset
  input  logic                    scan_en,

  // SLICE CLOSE RECORDS
  input  logic [SLICES-1:0]       slice_valid,
  input  logic [SLICES-1:0][31:0] slice_src_addr,
  input  logic [SLICES-1:0][15:0] slice_src_pdc,
  input  logic [SLICES-1:0][6:0]  slice_index,
  input  logic [SLICES-1:0]       slice_reason,

  // PORT
  output logic                    cls_valid,
  input  logic                    cls_ready,
  output logic [31:0]             cls_src_addr,
  output logic [15:0]             cls_src_pdc,
  output logic [8:0]              cls_pdc,
  output logic                    cls_reason,

  // OCCUPANCY
  output logic [7:0]              used,          // skid and macro entries, for the space reservation
  output logic [3:0]              skid_used,
  output logic [7:0]              entries,       // records not yet taken, at most the queue's size
  output logic                    taken
);

  localparam int RECORD_BITS = 58;

  // RECORD PACKING
  logic [SLICES-1:0][RECORD_BITS-1:0] record;

  for (genvar s = 0; s < SLICES; s++) begin : g_record
    assign record[s] = {slice_src_addr[s], slice_src_pdc[s], 2'(s), slice_index[s], slice_reason[s]};
  end

  // SKID
  logic                   skid_valid;
  logic [RECORD_BITS-1:0] skid_record;
  logic                   skid_pop;

  pds_merge_skid #(
    .WIDTH (RECORD_BITS),
    .DEPTH (SKID_DEPTH)
  ) u_skid (
    .clk_core     (clk_core),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .record_valid (slice_valid),
    .record       (record),
    .head_valid   (skid_valid),
    .head         (skid_record),
    .pop          (skid_pop),
    .used         (skid_used)
  );

  // POINTERS
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [6:0] macro_used;
  logic       macro_full;
  logic       read_issue;

  // The steps are formed from the registers alone, since the read issue follows the port's
  // ready late in the cycle.
  logic [6:0] write_pointer_step;
  logic [6:0] read_pointer_step;

  assign write_pointer_step = write_pointer + 7'd1;
  assign read_pointer_step = read_pointer + 7'd1;
  assign macro_used = write_pointer - read_pointer;
  assign macro_full = macro_used[6];
  assign skid_pop = skid_valid & !macro_full;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
    end else begin
      if (skid_pop) begin
        write_pointer <= write_pointer_step;
      end
      if (read_issue) begin
        read_pointer <= read_pointer_step;
      end
    end
  end

  // MACRO
  logic [63:0] read_word;

  pds_sram_64x64 u_close_queue_ram (
    .clk           (clk_core),
    .read_enable   (read_issue),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_word),
    .write_enable  (skid_pop),
    .write_address (write_pointer[5:0]),
    .write_data    ({6'd0, skid_record})
  );

  // OUTPUT STAGE
  logic                   out_valid;
  logic [RECORD_BITS-1:0] out_record;
  logic [1:0]             out_held;

  pds_queue_output #(
    .WIDTH (RECORD_BITS)
  ) u_output (
    .clk_core     (clk_core),
    .reset_n      (reset_n),
    .port_reset_n (port_reset_n),
    .scan_en      (scan_en),
    .queue_filled (macro_used != 7'd0),
    .read_issue   (read_issue),
    .read_data    (read_word[RECORD_BITS-1:0]),
    .out_valid    (out_valid),
    .out_record   (out_record),
    .out_ready    (cls_ready),
    .held         (out_held)
  );

  // The spare bits of the macro word are written as zero and never read back.
  logic unused_spare;

  assign unused_spare = ^read_word[63:RECORD_BITS];

  assign cls_valid = port_reset_n & out_valid;
  assign {cls_src_addr, cls_src_pdc, cls_pdc, cls_reason} = out_record;

  // OCCUPANCY
  assign used = 8'(skid_used) + 8'(macro_used);
  logic [7:0] waiting;

  assign waiting = used + 8'(out_held);
  assign entries = waiting > 8'd64 ? 8'd64 : waiting;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      taken <= 1'b0;
    end else begin
      taken <= cls_valid & cls_ready;
    end
  end

endmodule
