// Sample buffer of one partition, recording four antennas and replaying overlap windows
//
// We hold each antenna's even sample until the odd one arrives and queue the pair for one
// word at {block mod 4, sample / 2, antenna}. When the 128th word of a block is in, we read
// its four windows (16 words of the previous block, then 16 of this one, per antenna) on
// every other cycle and stream them out one sample a cycle, and the queued pairs are written
// in the cycles between reads. A complete block waits until the block before has left the
// FFT and no pass still fetches the old spectra from the ring slot that its transform will
// overwrite. After reset the memory is written with zeros before ready rises.
module steq_sample_buffer (
  input clk,
  input rst_n,
  input sample_valid,
  input sample_first,
  input [23:0] sample_data,
  output ready,
  output window_valid,
  output window_start,
  output [23:0] window_data,
  output [1:0] window_slot,
  input transform_busy,
  input update_fetch,
  input [1:0] update_slot,
  input bist_en,
  input bist_ce,
  input bist_we,
  input [7:0] bist_addr,
  input bist_data,
  input bist_cmp,
  input bist_clear,
  input bist_last,
  output bist_fail,
  output bist_done
);

  reg clearing;
  reg cleared;
  reg [7:0] clear_address;

  reg started;
  reg recording;
  reg [1:0] block_slot;
  reg [6:0] word_count;
  reg [23:0] even_sample [0:3];

  reg [1:0] queue_count;
  reg [55:0] queue_entry [0:2];
  reg [47:0] memory_pair;

  reg queued;
  reg [1:0] queued_slot;
  reg reading;
  reg read_turn;
  reg [6:0] read_count;
  reg [1:0] run_slot;

  reg memory_enable;
  reg memory_write;
  reg memory_zero;
  reg [7:0] memory_address;
  wire [63:0] memory_wdata;
  wire [63:0] memory_rdata;

  reg read_access;
  reg read_return;
  reg first_access;
  reg first_return;
  reg [47:0] read_pair;
  reg pair_low;
  reg pair_high;
  reg pair_first;

  wire accept;
  wire block_word;
  wire [6:0] word_index;
  wire [1:0] antenna;
  wire odd_sample;
  wire block_complete;
  wire pair_ready;
  wire [55:0] pair_entry;
  wire window_hold;
  wire read_start;
  wire read_go;
  wire write_go;
  wire [1:0] read_block;
  wire [7:0] read_address;

  // Memory clear
  always @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      cleared <= 1'b0;
      clear_address <= 8'd0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clearing <= 1'b0;
        cleared <= 1'b1;
      end
    end
  end

  assign ready = cleared;

  // Block and word count
  assign accept = sample_valid & cleared;
  assign block_word = accept & ~sample_first & recording;
  assign word_index = sample_first ? 7'd0 : word_count;
  assign antenna = word_index[1:0];
  assign odd_sample = word_index[2];
  assign block_complete = block_word & (word_count == 7'd127);

  always @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      recording <= 1'b0;
      block_slot <= 2'd0;
      word_count <= 7'd0;
    end else if (accept & sample_first) begin
      started <= 1'b1;
      recording <= 1'b1;
      block_slot <= started ? block_slot + 2'd1 : 2'd0;
      word_count <= 7'd1;
    end else if (block_word) begin
      word_count <= word_count + 7'd1;
      if (word_count == 7'd127) begin
        recording <= 1'b0;
      end
    end
  end

  // Sample pairs
  always @(posedge clk) begin
    if ((accept & sample_first) | (block_word & ~odd_sample)) begin
      even_sample[antenna] <= sample_data;
    end
  end

  // Pair write queue
  // Words in consecutive cycles bring four pairs in four cycles, once every eight cycles,
  // against window reads on every other cycle. With the pair queued in the cycle after its
  // odd sample, three entries are taken at the worst phase (reads on the 2nd and 4th cycles
  // of the four) and the queue is empty again before the next four arrive.
  assign pair_ready = block_word & odd_sample;
  assign pair_entry = {block_slot, word_index[6:3], antenna, sample_data, even_sample[antenna]};

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + pair_ready - write_go;
    end
  end

  always @(posedge clk) begin
    if (write_go) begin
      queue_entry[0] <= (pair_ready && queue_count == 2'd1) ? pair_entry : queue_entry[1];
      queue_entry[1] <= (pair_ready && queue_count == 2'd2) ? pair_entry : queue_entry[2];
      queue_entry[2] <= pair_entry;
    end else if (pair_ready) begin
      queue_entry[queue_count] <= pair_entry;
    end
  end

  // Check arming
  // The check starts only after a reset has loaded this pattern, so that a
  // netlist simulation from random or all-ones flops does not fire it
  // before the reset reaches the partition. Nothing of it is synthesized.
  reg [15:0] check_armed;

  always @(posedge clk) begin
    if (!rst_n) begin
      check_armed <= 16'h5a3c;
    end
  end

  always @(posedge clk) begin
    if (rst_n && check_armed == 16'h5a3c) begin
      assert (!(pair_ready && queue_count == 2'd3 && !write_go));
    end
  end

  // Complete block
  // A block may complete while the block before is still read or in the FFT, whose run
  // restarts at every window start, so we keep it until the FFT is free. The reads also wait
  // while a pass that has not fetched its last bin may still need the old spectra in the
  // slot that this block's transform writes. Pass n-1, started at the partition in cycle S,
  // fetches bin 63 by S + 496*C + 22, and the transform is done 338 cycles later, in
  // S + 2345 at one lane and S + 1353 at two. At full rate pass n takes its slots in
  // S + 2049 (S + 1025) and pass n+1 in S + 4097 (S + 2049).
  assign window_hold = update_fetch & (update_slot == queued_slot);
  assign read_start = queued & ~reading & ~transform_busy & ~window_hold;

  always @(posedge clk) begin
    if (!rst_n) begin
      queued <= 1'b0;
      queued_slot <= 2'd0;
    end else if (block_complete) begin
      queued <= 1'b1;
      queued_slot <= block_slot;
    end else if (read_start) begin
      queued <= 1'b0;
    end
  end

  // One record is enough, since blocks start 512*C cycles apart or more and the waiting
  // block's reads begin before the next block completes
  always @(posedge clk) begin
    if (rst_n && check_armed == 16'h5a3c) begin
      assert (!(block_complete && queued && !read_start));
    end
  end

  // Window reads
  always @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_turn <= 1'b0;
      read_count <= 7'd0;
      run_slot <= 2'd0;
    end else if (read_start) begin
      reading <= 1'b1;
      read_turn <= 1'b1;
      read_count <= 7'd0;
      run_slot <= queued_slot;
    end else if (reading) begin
      read_turn <= ~read_turn;
      if (read_turn) begin
        read_count <= read_count + 7'd1;
        if (read_count == 7'd127) begin
          reading <= 1'b0;
        end
      end
    end
  end

  assign read_go = reading & read_turn;
  assign write_go = (queue_count != 2'd0) & ~read_go;
  assign read_block = read_count[4] ? run_slot : run_slot - 2'd1;
  assign read_address = {read_block, read_count[3:0], read_count[6:5]};

  // Memory port
  always @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_zero <= 1'b1;
    end else begin
      memory_enable <= clearing | read_go | write_go;
      memory_write <= clearing | write_go;
      memory_zero <= clearing;
    end
  end

  always @(posedge clk) begin
    if (clearing) begin
      memory_address <= clear_address;
    end else if (read_go) begin
      memory_address <= read_address;
    end else begin
      memory_address <= queue_entry[0][55:48];
    end
  end

  always @(posedge clk) begin
    if (write_go) begin
      memory_pair <= queue_entry[0][47:0];
    end
  end

  assign memory_wdata = memory_zero ? 64'd0 : {8'd0, memory_pair[47:24], 8'd0, memory_pair[23:0]};

  steq_sram_256x64 u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .ce(memory_enable),
    .we(memory_write),
    .addr(memory_address),
    .wdata(memory_wdata),
    .rdata(memory_rdata),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_clear(bist_clear),
    .bist_last(bist_last),
    .bist_fail(bist_fail),
    .bist_done(bist_done)
  );

  // Read return, registered because the macro's output comes late in the cycle
  always @(posedge clk) begin
    if (!rst_n) begin
      read_access <= 1'b0;
      read_return <= 1'b0;
      first_access <= 1'b0;
      first_return <= 1'b0;
      pair_low <= 1'b0;
      pair_high <= 1'b0;
      pair_first <= 1'b0;
    end else begin
      read_access <= read_go;
      read_return <= read_access;
      first_access <= read_go & (read_count == 7'd0);
      first_return <= first_access;
      pair_low <= read_return;
      pair_high <= pair_low;
      pair_first <= first_return;
    end
  end

  always @(posedge clk) begin
    if (read_return) begin
      read_pair <= {memory_rdata[55:32], memory_rdata[23:0]};
    end
  end

  // Sample stream
  assign window_valid = pair_low | pair_high;
  assign window_start = pair_first;
  assign window_data = pair_high ? read_pair[47:24] : read_pair[23:0];
  assign window_slot = run_slot;

endmodule
