// Merge register and skid for up to two slice records a cycle, lower slice first.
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

  // MERGE REGISTER
  // The slices' output registers are far away, so only the order by slice lies between
  // them and this register: the lower slice's record goes first.
  logic [SLICES-1:0] first_select;
  logic [SLICES-1:0] second_select;
  logic [WIDTH-1:0]  first_record;
  logic [WIDTH-1:0]  second_record;
  logic              first_valid;
  logic              second_valid;
  logic [WIDTH-1:0]  first_q;
  logic [WIDTH-1:0]  second_q;
  logic              first_clk;
  logic              second_clk;

  assign first_select = record_valid & ~(record_valid - SLICES'(1));
  assign second_select = record_valid & ~first_select;

  always_comb begin
    first_record = '0;
    second_record = '0;
    for (int s = 0; s < SLICES; s++) begin
      first_record = first_record | (record[s] & {WIDTH{first_select[s]}});
      second_record = second_record | (record[s] & {WIDTH{second_select[s]}});
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= |record_valid;
      second_valid <= |second_select;
    end
  end

  pds_clock_gate u_first_gate (
    .clk         (clk_core),
    .enable      (|record_valid),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  pds_clock_gate u_second_gate (
    .clk         (clk_core),
    .enable      (|second_select),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_q <= first_record;
  end

  always_ff @(posedge second_clk) begin
    second_q <= second_record;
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
    logic             write_first;
    logic             write_second;
    logic [WIDTH-1:0] data;

    assign write_first = first_valid && write_pointer == POINTER_BITS'(e);
    assign write_second = second_valid && write_pointer + POINTER_BITS'(1) == POINTER_BITS'(e);

    pds_clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (write_first | write_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      data <= write_first ? first_q : second_q;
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
