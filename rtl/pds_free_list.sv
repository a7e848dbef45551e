// Free context indices, the closed list in retirement order, and reclaim requests.
module pds_free_list
  import pds_pkg::*;
(
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       scan_en,

  // ALLOCATION AND RECLAIM IN THE LOOKUP STAGE
  output logic       free_any,
  output logic [6:0] free_lowest,
  input  logic       alloc_take,
  input  logic       reclaim_free,
  input  logic [6:0] reclaim_free_index,

  // RETIREMENT AND REFUSAL IN THE UPDATE STAGE
  input  logic       retire_valid,
  input  logic [6:0] retire_index,
  input  logic [8:0] retire_location,
  input  logic       refused,

  // RECLAIM LAUNCH AT THE INPUT REGISTER
  input  logic       reclaim_launch,
  output logic [6:0] closed_head_index,
  output logic [8:0] closed_head_location,
  output logic       reclaim_req
);

  localparam int N = CONTEXTS;
  localparam int LN = $clog2(CONTEXTS);

  // FREE INDICES
  logic [N-1:0]  free_q;
  logic [N-1:0]  lower_free;
  logic [N-1:0]  lowest_mark;
  logic [N-1:0]  taken;
  logic [N-1:0]  returned;

  always_comb begin
    lower_free = {free_q[N-2:0], 1'b0};
    for (int span = 1; span < N; span = span * 2) begin
      for (int i = N - 1; i >= span; i--) begin
        lower_free[i] = lower_free[i] | lower_free[i - span];
      end
    end
    lowest_mark = free_q & ~lower_free;
    free_lowest = '0;
    for (int i = 0; i < N; i++) begin
      free_lowest = free_lowest | ({LN{lowest_mark[i]}} & LN'(i));
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      taken[i] = alloc_take & lowest_mark[i];
      returned[i] = reclaim_free & (reclaim_free_index == LN'(i));
    end
  end

  assign free_any = |free_q;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      free_q <= '1;
    end else begin
      free_q <= (free_q & ~taken) | returned;
    end
  end

  // CLOSED LIST
  logic [LN-1:0] write_pointer;
  logic [LN-1:0] read_pointer;
  logic [LN:0]   closed_count;
  logic [LN:0]   owed;
  logic [LN:0]   owed_next;
  logic          owe_one;
  logic [15:0]   closed_entry [N];

  for (genvar entry = 0; entry < N; entry++) begin : g_closed
    logic        entry_clk;
    logic [15:0] entry_q;

    pds_clock_gate u_gate_entry (
      .clk         (clk_core),
      .enable      (retire_valid & (write_pointer == LN'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {retire_index, retire_location};
    end

    assign closed_entry[entry] = entry_q;
  end

  assign closed_head_index = closed_entry[read_pointer][15:9];
  assign closed_head_location = closed_entry[read_pointer][8:0];

  // Each refusal for want of an index owes one reclaim, as long as closed contexts
  // outnumber the reclaims already owed. A launch settles one.
  assign owe_one = refused & (closed_count > owed);
  assign owed_next = owed + {{LN{1'b0}}, owe_one} - {{LN{1'b0}}, reclaim_launch};

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      closed_count <= '0;
      owed <= '0;
      reclaim_req <= 1'b0;
    end else begin
      write_pointer <= write_pointer + LN'(retire_valid);
      read_pointer <= read_pointer + LN'(reclaim_launch);
      closed_count <= closed_count + {{LN{1'b0}}, retire_valid} - {{LN{1'b0}}, reclaim_launch};
      owed <= owed_next;
      reclaim_req <= (owed_next != '0);
    end
  end

endmodule
