// Block sequencer
//
// We count blocks from sample_first of stream 0 once start is set, keep each
// block's parity (a sync that is not too close to a block boundary sets the
// next one), and time pass n from the first sample of block n+1 with a single
// countdown of 512 + start_delay cycles. The same reference paces the error
// reads and the chain_first beats, and moves the frame-header window 16 cycles
// before every pass.
`include "steq_config.vh"

module steq_block_seq (
  input clk,
  input rst_n,
  input start,
  input [8:0] start_delay,
  input first,
  input sync_valid,
  input sync_parity,
  output pass_start,
  output pass_parity,
  output window_valid,
  output window_parity,
  output read_valid,
  output [8:0] read_pair,
  output read_parity,
  output read_first,
  output beat_valid,
  output [9:0] beat_tag,
  output sync_ignored,
  output recording
);

  localparam MAC_LANES = `STEQ_MAC_LANES;
  localparam PAIR_CYCLES = 4 / MAC_LANES;
  localparam [11:0] NOMINAL_PERIOD = 512 * PAIR_CYCLES;
  localparam [12:0] SYNC_GUARD = 13'd128;

  // Offsets from the reference cycle T(n)
  localparam [9:0] COUNT_BIAS = 10'd509;
  localparam [9:0] WINDOW_COUNT = 10'd15;
  localparam [5:0] PASS_START = 6'd4;
  localparam [5:0] READ_START = 6'd6;
  localparam [5:0] BEAT_START = 6'd44;

  reg started;
  reg block_parity;
  reg sync_pending;
  reg sync_pending_parity;
  reg [11:0] since_first;
  reg [11:0] period;
  reg counting;
  reg [9:0] countdown;
  reg next_pass_parity;
  reg reference;
  reg [5:0] after_reference;
  reg start_pulse;
  reg start_parity;
  reg window_open;
  reg window_pass_parity;
  reg too_close;
  reg ignored;

  wire block_start;
  wire sync_too_close;
  wire [12:0] since_wide;
  wire [12:0] period_wide;
  wire read_start;
  wire beat_start;
  wire [8:0] beat_pair;
  wire beat_parity;

  assign block_start = start & first;

  // Samples reach the partitions from the first block on
  assign recording = start & (started | first);

  // Block parity and period
  always @(posedge clk) begin
    if (!rst_n || !start) begin
      started <= 1'b0;
      block_parity <= 1'b0;
      period <= NOMINAL_PERIOD;
    end else if (block_start) begin
      started <= 1'b1;
      if (!started) begin
        block_parity <= 1'b0;
      end else if (sync_pending) begin
        block_parity <= sync_pending_parity;
        period <= since_first;
      end else begin
        block_parity <= ~block_parity;
        period <= since_first;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n || block_start) begin
      since_first <= 12'd1;
    end else if (since_first != 12'hfff) begin
      since_first <= since_first + 12'd1;
    end
  end

  // Sync acceptance
  // We expect the next boundary one measured block period after the last
  // one, so a sync is refused within 128 cycles of either. The distance test
  // is registered a cycle ahead, with its bounds moved by one to match.
  assign since_wide = {1'b0, since_first};
  assign period_wide = {1'b0, period};

  always @(posedge clk) begin
    too_close <= !started
               | block_start
               | (since_wide < SYNC_GUARD)
               | ((since_wide + SYNC_GUARD + 13'd1 >= period_wide) & (since_wide < period_wide + SYNC_GUARD));
  end

  assign sync_too_close = too_close | first;

  always @(posedge clk) begin
    if (!rst_n || !start || block_start) begin
      sync_pending <= 1'b0;
    end else if (sync_valid && !sync_too_close) begin
      sync_pending <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (sync_valid && !sync_too_close) begin
      sync_pending_parity <= sync_parity;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ignored <= 1'b0;
    end else begin
      ignored <= sync_valid & sync_too_close;
    end
  end

  assign sync_ignored = ignored;

  // Pass countdown
  always @(posedge clk) begin
    if (!rst_n || !start) begin
      counting <= 1'b0;
    end else if (block_start && started) begin
      counting <= 1'b1;
    end else if (countdown == 10'd0) begin
      counting <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (block_start) begin
      countdown <= COUNT_BIAS + {1'b0, start_delay};
      next_pass_parity <= block_parity;
    end else if (counting) begin
      countdown <= countdown - 10'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reference <= 1'b0;
    end else begin
      reference <= counting & (countdown == 10'd0);
    end
  end

  // Offsets after the reference
  always @(posedge clk) begin
    if (!rst_n) begin
      after_reference <= 6'd0;
    end else if (reference) begin
      after_reference <= 6'd1;
    end else if (after_reference != 6'd0 && after_reference != 6'd63) begin
      after_reference <= after_reference + 6'd1;
    end
  end

  // Frame-header window
  // The window of the next pass opens 16 cycles before this pass's reference,
  // when the block of that pass has already begun.
  always @(posedge clk) begin
    if (!rst_n || !start) begin
      window_open <= 1'b0;
      window_pass_parity <= 1'b0;
    end else if (block_start && !started) begin
      window_open <= 1'b1;
      window_pass_parity <= 1'b0;
    end else if (counting && countdown == WINDOW_COUNT) begin
      window_pass_parity <= block_parity;
    end
  end

  assign window_valid = window_open;
  assign window_parity = window_pass_parity;

  // Pass start
  // The start reaches the partitions six cycles after the reference, which
  // puts their partials in the queue by T(n) + C*j + 34. Sooner, at two lanes,
  // a full queue would drop a sum before its latest upstream beat.
  always @(posedge clk) begin
    if (!rst_n) begin
      start_pulse <= 1'b0;
    end else begin
      start_pulse <= (after_reference == PASS_START);
    end
  end

  always @(posedge clk) begin
    if (reference) begin
      start_parity <= next_pass_parity;
    end
  end

  assign pass_start = start_pulse;
  assign pass_parity = start_parity;

  assign read_start = (after_reference == READ_START);
  assign beat_start = (after_reference == BEAT_START);

  // Error reads and chain_first beats
  steq_node_pacer u_read_pacer (
    .clk(clk),
    .rst_n(rst_n),
    .start(read_start),
    .start_parity(start_parity),
    .valid(read_valid),
    .pair(read_pair),
    .parity(read_parity)
  );

  assign read_first = read_valid & (read_pair == 9'd0);

  steq_node_pacer u_beat_pacer (
    .clk(clk),
    .rst_n(rst_n),
    .start(beat_start),
    .start_parity(start_parity),
    .valid(beat_valid),
    .pair(beat_pair),
    .parity(beat_parity)
  );

  assign beat_tag = {beat_parity, beat_pair};

endmodule
