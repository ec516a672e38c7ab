// Sample buffer and FFT of one partition
//
// The buffer records the partition's sample stream and, once a block is complete, streams
// its four 64-sample windows into the FFT, once the block before has left the FFT and no
// pass needs the slot it overwrites. We label each output word with the block's ring slot,
// the antenna and the bin, and mark the end of the block.
module steq_front (
  input clk,
  input rst_n,
  input sample_valid,
  input sample_first,
  input [23:0] sample_data,
  output ready,
  output fft_valid,
  output [1:0] fft_slot,
  output [1:0] fft_antenna,
  output [4:0] fft_bin,
  output [63:0] fft_data,
  output fft_block_done,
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

  wire window_valid;
  wire window_start;
  wire [23:0] window_data;
  wire [1:0] window_slot;
  wire fft_running;

  wire out_valid;
  wire [6:0] out_index;

  reg [1:0] slot;
  reg block_done;

  steq_sample_buffer u_samples (
    .clk(clk),
    .rst_n(rst_n),
    .sample_valid(sample_valid),
    .sample_first(sample_first),
    .sample_data(sample_data),
    .ready(ready),
    .window_valid(window_valid),
    .window_start(window_start),
    .window_data(window_data),
    .window_slot(window_slot),
    .transform_busy(fft_running),
    .update_fetch(update_fetch),
    .update_slot(update_slot),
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

  steq_fft u_fft (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(window_valid),
    .in_start(window_start),
    .in_data(window_data),
    .out_valid(out_valid),
    .out_index(out_index),
    .out_data(fft_data),
    .running(fft_running)
  );

  // Block labels
  always @(posedge clk) begin
    if (!rst_n) begin
      slot <= 2'd0;
      block_done <= 1'b0;
    end else begin
      if (window_start) begin
        slot <= window_slot;
      end
      block_done <= out_valid & (out_index == 7'd127);
    end
  end

  assign fft_valid = out_valid;
  assign fft_slot = slot;
  assign fft_antenna = out_index[6:5];
  assign fft_bin = {out_index[0], out_index[1], out_index[2], out_index[3], out_index[4]};
  assign fft_block_done = block_done;

endmodule
