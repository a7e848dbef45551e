// Configuration, status and counter registers on clk_core.
module pds_regs
  import pds_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    reset_n,

  // ACCESS
  input  logic                    access_start,
  input  logic                    access_write,
  input  logic [5:0]              access_word,
  input  logic [31:0]             access_wdata,
  output logic                    access_done,
  output logic [31:0]             access_rdata,

  // COUNTED EVENTS
  input  logic                    header_accepted,
  input  logic                    event_accepted,
  input  logic                    ack_taken,
  input  logic                    close_taken,
  input  logic                    header_stall,

  // STATUS
  input  logic                    all_init_done,
  input  logic [7:0]              ack_entries,
  input  logic [7:0]              close_entries,

  // CONFIGURATION
  output logic [7:0]              ack_coalesce,
  output logic                    retain_tick,
  output logic                    retain_off,

  // SLICE COUNTERS
  output logic [2:0]              cnt_sel,
  output logic [SLICES-1:0]       cnt_write,
  output logic [31:0]             cnt_wdata,
  input  logic [SLICES-1:0][31:0] cnt_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h5044_5301;
  localparam logic [7:0] COALESCE_RESET = 8'd4;
  localparam logic [15:0] RETAIN_RESET = 16'h0040;
  localparam int RETAIN_UNIT = 1024;              // clk_core cycles per unit of RETAIN_TIME

  // WORD ADDRESSES
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CTRL = 6'h01;
  localparam logic [5:0] WORD_STATUS = 6'h02;
  localparam logic [5:0] WORD_PARAMS = 6'h03;
  localparam logic [5:0] WORD_HDR_COUNT = 6'h04;
  localparam logic [5:0] WORD_EVT_COUNT = 6'h05;
  localparam logic [5:0] WORD_ACK_COUNT = 6'h06;
  localparam logic [5:0] WORD_CLS_COUNT = 6'h07;
  localparam logic [5:0] WORD_STALL_COUNT = 6'h08;
  localparam logic [5:0] WORD_RETAIN = 6'h09;

  logic [5:0] word;
  logic       write_strobe;
  logic       slice_word;
  logic [1:0] slice;

  assign word = access_word;
  assign write_strobe = access_start & access_write;
  assign slice_word = word >= 6'h10 && word <= 6'h2F;
  assign slice = word[4:3] - 2'd2;

  // CONFIGURATION
  logic [15:0] retain_time;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      ack_coalesce <= COALESCE_RESET;
    end else if (write_strobe && word == WORD_CTRL) begin
      ack_coalesce <= access_wdata[7:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      retain_time <= RETAIN_RESET;
    end else if (write_strobe && word == WORD_RETAIN) begin
      retain_time <= access_wdata[15:0];
    end
  end

  // RETENTION TICK
  // One pulse every RETAIN_TIME units. A write of RETAIN starts a new period.
  localparam int UNIT_BITS = $clog2(RETAIN_UNIT);

  logic [UNIT_BITS-1:0] unit_cycle;
  logic [15:0]          unit_count;
  logic                 unit_end;
  logic                 period_end;
  logic                 retain_restart;

  assign retain_restart = write_strobe && word == WORD_RETAIN;
  assign unit_end = &unit_cycle;
  assign period_end = unit_end && (unit_count == retain_time - 16'd1);

  always_ff @(posedge clk_core) begin
    if (!reset_n || retain_restart) begin
      unit_cycle <= '0;
      unit_count <= '0;
    end else if (unit_end) begin
      unit_cycle <= '0;
      unit_count <= period_end ? 16'd0 : unit_count + 16'd1;
    end else begin
      unit_cycle <= unit_cycle + UNIT_BITS'(1);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      retain_tick <= 1'b0;
      retain_off <= 1'b0;
    end else begin
      retain_tick <= period_end && !retain_restart;
      retain_off <= retain_time == 16'd0;
    end
  end

  // COUNTERS
  // A write in the cycle of an increment wins, and that increment is lost.
  localparam int COUNTERS = 5;

  logic [31:0]         counter [COUNTERS];
  logic [COUNTERS-1:0] counter_step;
  logic [COUNTERS-1:0] counter_write;

  assign counter_step = {header_stall, close_taken, ack_taken, event_accepted, header_accepted};

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic [31:0] counter_plus_one;

    assign counter_write[c] = write_strobe && word == WORD_HDR_COUNT + 6'(c);
    assign counter_plus_one = counter[c] + 32'd1;

    always_ff @(posedge clk_core) begin
      if (!reset_n) begin
        counter[c] <= 32'd0;
      end else if (counter_write[c]) begin
        counter[c] <= access_wdata;
      end else if (counter_step[c]) begin
        counter[c] <= counter_plus_one;
      end
    end
  end

  // SLICE COUNTERS
  // The select is held from the capture of the address, so the slice's registered read data
  // are valid one cycle after the start of the access.
  assign cnt_sel = word[2:0];
  assign cnt_wdata = access_wdata;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice_write
    assign cnt_write[s] = write_strobe && slice_word && slice == 2'(s);
  end

  // READ
  logic [31:0] read_value;
  logic        read_stage;

  always_comb begin
    read_value = 32'd0;
    if (slice_word) begin
      read_value = cnt_rdata[slice];
    end else begin
      case (word)
        WORD_ID: read_value = BLOCK_ID;
        WORD_CTRL: read_value = {24'd0, ack_coalesce};
        WORD_STATUS: read_value = {8'd0, close_entries, ack_entries, 7'd0, all_init_done};
        WORD_PARAMS: read_value = {8'd0, 8'(STASH_ENTRIES), 8'(CONTEXTS), 8'(BITMAP_WINDOW)};
        WORD_HDR_COUNT: read_value = counter[0];
        WORD_EVT_COUNT: read_value = counter[1];
        WORD_ACK_COUNT: read_value = counter[2];
        WORD_CLS_COUNT: read_value = counter[3];
        WORD_STALL_COUNT: read_value = counter[4];
        WORD_RETAIN: read_value = {16'd0, retain_time};
        default: read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      read_stage <= 1'b0;
      access_done <= 1'b0;
      access_rdata <= 32'd0;
    end else begin
      read_stage <= access_start;
      access_done <= read_stage;
      if (read_stage) begin
        access_rdata <= access_write ? 32'd0 : read_value;
      end
    end
  end

endmodule
