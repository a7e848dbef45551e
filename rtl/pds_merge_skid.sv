// Skid that takes up to two slice records a cycle, lower slice first, and gives one a cycle.
module pds_merge_skid
  import pds_pkg::*;
#(
  parameter int WIDTH = 128,
  parameter int DEPTH = 8
) (
  input  logic                         clk_core,
  input  logic                         reset_n,
  input  logic                         scan_en,

  // SLICE RECORDS
  input  logic [SLICES-1:0]            record_valid,
  input  logic [SLICES-1:0][WIDTH-1:0] record,

  // HEAD
  output logic                         head_valid,
  output logic [WIDTH-1:0]             head,
  input  logic                         pop,
  output logic [$clog2(DEPTH):0]       used
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;

  // ORDER BY SLICE
  logic [SLICES-1:0] first_select;
  logic [SLICES-1:0] second_select;
  logic [WIDTH-1:0]  first_record;
  logic [WIDTH-1:0]  second_record;
  logic              first_valid;
  logic              second_valid;

  assign first_select = record_valid & ~(record_valid - SLICES'(1));
  assign second_select = record_valid & ~first_select;
  assign first_valid = |record_valid;
  assign second_valid = |second_select;

  always_comb begin
    first_record = '0;
    second_record = '0;
    for (int s = 0; s < SLICES; s++) begin
      first_record = first_record | (record[s] & {WIDTH{first_select[s]}});
      second_record = second_record | (record[s] & {WIDTH{second_select[s]}});
    end
  end

  // POINTERS
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   arrivals;

  assign arrivals = COUNT_BITS'(first_valid) + COUNT_BITS'(second_valid);
  assign head_valid = count != '0;
  assign used = count;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(arrivals);
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      count <= count + arrivals - COUNT_BITS'(pop);
    end
  end

  // ENTRIES
  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic write_first;
    logic write_second;

    assign write_first = first_valid && write_pointer == POINTER_BITS'(e);
    assign write_second = second_valid && write_pointer + POINTER_BITS'(1) == POINTER_BITS'(e);

    pds_clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (write_first | write_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk[e]) begin
      data <= write_first ? first_record : second_record;
    end

    assign entry[e] = data;
  end

  assign head = entry[read_pointer];

  // CHECKS
  at_most_two_records : assert property (@(posedge clk_core) disable iff (!reset_n)
    $countones(record_valid) <= 2);
  pop_only_when_held : assert property (@(posedge clk_core) disable iff (!reset_n)
    pop |-> head_valid);
  never_overrun : assert property (@(posedge clk_core) disable iff (!reset_n)
    32'(count) + 32'(arrivals) - 32'(pop) <= DEPTH);

endmodule
