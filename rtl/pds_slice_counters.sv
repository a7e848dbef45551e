// Slice event counters, read and written from the register bank.
module pds_slice_counters (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [7:0]  count_events,        // one increment per counter, in the order of the register map
  input  logic [2:0]  cnt_sel,
  input  logic        cnt_write,
  input  logic [31:0] cnt_wdata,
  output logic [31:0] cnt_rdata
);

  logic [31:0] counter [8];

  // A write wins over the increment of the same cycle.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int n = 0; n < 8; n++) begin
        counter[n] <= '0;
      end
      cnt_rdata <= '0;
    end else begin
      for (int n = 0; n < 8; n++) begin
        if (cnt_write & (cnt_sel == 3'(n))) begin
          counter[n] <= cnt_wdata;
        end else if (count_events[n]) begin
          counter[n] <= counter[n] + 32'd1;
        end
      end
      cnt_rdata <= counter[cnt_sel];
    end
  end

endmodule
