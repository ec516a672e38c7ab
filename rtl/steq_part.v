`include "steq_config.vh"

// Filter partition of four antennas, hardened once and placed four times
//
// The front records the samples and writes each block's spectra into the
// ring. A pass reads every tap word once, in (bin, user) order, and the lanes
// form the pair's partial and the updated taps, which go back to the same
// word. Every input and output is registered at the partition edge.
module steq_part (
  input clk,
  input rst_n,
  input scan_en,
  input [3:0] scan_in,
  output [3:0] scan_out,
  input sample_valid,
  input sample_first,
  input [23:0] sample_data,
  input pass_start,
  input pass_parity,
  input err_valid,
  input err_ok,
  input [31:0] err_data,
  input [3:0] cfg_mu_shift,
  input [3:0] cfg_pwr_shift,
  input [31:0] cfg_pwr_floor,
  input tap_wr_valid,
  input [1:0] tap_wr_antenna,
  input [8:0] tap_wr_index,
  input [31:0] tap_wr_data,
  input bist_en,
  input [1:0] bist_sel,
  input bist_ce,
  input bist_we,
  input [7:0] bist_addr,
  input bist_data,
  input bist_cmp,
  input bist_clear,
  input bist_last,
  output psum_valid,
  output [9:0] psum_tag,
  output [37:0] psum_data,
  output idle,
  output ready,
  output [5:0] bist_fail,
  output [5:0] bist_done
);

  localparam MAC_LANES = `STEQ_MAC_LANES;
  localparam PAIR_CYCLES = 4 / MAC_LANES;

  // Input registers
  reg sample_valid_q;
  reg sample_first_q;
  reg [23:0] sample_data_q;
  reg pass_start_q;
  reg pass_parity_q;
  reg err_valid_q;
  reg err_ok_q;
  reg [31:0] err_data_q;
  reg [3:0] mu_shift_q;
  reg [3:0] pwr_shift_q;
  reg [31:0] pwr_floor_q;
  reg tap_wr_valid_q;
  reg [1:0] tap_wr_antenna_q;
  reg [8:0] tap_wr_index_q;
  reg [31:0] tap_wr_data_q;
  reg bist_en_q;
  reg [1:0] bist_sel_q;
  reg bist_ce_q;
  reg bist_we_q;
  reg [7:0] bist_addr_q;
  reg bist_data_q;
  reg bist_cmp_q;
  reg bist_clear_q;
  reg bist_last_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
      pass_start_q <= 1'b0;
      err_valid_q <= 1'b0;
      tap_wr_valid_q <= 1'b0;
      bist_en_q <= 1'b0;
      bist_ce_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_cmp_q <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_last_q <= 1'b0;
    end else begin
      sample_valid_q <= sample_valid;
      pass_start_q <= pass_start;
      err_valid_q <= err_valid;
      tap_wr_valid_q <= tap_wr_valid;
      bist_en_q <= bist_en;
      bist_ce_q <= bist_ce;
      bist_we_q <= bist_we;
      bist_cmp_q <= bist_cmp;
      bist_clear_q <= bist_clear;
      bist_last_q <= bist_last;
    end
  end

  always @(posedge clk) begin
    sample_first_q <= sample_first;
    sample_data_q <= sample_data;
    pass_parity_q <= pass_parity;
    err_ok_q <= err_ok;
    err_data_q <= err_data;
    mu_shift_q <= cfg_mu_shift;
    pwr_shift_q <= cfg_pwr_shift;
    pwr_floor_q <= cfg_pwr_floor;
    tap_wr_antenna_q <= tap_wr_antenna;
    tap_wr_index_q <= tap_wr_index;
    tap_wr_data_q <= tap_wr_data;
    bist_sel_q <= bist_sel;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // BIST selects by memory type
  wire bist_wide = bist_en_q & (bist_sel_q == 2'd0);
  wire bist_medium = bist_en_q & (bist_sel_q == 2'd1);
  wire bist_narrow = bist_en_q & (bist_sel_q == 2'd2);

  // Control
  wire part_ready;
  wire front_ready;
  wire datapath_busy;
  wire clear;
  wire [7:0] clear_address;
  wire accept;
  wire error_push;
  wire [8:0] error_pair;
  wire read;
  wire [8:0] read_pair;
  wire read_gap;
  wire read_parity;
  wire transfer;
  wire issue_valid;
  wire [1:0] issue_phase;
  wire [8:0] operand_pair;
  wire prefetch_read;
  wire [1:0] prefetch_antenna;
  wire [5:0] prefetch_bin;
  wire part_idle;
  wire fetching;

  steq_part_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .pass_start(pass_start_q),
    .pass_parity(pass_parity_q),
    .front_ready(front_ready),
    .datapath_busy(datapath_busy),
    .clear(clear),
    .clear_address(clear_address),
    .ready(part_ready),
    .accept(accept),
    .error_push(error_push),
    .error_pair(error_pair),
    .read(read),
    .read_pair(read_pair),
    .read_gap(read_gap),
    .read_parity(read_parity),
    .transfer(transfer),
    .issue_valid(issue_valid),
    .issue_phase(issue_phase),
    .operand_pair(operand_pair),
    .prefetch_read(prefetch_read),
    .prefetch_antenna(prefetch_antenna),
    .prefetch_bin(prefetch_bin),
    .fetching(fetching),
    .idle(part_idle)
  );

  // Sample buffer and FFT
  wire fft_valid;
  wire [1:0] fft_slot;
  wire [1:0] fft_antenna;
  wire [4:0] fft_bin;
  wire [63:0] fft_data;
  wire fft_block_done;
  wire front_bist_fail;
  wire front_bist_done;
  wire [1:0] old_slot;

  steq_front u_front (
    .clk(clk),
    .rst_n(rst_n),
    .sample_valid(sample_valid_q & part_ready),
    .sample_first(sample_first_q),
    .sample_data(sample_data_q),
    .ready(front_ready),
    .fft_valid(fft_valid),
    .fft_slot(fft_slot),
    .fft_antenna(fft_antenna),
    .fft_bin(fft_bin),
    .fft_data(fft_data),
    .fft_block_done(fft_block_done),
    .update_fetch(fetching),
    .update_slot(old_slot),
    .bist_en(bist_medium),
    .bist_ce(bist_ce_q),
    .bist_we(bist_we_q),
    .bist_addr(bist_addr_q),
    .bist_data(bist_data_q),
    .bist_cmp(bist_cmp_q),
    .bist_clear(bist_clear_q),
    .bist_last(bist_last_q),
    .bist_fail(front_bist_fail),
    .bist_done(front_bist_done)
  );

  // Spectrum ring
  wire [31:0] current_spectrum;
  wire [31:0] old_spectrum;
  wire [1:0] ring_bist_fail;
  wire [1:0] ring_bist_done;

  steq_spectrum_ring u_ring (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .clear_address(clear_address),
    .fft_valid(fft_valid),
    .fft_slot(fft_slot),
    .fft_antenna(fft_antenna),
    .fft_bin(fft_bin),
    .fft_data(fft_data),
    .fft_block_done(fft_block_done),
    .pass_accept(accept),
    .read(prefetch_read),
    .read_antenna(prefetch_antenna),
    .read_bin(prefetch_bin),
    .current_spectrum(current_spectrum),
    .old_spectrum(old_spectrum),
    .old_slot(old_slot),
    .bist_en({2{bist_medium}}),
    .bist_ce(bist_ce_q),
    .bist_we(bist_we_q),
    .bist_addr(bist_addr_q),
    .bist_data(bist_data_q),
    .bist_cmp(bist_cmp_q),
    .bist_clear(bist_clear_q),
    .bist_last(bist_last_q),
    .bist_fail(ring_bist_fail),
    .bist_done(ring_bist_done)
  );

  // Power normalization
  wire step_valid;
  wire [41:0] step_scaled;
  wire [5:0] step_shift;
  wire norm_busy;
  wire norm_bist_fail;
  wire norm_bist_done;

  steq_norm u_norm (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .clear_address(clear_address),
    .read(prefetch_read),
    .read_antenna(prefetch_antenna),
    .read_bin(prefetch_bin),
    .old_spectrum(old_spectrum),
    .mu_shift(mu_shift_q),
    .pwr_shift(pwr_shift_q),
    .pwr_floor(pwr_floor_q),
    .step_valid(step_valid),
    .step_scaled(step_scaled),
    .step_shift(step_shift),
    .busy(norm_busy),
    .bist_en(bist_narrow),
    .bist_ce(bist_ce_q),
    .bist_we(bist_we_q),
    .bist_addr(bist_addr_q),
    .bist_data(bist_data_q),
    .bist_cmp(bist_cmp_q),
    .bist_clear(bist_clear_q),
    .bist_last(bist_last_q),
    .bist_fail(norm_bist_fail),
    .bist_done(norm_bist_done)
  );

  // Lane operands
  reg spectrum_valid;
  wire [32*MAC_LANES-1:0] lane_tap;
  wire [32*MAC_LANES-1:0] lane_spectrum;
  wire [42*MAC_LANES-1:0] lane_scaled;
  wire [6*MAC_LANES-1:0] lane_shift;
  wire [31:0] lane_error;
  wire lane_allow;

  always @(posedge clk) begin
    if (!rst_n) begin
      spectrum_valid <= 1'b0;
    end else begin
      spectrum_valid <= prefetch_read;
    end
  end

  steq_lane_feed u_feed (
    .clk(clk),
    .spectrum_valid(spectrum_valid),
    .current_spectrum(current_spectrum),
    .step_valid(step_valid),
    .step_scaled(step_scaled),
    .step_shift(step_shift),
    .transfer(transfer),
    .error_push(error_push),
    .error_pair(error_pair),
    .error_allow(err_valid_q & err_ok_q),
    .error_data(err_data_q),
    .operand_pair(operand_pair),
    .lane_spectrum(lane_spectrum),
    .lane_scaled(lane_scaled),
    .lane_shift(lane_shift),
    .lane_error(lane_error),
    .lane_allow(lane_allow)
  );

  // MAC lanes
  wire [MAC_LANES-1:0] sum_valid;
  wire [34*MAC_LANES-1:0] sum_i;
  wire [34*MAC_LANES-1:0] sum_q;
  wire [MAC_LANES-1:0] update_valid;
  wire [MAC_LANES-1:0] update_last;
  wire [32*MAC_LANES-1:0] update_tap;
  wire [MAC_LANES-1:0] lane_busy;

  genvar lane;
  generate
    for (lane = 0; lane < MAC_LANES; lane = lane + 1) begin : g_lane
      steq_mac_lane u_lane (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(issue_valid),
        .in_first(issue_phase == 2'd0),
        .in_last(issue_phase == PAIR_CYCLES - 1),
        .in_tap(lane_tap[32*lane +: 32]),
        .in_spectrum(lane_spectrum[32*lane +: 32]),
        .in_scaled(lane_scaled[42*lane +: 42]),
        .in_shift(lane_shift[6*lane +: 6]),
        .in_error(lane_error),
        .in_allow(lane_allow),
        .sum_valid(sum_valid[lane]),
        .sum_i(sum_i[34*lane +: 34]),
        .sum_q(sum_q[34*lane +: 34]),
        .tap_valid(update_valid[lane]),
        .tap_last(update_last[lane]),
        .tap_out(update_tap[32*lane +: 32]),
        .busy(lane_busy[lane])
      );
    end
  endgenerate

  // Tap memories
  wire taps_busy;
  wire [1:0] taps_bist_fail;
  wire [1:0] taps_bist_done;

  steq_tap_store u_taps (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .clear_address(clear_address),
    .read(read),
    .read_pair(read_pair),
    .read_gap(read_gap),
    .lane_tap(lane_tap),
    .update_valid(update_valid[0]),
    .update_last(update_last[0]),
    .update_tap(update_tap),
    .host_valid(tap_wr_valid_q & part_ready),
    .host_antenna(tap_wr_antenna_q),
    .host_index(tap_wr_index_q),
    .host_data(tap_wr_data_q),
    .busy(taps_busy),
    .bist_en({2{bist_wide}}),
    .bist_ce(bist_ce_q),
    .bist_we(bist_we_q),
    .bist_addr(bist_addr_q),
    .bist_data(bist_data_q),
    .bist_cmp(bist_cmp_q),
    .bist_clear(bist_clear_q),
    .bist_last(bist_last_q),
    .bist_fail(taps_bist_fail),
    .bist_done(taps_bist_done)
  );

  // Partial of the pair
  wire [33:0] total_i;
  wire [33:0] total_q;

  generate
    if (MAC_LANES == 2) begin : g_total_two
      assign total_i = sum_i[33:0] + sum_i[67:34];
      assign total_q = sum_q[33:0] + sum_q[67:34];
    end else begin : g_total_one
      assign total_i = sum_i;
      assign total_q = sum_q;
    end
  endgenerate

  // Tag of the partial
  // Bin and user come from a pair count, because partials leave in the
  // order of their reads. The parity is that of the pass whose pair 0 left
  // last.
  reg [8:0] output_pair;
  reg output_parity;
  wire tag_parity = (output_pair == 9'd0) ? read_parity : output_parity;

  always @(posedge clk) begin
    if (!rst_n) begin
      output_pair <= 9'd0;
    end else if (sum_valid[0]) begin
      output_pair <= output_pair + 9'd1;
    end
  end

  always @(posedge clk) begin
    if (sum_valid[0] && output_pair == 9'd0) begin
      output_parity <= read_parity;
    end
  end

  // Output registers
  reg psum_valid_q;
  reg [9:0] psum_tag_q;
  reg [37:0] psum_data_q;
  reg idle_q;
  reg ready_q;
  reg [5:0] bist_fail_q;
  reg [5:0] bist_done_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      psum_valid_q <= 1'b0;
      idle_q <= 1'b1;
      ready_q <= 1'b0;
      bist_fail_q <= 6'd0;
      bist_done_q <= 6'd0;
    end else begin
      psum_valid_q <= sum_valid[0];
      idle_q <= part_idle;
      ready_q <= part_ready;
      bist_fail_q <= {norm_bist_fail, front_bist_fail, ring_bist_fail, taps_bist_fail};
      bist_done_q <= {norm_bist_done, front_bist_done, ring_bist_done, taps_bist_done};
    end
  end

  always @(posedge clk) begin
    psum_tag_q <= {tag_parity, output_pair};
    psum_data_q <= {total_i[33:15], total_q[33:15]};
  end

  assign datapath_busy = norm_busy | (|lane_busy) | taps_busy | psum_valid_q;

  assign psum_valid = psum_valid_q;
  assign psum_tag = psum_tag_q;
  assign psum_data = psum_data_q;
  assign idle = idle_q;
  assign ready = ready_q;
  assign bist_fail = bist_fail_q;
  assign bist_done = bist_done_q;
  assign scan_out = 4'd0;

endmodule
