// Acknowledgment queue of 128 records in two macros, and the acknowledgment port.
module pds_ack_queue (
  input  logic         clk_core,
  input  logic         reset_n,
  input  logic         port_reset_n,        // synchronizer output, falls at once with the reset
  input  logic         scan_en,

  // SKID HEAD
  input  logic         skid_valid,
  input  logic [127:0] skid_record,
  output logic         skid_pop,
  input  logic [3:0]   skid_used,

  // PORT
  output logic         ack_valid,
  input  logic         ack_ready,
  output logic [31:0]  ack_src_addr,
  output logic [15:0]  ack_src_pdc,
  output logic [8:0]   ack_pdc,
  output logic [31:0]  ack_psn,
  output logic [2:0]   ack_reason,
  output logic [3:0]   ack_sack_base,
  output logic [31:0]  ack_sack,

  // OCCUPANCY
  output logic [7:0]   used,                // skid and macro entries, for the space reservation
  output logic [7:0]   entries,             // records not yet taken, at most the queue's size
  output logic         taken
);

  // POINTERS
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [7:0] macro_used;
  logic       macro_full;
  logic       read_issue;

  // The steps are formed from the registers alone, since the read issue follows the port's
  // ready late in the cycle.
  logic [7:0] write_pointer_step;
  logic [7:0] read_pointer_step;

  assign write_pointer_step = write_pointer + 8'd1;
  assign read_pointer_step = read_pointer + 8'd1;
  assign macro_used = write_pointer - read_pointer;
  assign macro_full = macro_used[7];
  assign skid_pop = skid_valid & !macro_full;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
    end else begin
      if (skid_pop) begin
        write_pointer <= write_pointer_step;
      end
      if (read_issue) begin
        read_pointer <= read_pointer_step;
      end
    end
  end

  // MACROS
  logic [127:0] read_record;

  pds_sram_128x64 u_ack_queue_low (
    .clk           (clk_core),
    .read_enable   (read_issue),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_record[63:0]),
    .write_enable  (skid_pop),
    .write_address (write_pointer[6:0]),
    .write_data    (skid_record[63:0])
  );

  pds_sram_128x64 u_ack_queue_high (
    .clk           (clk_core),
    .read_enable   (read_issue),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_record[127:64]),
    .write_enable  (skid_pop),
    .write_address (write_pointer[6:0]),
    .write_data    (skid_record[127:64])
  );

  // OUTPUT STAGE
  logic         out_valid;
  logic [127:0] out_record;
  logic [1:0]   out_held;

  pds_queue_output #(
    .WIDTH (128)
  ) u_output (
    .clk_core     (clk_core),
    .reset_n      (reset_n),
    .port_reset_n (port_reset_n),
    .scan_en      (scan_en),
    .queue_filled (macro_used != 8'd0),
    .read_issue   (read_issue),
    .read_data    (read_record),
    .out_valid    (out_valid),
    .out_record   (out_record),
    .out_ready    (ack_ready),
    .held         (out_held)
  );

  assign ack_valid = port_reset_n & out_valid;
  assign {ack_src_addr, ack_src_pdc, ack_pdc, ack_psn, ack_reason, ack_sack_base, ack_sack} = out_record;

  // OCCUPANCY
  assign used = 8'(skid_used) + macro_used;
  logic [8:0] waiting;

  assign waiting = 9'(used) + 9'(out_held);
  assign entries = waiting > 9'd128 ? 8'd128 : waiting[7:0];

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      taken <= 1'b0;
    end else begin
      taken <= ack_valid & ack_ready;
    end
  end

endmodule
