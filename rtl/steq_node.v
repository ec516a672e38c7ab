// Node top of the equalizer chain
//
// The top registers every pin, keeps the chain logic on the always-on supply
// and drives four switched partitions through boundary registers in the
// channels. Every partition output is clamped on our side before it is
// registered, so nothing from an unpowered partition reaches a top flop.
module steq_node (
  input clk,
  input rst_n,
  input [3:0] sample_valid,
  input [3:0] sample_first,
  input [95:0] sample_data,
  input psum_in_valid,
  input [47:0] psum_in_data,
  output psum_out_valid,
  output [47:0] psum_out_data,
  input err_in_valid,
  input err_in_sop,
  input [31:0] err_in_data,
  output err_out_valid,
  output err_out_sop,
  output [31:0] err_out_data,
  output pwr_req,
  input pwr_good,
  input tck,
  input trst_n,
  input tms,
  input tdi,
  output tdo,
  input test_mode,
  input scan_en,
  input [17:0] scan_in,
  output [17:0] scan_out
);

  wire core_rst_n;

  // Settings
  wire chain_first;
  wire update_enable;
  wire start;
  wire power_on;
  wire [8:0] start_delay;
  wire [3:0] mu_shift;
  wire [3:0] pwr_shift;
  wire [31:0] pwr_floor;
  wire [15:0] pwr_settle;
  wire [15:0] pwr_off_min;

  // Supply and BIST
  // keep: the power intent names this net as the clamps' isolation signal
  (* keep *) wire isolated;
  wire part_rst_n;
  wire pass_enable;
  wire part_on;
  wire pwr_good_sync;
  wire [3:0] supply_state;
  wire part_idle;
  wire part_ready;
  wire bist_active;
  wire bist_en;
  wire [1:0] bist_sel;
  wire bist_ce;
  wire bist_we;
  wire [7:0] bist_addr;
  wire bist_data;
  wire bist_cmp;
  wire bist_clear;
  wire bist_last;
  wire [25:0] mem_fail;
  wire [25:0] mem_done;
  wire [2:0] bist_status;
  wire [25:0] bist_fail_bits;
  wire [25:0] bist_untested_bits;
  wire [1:0] store_bist_fail;
  wire [1:0] store_bist_done;
  wire reg_rd_req;
  wire [7:0] reg_rd_addr;
  wire [31:0] reg_rd_data;
  wire bist_start;

  // Link decode
  wire [5:0] node_addr;
  wire sync_valid;
  wire sync_parity;
  wire reg_wr_valid;
  wire [7:0] reg_wr_addr;
  wire [31:0] reg_wr_data;
  wire header_seen;
  wire frame_start;
  wire frame_parity;
  wire header_discarded;
  wire frame_word_valid;
  wire [31:0] frame_word_data;
  wire [3:0] tap_wr_valid;
  wire [1:0] tap_wr_antenna;
  wire [8:0] tap_wr_index;
  wire [31:0] tap_wr_data;

  // Schedule
  wire pass_start;
  wire pass_parity;
  wire pass_issue;
  wire window_valid;
  wire window_parity;
  wire read_valid;
  wire [8:0] read_pair;
  wire read_parity;
  wire read_first;
  wire beat_valid;
  wire [9:0] beat_tag;
  wire sync_ignored;
  wire recording;
  wire err_valid;
  wire err_ok;
  wire [31:0] err_data;
  wire unwritten;
  wire skipped;
  wire miss;
  wire [5:0] drops;

  // Partition boundary
  wire [3:0] part_psum_valid;
  wire [39:0] part_psum_tag;
  wire [151:0] part_psum_data;
  wire [3:0] part_idle_flag;
  wire [3:0] part_ready_flag;
  wire [23:0] part_bist_fail;
  wire [23:0] part_bist_done;
  wire [15:0] part_scan_out;
  wire [3:0] clamped_psum_valid;
  wire [39:0] clamped_psum_tag;
  wire [151:0] clamped_psum_data;
  wire [3:0] clamped_idle;
  wire [3:0] clamped_ready;
  wire [23:0] clamped_bist_fail;
  wire [23:0] clamped_bist_done;
  wire [15:0] clamped_scan_out;

  reg [3:0] sample_valid_q;
  reg [3:0] sample_first_q;
  reg [95:0] sample_data_q;
  reg [3:0] sample_valid_late;
  reg [3:0] sample_first_late;
  reg [95:0] sample_data_late;
  reg recording_q;
  reg pass_issued;
  reg [3:0] edge_rst_n;
  reg [3:0] edge_sample_valid;
  reg [3:0] edge_sample_first;
  reg [95:0] edge_sample_data;
  reg [3:0] edge_pass_start;
  reg [3:0] edge_pass_parity;
  reg [3:0] edge_err_valid;
  reg [3:0] edge_err_ok;
  reg [127:0] edge_err_data;
  reg [3:0] edge_tap_valid;
  reg [7:0] edge_tap_antenna;
  reg [35:0] edge_tap_index;
  reg [127:0] edge_tap_data;
  reg [3:0] edge_bist_en;
  reg [7:0] edge_bist_sel;
  reg [3:0] edge_bist_ce;
  reg [3:0] edge_bist_we;
  reg [31:0] edge_bist_addr;
  reg [3:0] edge_bist_data;
  reg [3:0] edge_bist_cmp;
  reg [3:0] edge_bist_clear;
  reg [3:0] edge_bist_last;
  reg [3:0] edge_psum_valid;
  reg [39:0] edge_psum_tag;
  reg [151:0] edge_psum_data;
  reg [3:0] strip_psum_valid;
  reg [39:0] strip_psum_tag;
  reg [151:0] strip_psum_data;
  reg [3:0] edge_idle;
  reg [3:0] edge_ready;
  reg [23:0] edge_bist_fail;
  reg [23:0] edge_bist_done;

  // Reset
  steq_reset_sync u_reset_sync (
    .clk(clk),
    .arst_n(rst_n),
    .q_n(core_rst_n)
  );

  // Sample pins
  // The pin registers have no reset, so the first sample after reset is
  // taken in the cycle after the synchronized reset releases.
  always @(posedge clk) begin
    sample_valid_q <= sample_valid;
    sample_first_q <= sample_first;
    sample_data_q <= sample_data;
  end

  // The samples wait a cycle by the pins while the block sequencer in the
  // strip decides whether they belong to a block, because the pins and the
  // strip are too far apart for a round trip in one cycle.
  always @(posedge clk) begin
    sample_valid_late <= sample_valid_q;
    sample_first_late <= sample_first_q;
    sample_data_late <= sample_data_q;
    recording_q <= recording;
  end

  // Registers
  steq_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .part_rst_n(part_rst_n),
    .wr_valid(reg_wr_valid),
    .wr_addr(reg_wr_addr),
    .wr_data(reg_wr_data),
    .rd_addr(reg_rd_addr),
    .rd_data(reg_rd_data),
    .chain_first(chain_first),
    .update_enable(update_enable),
    .start(start),
    .power_on(power_on),
    .start_delay(start_delay),
    .mu_shift(mu_shift),
    .pwr_shift(pwr_shift),
    .pwr_floor(pwr_floor),
    .pwr_settle(pwr_settle),
    .pwr_off_min(pwr_off_min),
    .node_addr(node_addr),
    .isolated(isolated),
    .part_ready(part_ready),
    .pwr_req(pwr_req),
    .pwr_good_sync(pwr_good_sync),
    .supply_state(supply_state),
    .miss(miss),
    .drops(drops),
    .sync_ignored(sync_ignored),
    .header_discarded(header_discarded),
    .unwritten(unwritten),
    .skipped(skipped),
    .bist_status(bist_status),
    .bist_fail(bist_fail_bits),
    .bist_untested(bist_untested_bits)
  );

  // Error link
  steq_link u_link (
    .clk(clk),
    .rst_n(core_rst_n),
    .err_in_valid(err_in_valid),
    .err_in_sop(err_in_sop),
    .err_in_data(err_in_data),
    .err_out_valid(err_out_valid),
    .err_out_sop(err_out_sop),
    .err_out_data(err_out_data),
    .window_valid(window_valid),
    .window_parity(window_parity),
    .bist_active(bist_active),
    .node_addr(node_addr),
    .sync_valid(sync_valid),
    .sync_parity(sync_parity),
    .reg_wr_valid(reg_wr_valid),
    .reg_wr_addr(reg_wr_addr),
    .reg_wr_data(reg_wr_data),
    .header_seen(header_seen),
    .frame_start(frame_start),
    .frame_parity(frame_parity),
    .header_discarded(header_discarded),
    .frame_word_valid(frame_word_valid),
    .frame_word_data(frame_word_data),
    .tap_wr_valid(tap_wr_valid),
    .tap_wr_antenna(tap_wr_antenna),
    .tap_wr_index(tap_wr_index),
    .tap_wr_data(tap_wr_data)
  );

  // Block sequencer
  steq_block_seq u_seq (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(start),
    .start_delay(start_delay),
    .first(sample_valid_q[0] & sample_first_q[0]),
    .sync_valid(sync_valid),
    .sync_parity(sync_parity),
    .pass_start(pass_start),
    .pass_parity(pass_parity),
    .window_valid(window_valid),
    .window_parity(window_parity),
    .read_valid(read_valid),
    .read_pair(read_pair),
    .read_parity(read_parity),
    .read_first(read_first),
    .beat_valid(beat_valid),
    .beat_tag(beat_tag),
    .sync_ignored(sync_ignored),
    .recording(recording)
  );

  // Pass issue
  // The schedule runs on while the partitions are off or under BIST, and
  // only the start toward the partitions is held back.
  assign pass_issue = pass_start & pass_enable & ~bist_active;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      pass_issued <= 1'b0;
    end else if (pass_start) begin
      pass_issued <= pass_issue;
    end
  end

  // Error store
  steq_error_store u_store (
    .clk(clk),
    .rst_n(core_rst_n),
    .header_seen(header_seen),
    .frame_start(frame_start),
    .frame_parity(frame_parity),
    .word_valid(frame_word_valid),
    .word_data(frame_word_data),
    .read_valid(read_valid),
    .read_pair(read_pair),
    .read_parity(read_parity),
    .read_first(read_first),
    .pass_issued(pass_issued),
    .update_enable(update_enable),
    .err_valid(err_valid),
    .err_ok(err_ok),
    .err_data(err_data),
    .unwritten(unwritten),
    .skipped(skipped),
    .bist_en(bist_en & (bist_sel == 2'd1)),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_clear(bist_clear),
    .bist_last(bist_last),
    .bist_fail(store_bist_fail),
    .bist_done(store_bist_done)
  );

  // Combiner
  steq_combiner u_comb (
    .clk(clk),
    .rst_n(core_rst_n),
    .psum_in_valid(psum_in_valid),
    .psum_in_data(psum_in_data),
    .psum_out_valid(psum_out_valid),
    .psum_out_data(psum_out_data),
    .chain_first(chain_first),
    .beat_valid(beat_valid),
    .beat_tag(beat_tag),
    .part_valid(strip_psum_valid),
    .part_tag(strip_psum_tag),
    .part_data(strip_psum_data),
    .isolated(isolated),
    .bist_active(bist_active),
    .pass_open(read_first),
    .pass_settled(read_valid & (read_pair == 9'd64)),
    .miss(miss),
    .drops(drops)
  );

  // Supply sequencer
  assign part_idle = &edge_idle;
  assign part_ready = &edge_ready;

  steq_supply_seq u_supply (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .power_on(power_on),
    .pwr_good(pwr_good),
    .cfg_settle(pwr_settle),
    .cfg_off_min(pwr_off_min),
    .part_idle(part_idle),
    .pwr_req(pwr_req),
    .iso(isolated),
    .part_rst_n(part_rst_n),
    .pass_enable(pass_enable),
    .part_on(part_on),
    .pwr_good_sync(pwr_good_sync),
    .state(supply_state)
  );

  // Memory BIST and test access port
  assign mem_fail = {store_bist_fail, edge_bist_fail};
  assign mem_done = {store_bist_done, edge_bist_done};

  steq_bist_ctrl u_bist (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(bist_start),
    .iso(isolated),
    .bist_active(bist_active),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_clear(bist_clear),
    .bist_last(bist_last),
    .mem_fail(mem_fail),
    .mem_done(mem_done),
    .status(bist_status),
    .fail_bits(bist_fail_bits),
    .untested_bits(bist_untested_bits)
  );

  steq_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .clk(clk),
    .rst_n(core_rst_n),
    .reg_rd_req(reg_rd_req),
    .reg_rd_addr(reg_rd_addr),
    .reg_rd_data(reg_rd_data),
    .bist_start(bist_start)
  );

  // Boundary registers toward the partitions
  // One bank per partition is placed in the channel beside it. The error
  // bank is the second register stage of the error broadcast and sees a
  // fan-out of one.
  always @(posedge clk) begin
    if (!core_rst_n) begin
      edge_pass_start <= 4'd0;
      edge_err_valid <= 4'd0;
      edge_tap_valid <= 4'd0;
      edge_bist_en <= 4'd0;
      edge_bist_ce <= 4'd0;
      edge_bist_clear <= 4'd0;
    end else begin
      edge_pass_start <= {4{pass_issue}};
      edge_err_valid <= {4{err_valid}};
      edge_tap_valid <= tap_wr_valid;
      edge_bist_en <= {4{bist_en}};
      edge_bist_ce <= {4{bist_ce}};
      edge_bist_clear <= {4{bist_clear}};
    end
  end

  always @(posedge clk) begin
    edge_rst_n <= {4{part_rst_n}};
    edge_sample_valid <= sample_valid_late & {4{recording_q}};
    edge_sample_first <= sample_first_late & {4{recording_q}};
    edge_sample_data <= sample_data_late;
    edge_pass_parity <= {4{pass_parity}};
    edge_err_ok <= {4{err_ok}};
    edge_err_data <= {4{err_data}};
    edge_tap_antenna <= {4{tap_wr_antenna}};
    edge_tap_index <= {4{tap_wr_index}};
    edge_tap_data <= {4{tap_wr_data}};
    edge_bist_sel <= {4{bist_sel}};
    edge_bist_we <= {4{bist_we}};
    edge_bist_addr <= {4{bist_addr}};
    edge_bist_data <= {4{bist_data}};
    edge_bist_cmp <= {4{bist_cmp}};
    edge_bist_last <= {4{bist_last}};
  end

  // Boundary registers from the partitions
  always @(posedge clk) begin
    if (!core_rst_n) begin
      edge_psum_valid <= 4'd0;
      edge_idle <= 4'd0;
      edge_ready <= 4'd0;
    end else begin
      edge_psum_valid <= clamped_psum_valid;
      edge_idle <= clamped_idle;
      edge_ready <= clamped_ready;
    end
  end

  always @(posedge clk) begin
    edge_psum_tag <= clamped_psum_tag;
    edge_psum_data <= clamped_psum_data;
    edge_bist_fail <= clamped_bist_fail;
    edge_bist_done <= clamped_bist_done;
  end

  // Partials in the strip
  // A second stage takes the partials from the channels to the strip, so
  // that the combiner's adders do not share a cycle with that wire.
  always @(posedge clk) begin
    if (!core_rst_n) begin
      strip_psum_valid <= 4'd0;
    end else begin
      strip_psum_valid <= edge_psum_valid;
    end
  end

  always @(posedge clk) begin
    strip_psum_tag <= edge_psum_tag;
    strip_psum_data <= edge_psum_data;
  end

  // Scan
  // The flow stitches the chains. Chains 16 and 17 are the top's own.
  assign scan_out = {2'b00, clamped_scan_out};

  // Partition 0
  steq_part u_part0 (
    .clk(clk),
    .rst_n(edge_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(part_scan_out[3:0]),
    .sample_valid(edge_sample_valid[0]),
    .sample_first(edge_sample_first[0]),
    .sample_data(edge_sample_data[23:0]),
    .pass_start(edge_pass_start[0]),
    .pass_parity(edge_pass_parity[0]),
    .err_valid(edge_err_valid[0]),
    .err_ok(edge_err_ok[0]),
    .err_data(edge_err_data[31:0]),
    .cfg_mu_shift(mu_shift),
    .cfg_pwr_shift(pwr_shift),
    .cfg_pwr_floor(pwr_floor),
    .tap_wr_valid(edge_tap_valid[0]),
    .tap_wr_antenna(edge_tap_antenna[1:0]),
    .tap_wr_index(edge_tap_index[8:0]),
    .tap_wr_data(edge_tap_data[31:0]),
    .bist_en(edge_bist_en[0]),
    .bist_sel(edge_bist_sel[1:0]),
    .bist_ce(edge_bist_ce[0]),
    .bist_we(edge_bist_we[0]),
    .bist_addr(edge_bist_addr[7:0]),
    .bist_data(edge_bist_data[0]),
    .bist_cmp(edge_bist_cmp[0]),
    .bist_clear(edge_bist_clear[0]),
    .bist_last(edge_bist_last[0]),
    .psum_valid(part_psum_valid[0]),
    .psum_tag(part_psum_tag[9:0]),
    .psum_data(part_psum_data[37:0]),
    .idle(part_idle_flag[0]),
    .ready(part_ready_flag[0]),
    .bist_fail(part_bist_fail[5:0]),
    .bist_done(part_bist_done[5:0])
  );

  steq_clamp #(
    .WIDTH(1)
  ) u_clamp_0_psum_valid (
    .clamp(isolated),
    .d(part_psum_valid[0]),
    .q(clamped_psum_valid[0])
  );

  steq_clamp #(
    .WIDTH(10)
  ) u_clamp_0_psum_tag (
    .clamp(isolated),
    .d(part_psum_tag[9:0]),
    .q(clamped_psum_tag[9:0])
  );

  steq_clamp #(
    .WIDTH(38)
  ) u_clamp_0_psum_data (
    .clamp(isolated),
    .d(part_psum_data[37:0]),
    .q(clamped_psum_data[37:0])
  );

  steq_clamp #(
    .WIDTH(1)
  ) u_clamp_0_idle (
    .clamp(isolated),
    .d(part_idle_flag[0]),
    .q(clamped_idle[0])
  );

  steq_clamp #(
    .WIDTH(1)
  ) u_clamp_0_ready (
    .clamp(isolated),
    .d(part_ready_flag[0]),
    .q(clamped_ready[0])
  );

  steq_clamp #(
    .WIDTH(6)
  ) u_clamp_0_bist_fail (
    .clamp(isolated),
    .d(part_bist_fail[5:0]),
    .q(clamped_bist_fail[5:0])
  );

  steq_clamp #(
    .WIDTH(6)
  ) u_clamp_0_bist_done (
    .clamp(isolated),
    .d(part_bist_done[5:0]),
    .q(clamped_bist_done[5:0])
  );

  steq_clamp #(
    .WIDTH(4)
  ) u_clamp_0_scan_out (
    .clamp(isolated),
    .d(part_scan_out[3:0]),
    .q(clamped_scan_out[3:0])
  );

  // Partition 1
  steq_part u_part1 (
    .clk(clk),
    .rst_n(edge_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(part_scan_out[7:4]),
    .sample_valid(edge_sample_valid[1]),
    .sample_first(edge_sample_first[1]),
    .sample_data(edge_sample_data[47:24]),
    .pass_start(edge_pass_start[1]),
    .pass_parity(edge_pass_parity[1]),
    .err_valid(edge_err_valid[1]),
    .err_ok(edge_err_ok[1]),
    .err_data(edge_err_data[63:32]),
    .cfg_mu_shift(mu_shift),
    .cfg_pwr_shift(pwr_shift),
    .cfg_pwr_floor(pwr_floor),
    .tap_wr_valid(edge_tap_valid[1]),
    .tap_wr_antenna(edge_tap_antenna[3:2]),
    .tap_wr_index(edge_tap_index[17:9]),
    .tap_wr_data(edge_tap_data[63:32]),
    .bist_en(edge_bist_en[1]),
    .bist_sel(edge_bist_sel[3:2]),
    .bist_ce(edge_bist_ce[1]),
    .bist_we(edge_bist_we[1]),
    .bist_addr(edge_bist_addr[15:8]),
    .bist_data(edge_bist_data[1]),
    .bist_cmp(edge_bist_cmp[1]),
    .bist_clear(edge_bist_clear[1]),
    .bist_last(edge_bist_last[1]),
    .psum_valid(part_psum_valid[1]),
    .psum_tag(part_psum_tag[19:10]),
    .psum_data(part_psum_data[75:38]),
    .idle(part_idle_flag[1]),
    .ready(part_ready_flag[1]),
    .bist_fail(part_bist_fail[11:6]),
    .bist_done(part_bist_done[11:6])
  );

  steq_clamp #(
    .WIDTH(1)
  ) u_clamp_1_psum_valid (
    .clamp(isolated),
    .d(part_psum_valid[1]),
    .q(clamped_psum_valid[1])
  );

  steq_clamp #(
    .WIDTH(10)
  ) u_clamp_1_psum_tag (
    .clamp(isolated),
    .d(part_psum_tag[19:10]),
    .q(clamped_psum_tag[19:10])
  );

  steq_clamp #(
    .WIDTH(38)
  ) u_clamp_1_psum_data (
    .clamp(isolated),
    .d(part_psum_data[75:38]),
    .q(clamped_psum_data[75:38])
  );

  steq_clamp #(
    .WIDTH(1)
  ) u_clamp_1_idle (
    .clamp(isolated),
    .d(part_idle_flag[1]),
    .q(clamped_idle[1])
  );

  steq_clamp #(
    .WIDTH(1)
  ) u_clamp_1_ready (
    .clamp(isolated),
    .d(part_ready_flag[1]),
    .q(clamped_ready[1])
  );

  steq_clamp #(
    .WIDTH(6)
  ) u_clamp_1_bist_fail (
    .clamp(isolated),
    .d(part_bist_fail[11:6]),
    .q(clamped_bist_fail[11:6])
  );

  steq_clamp #(
    .WIDTH(6)
  ) u_clamp_1_bist_done (
    .clamp(isolated),
    .d(part_bist_done[11:6]),
    .q(clamped_bist_done[11:6])
  );

  steq_clamp #(
    .WIDTH(4)
  ) u_clamp_1_scan_out (
    .clamp(isolated),
    .d(part_scan_out[7:4]),
    .q(clamped_scan_out[7:4])
  );

  // Partition 2
  steq_part u_part2 (
    .clk(clk),
    .rst_n(edge_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(part_scan_out[11:8]),
    .sample_valid(edge_sample_valid[2]),
    .sample_first(edge_sample_first[2]),
    .sample_data(edge_sample_data[71:48]),
    .pass_start(edge_pass_start[2]),
    .pass_parity(edge_pass_parity[2]),
    .err_valid(edge_err_valid[2]),
    .err_ok(edge_err_ok[2]),
    .err_data(edge_err_data[95:64]),
    .cfg_mu_shift(mu_shift),
    .cfg_pwr_shift(pwr_shift),
    .cfg_pwr_floor(pwr_floor),
    .tap_wr_valid(edge_tap_valid[2]),
    .tap_wr_antenna(edge_tap_antenna[5:4]),
    .tap_wr_index(edge_tap_index[26:18]),
    .tap_wr_data(edge_tap_data[95:64]),
    .bist_en(edge_bist_en[2]),
    .bist_sel(edge_bist_sel[5:4]),
    .bist_ce(edge_bist_ce[2]),
    .bist_we(edge_bist_we[2]),
    .bist_addr(edge_bist_addr[23:16]),
    .bist_data(edge_bist_data[2]),
    .bist_cmp(edge_bist_cmp[2]),
    .bist_clear(edge_bist_clear[2]),
    .bist_last(edge_bist_last[2]),
    .psum_valid(part_psum_valid[2]),
    .psum_tag(part_psum_tag[29:20]),
    .psum_data(part_psum_data[113:76]),
    .idle(part_idle_flag[2]),
    .ready(part_ready_flag[2]),
    .bist_fail(part_bist_fail[17:12]),
    .bist_done(part_bist_done[17:12])
  );

  steq_clamp #(
    .WIDTH(1)
  ) u_clamp_2_psum_valid (
    .clamp(isolated),
    .d(part_psum_valid[2]),
    .q(clamped_psum_valid[2])
  );

  steq_clamp #(
    .WIDTH(10)
  ) u_clamp_2_psum_tag (
    .clamp(isolated),
    .d(part_psum_tag[29:20]),
    .q(clamped_psum_tag[29:20])
  );

  steq_clamp #(
    .WIDTH(38)
  ) u_clamp_2_psum_data (
    .clamp(isolated),
    .d(part_psum_data[113:76]),
    .q(clamped_psum_data[113:76])
  );

  steq_clamp #(
    .WIDTH(1)
  ) u_clamp_2_idle (
    .clamp(isolated),
    .d(part_idle_flag[2]),
    .q(clamped_idle[2])
  );

  steq_clamp #(
    .WIDTH(1)
  ) u_clamp_2_ready (
    .clamp(isolated),
    .d(part_ready_flag[2]),
    .q(clamped_ready[2])
  );

  steq_clamp #(
    .WIDTH(6)
  ) u_clamp_2_bist_fail (
    .clamp(isolated),
    .d(part_bist_fail[17:12]),
    .q(clamped_bist_fail[17:12])
  );

  steq_clamp #(
    .WIDTH(6)
  ) u_clamp_2_bist_done (
    .clamp(isolated),
    .d(part_bist_done[17:12]),
    .q(clamped_bist_done[17:12])
  );

  steq_clamp #(
    .WIDTH(4)
  ) u_clamp_2_scan_out (
    .clamp(isolated),
    .d(part_scan_out[11:8]),
    .q(clamped_scan_out[11:8])
  );

  // Partition 3
  steq_part u_part3 (
    .clk(clk),
    .rst_n(edge_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(part_scan_out[15:12]),
    .sample_valid(edge_sample_valid[3]),
    .sample_first(edge_sample_first[3]),
    .sample_data(edge_sample_data[95:72]),
    .pass_start(edge_pass_start[3]),
    .pass_parity(edge_pass_parity[3]),
    .err_valid(edge_err_valid[3]),
    .err_ok(edge_err_ok[3]),
    .err_data(edge_err_data[127:96]),
    .cfg_mu_shift(mu_shift),
    .cfg_pwr_shift(pwr_shift),
    .cfg_pwr_floor(pwr_floor),
    .tap_wr_valid(edge_tap_valid[3]),
    .tap_wr_antenna(edge_tap_antenna[7:6]),
    .tap_wr_index(edge_tap_index[35:27]),
    .tap_wr_data(edge_tap_data[127:96]),
    .bist_en(edge_bist_en[3]),
    .bist_sel(edge_bist_sel[7:6]),
    .bist_ce(edge_bist_ce[3]),
    .bist_we(edge_bist_we[3]),
    .bist_addr(edge_bist_addr[31:24]),
    .bist_data(edge_bist_data[3]),
    .bist_cmp(edge_bist_cmp[3]),
    .bist_clear(edge_bist_clear[3]),
    .bist_last(edge_bist_last[3]),
    .psum_valid(part_psum_valid[3]),
    .psum_tag(part_psum_tag[39:30]),
    .psum_data(part_psum_data[151:114]),
    .idle(part_idle_flag[3]),
    .ready(part_ready_flag[3]),
    .bist_fail(part_bist_fail[23:18]),
    .bist_done(part_bist_done[23:18])
  );

  steq_clamp #(
    .WIDTH(1)
  ) u_clamp_3_psum_valid (
    .clamp(isolated),
    .d(part_psum_valid[3]),
    .q(clamped_psum_valid[3])
  );

  steq_clamp #(
    .WIDTH(10)
  ) u_clamp_3_psum_tag (
    .clamp(isolated),
    .d(part_psum_tag[39:30]),
    .q(clamped_psum_tag[39:30])
  );

  steq_clamp #(
    .WIDTH(38)
  ) u_clamp_3_psum_data (
    .clamp(isolated),
    .d(part_psum_data[151:114]),
    .q(clamped_psum_data[151:114])
  );

  steq_clamp #(
    .WIDTH(1)
  ) u_clamp_3_idle (
    .clamp(isolated),
    .d(part_idle_flag[3]),
    .q(clamped_idle[3])
  );

  steq_clamp #(
    .WIDTH(1)
  ) u_clamp_3_ready (
    .clamp(isolated),
    .d(part_ready_flag[3]),
    .q(clamped_ready[3])
  );

  steq_clamp #(
    .WIDTH(6)
  ) u_clamp_3_bist_fail (
    .clamp(isolated),
    .d(part_bist_fail[23:18]),
    .q(clamped_bist_fail[23:18])
  );

  steq_clamp #(
    .WIDTH(6)
  ) u_clamp_3_bist_done (
    .clamp(isolated),
    .d(part_bist_done[23:18]),
    .q(clamped_bist_done[23:18])
  );

  steq_clamp #(
    .WIDTH(4)
  ) u_clamp_3_scan_out (
    .clamp(isolated),
    .d(part_scan_out[15:12]),
    .q(clamped_scan_out[15:12])
  );

endmodule
