// Double-buffered error store
//
// Frame words are paired into 64-bit words and written through a one-word
// buffer into the store of the frame's parity, while the pass of the same
// parity may be reading the same store a fixed time ahead of its lanes. Reads
// win, and a read of a word still in the pairing register or the buffer takes
// it from there. A pair is updated only if the pass's header was accepted and
// its error had arrived when the read was issued.
module steq_error_store (
  input clk,
  input rst_n,
  input header_seen,
  input frame_start,
  input frame_parity,
  input word_valid,
  input [31:0] word_data,
  input read_valid,
  input [8:0] read_pair,
  input read_parity,
  input read_first,
  input pass_issued,
  input update_enable,
  output err_valid,
  output err_ok,
  output [31:0] err_data,
  output unwritten,
  output skipped,
  input bist_en,
  input bist_ce,
  input bist_we,
  input [7:0] bist_addr,
  input bist_data,
  input bist_cmp,
  input bist_clear,
  input bist_last,
  output [1:0] bist_fail,
  output [1:0] bist_done
);

  reg [1:0] header_accepted;
  reg write_parity;
  reg [9:0] count_even;
  reg [9:0] count_odd;
  reg pair_valid;
  reg pair_parity;
  reg [8:0] pair_index;
  reg [31:0] pair_data;
  reg buffer_valid;
  reg buffer_parity;
  reg [7:0] buffer_addr;
  reg [63:0] buffer_data;
  reg pass_active;
  reg pass_parity;
  reg pass_ok;
  reg pass_running;
  reg limit_frozen;
  reg [9:0] limit;
  reg read_pending;
  reg read_ok;
  reg read_high;
  reg read_store;
  reg read_bypass;
  reg [31:0] bypass_data;
  reg out_valid;
  reg out_ok;
  reg [31:0] out_data;
  reg unwritten_pulse;
  reg skipped_pulse;

  wire fill_pair;
  wire fill_flush;
  wire [9:0] write_count;
  wire [9:0] read_count;
  wire [9:0] pass_count;
  wire [9:0] stored_limit;
  wire context_ok;
  wire running;
  wire stored;
  wire buffer_hit;
  wire pair_hit;
  wire [1:0] read_here;
  wire [1:0] write_here;
  wire [63:0] read_data [0:1];
  wire [31:0] store_data;

  genvar parity;

  // Accepted headers
  // A header is moved into its pass at the pass's first read, so that the
  // next header of the same parity can already be accepted during the pass.
  always @(posedge clk) begin
    if (!rst_n) begin
      header_accepted <= 2'b00;
    end else begin
      if (frame_start) begin
        header_accepted[frame_parity] <= 1'b1;
      end
      if (read_first) begin
        header_accepted[read_parity] <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (frame_start) begin
      write_parity <= frame_parity;
    end
  end

  // Words received per frame
  always @(posedge clk) begin
    if (!rst_n || (frame_start && !frame_parity)) begin
      count_even <= 10'd0;
    end else if (word_valid && !write_parity) begin
      count_even <= count_even + 10'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || (frame_start && frame_parity)) begin
      count_odd <= 10'd0;
    end else if (word_valid && write_parity) begin
      count_odd <= count_odd + 10'd1;
    end
  end

  assign write_count = write_parity ? count_odd : count_even;
  assign read_count = read_parity ? count_odd : count_even;
  assign pass_count = pass_parity ? count_odd : count_even;

  // Pairing register
  always @(posedge clk) begin
    if (!rst_n || header_seen) begin
      pair_valid <= 1'b0;
    end else if (word_valid) begin
      pair_valid <= ~pair_valid;
    end
  end

  always @(posedge clk) begin
    if (word_valid && !pair_valid) begin
      pair_parity <= write_parity;
      pair_index <= write_count[8:0];
      pair_data <= word_data;
    end
  end

  // Write buffer
  // A header that ends a frame after an even number of words flushes the
  // lone error with zero in the upper half. Fills come at least two cycles
  // apart and reads at most every other cycle, so one word is enough.
  assign fill_pair = word_valid & pair_valid;
  assign fill_flush = header_seen & pair_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
    end else if (fill_pair || fill_flush) begin
      buffer_valid <= 1'b1;
    end else if (|write_here) begin
      buffer_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (fill_pair || fill_flush) begin
      buffer_parity <= pair_parity;
      buffer_addr <= pair_index[8:1];
      buffer_data <= {fill_pair ? word_data : 32'd0, pair_data};
    end
  end

  // Pass context
  always @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
    end else if (read_first) begin
      pass_active <= 1'b1;
    end else if (read_valid && read_pair == 9'd511) begin
      pass_active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (read_first) begin
      pass_parity <= read_parity;
      pass_ok <= header_accepted[read_parity];
      pass_running <= pass_issued;
    end
  end

  // The count of the pass's frame is frozen once the next frame of the same
  // parity has been accepted, because that frame restarts it.
  always @(posedge clk) begin
    if (!rst_n || read_first) begin
      limit_frozen <= 1'b0;
    end else if (pass_active && frame_start && frame_parity == pass_parity) begin
      limit_frozen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!limit_frozen) begin
      limit <= pass_count;
    end
  end

  assign stored_limit = (read_first || !limit_frozen) ? read_count : limit;
  assign context_ok = read_first ? header_accepted[read_parity] : pass_ok;
  assign running = read_first ? pass_issued : pass_running;
  assign stored = ({1'b0, read_pair} < stored_limit);

  // Read issue
  assign buffer_hit = buffer_valid & (buffer_parity == read_parity) & (buffer_addr == read_pair[8:1]);
  assign pair_hit = pair_valid & (pair_parity == read_parity) & (pair_index == read_pair);

  always @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      unwritten_pulse <= 1'b0;
      skipped_pulse <= 1'b0;
    end else begin
      read_pending <= read_valid & running;
      unwritten_pulse <= read_valid & running & update_enable & context_ok & ~stored;
      skipped_pulse <= read_first & pass_issued & update_enable & ~header_accepted[read_parity];
    end
  end

  always @(posedge clk) begin
    read_ok <= update_enable & context_ok & stored;
    read_high <= read_pair[0];
    read_store <= read_parity;
    read_bypass <= buffer_hit | pair_hit;
    bypass_data <= buffer_hit ? (read_pair[0] ? buffer_data[63:32] : buffer_data[31:0]) : pair_data;
  end

  assign unwritten = unwritten_pulse;
  assign skipped = skipped_pulse;

  // Store memories
  generate
    for (parity = 0; parity < 2; parity = parity + 1) begin : g_store
      assign read_here[parity] = read_valid & running & (read_parity == parity);
      assign write_here[parity] = buffer_valid & (buffer_parity == parity) & ~read_here[parity];

      steq_sram_256x64 u_sram (
        .clk(clk),
        .rst_n(rst_n),
        .ce(read_here[parity] | write_here[parity]),
        .we(write_here[parity]),
        .addr(read_here[parity] ? read_pair[8:1] : buffer_addr),
        .wdata(buffer_data),
        .rdata(read_data[parity]),
        .bist_en(bist_en),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_cmp(bist_cmp),
        .bist_clear(bist_clear),
        .bist_last(bist_last),
        .bist_fail(bist_fail[parity]),
        .bist_done(bist_done[parity])
      );
    end
  endgenerate

  // Error register
  // Errors that may not be used go out as zero, so that an unwritten word
  // never carries unknown data toward the lanes.
  assign store_data = read_bypass ? bypass_data : (read_high ? read_data[read_store][63:32] : read_data[read_store][31:0]);

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= read_pending;
    end
  end

  always @(posedge clk) begin
    out_ok <= read_pending & read_ok;
    out_data <= store_data & {32{read_ok}};
  end

  assign err_valid = out_valid;
  assign err_ok = out_ok;
  assign err_data = out_data;

endmodule
