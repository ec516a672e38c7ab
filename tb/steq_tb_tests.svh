// Runs

  localparam int FAST_TIMING = 32'h0200_0040;

  // Common steps

  task automatic bench_init();
    rst_n = 0;
    trst_n = 0;
    tms = 1;
    tdi = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    sample_valid = '0;
    sample_first = '0;
    sample_data = '0;
    psum_in_valid = 0;
    psum_in_data = '0;
    err_in_valid = 0;
    err_in_sop = 0;
    err_in_data = '0;
    pwr_good = 0;
    regulator_auto = 1;
    regulator_count = 0;
    good_low = 0;
    last_req = 0;
    checking = 0;
    node_address = SELF;
    ctrl_shadow = 0;
    min_low_cycles = 'h400;
    prestart_loud = 0;
    word_halves = 8 * C;
    reads_since_reset = 0;
    reset_rise = 0;
    link_live = 0;
    frame_end = 0;
    quiet.delete();
    gap_pass = -1;
    gap_pair = 0;
    fixed_delay = 0;
    fixed_base = 20;
    resume_missed = 0;
    epoch = 0;
    stream_base = 0;
    node_offset = 0;
    gap_block = NEVER;
    psum_latency_max = 0;
    err_latency_max = 0;
    beats_checked = 0;
    words_forwarded = 0;
    for (int b = 0; b <= MAX_PASSES; b++) begin
      lag[b] = 0;
      word_plan[b] = EVEN_WORDS;
    end
    for (int n = 0; n < MAX_PASSES; n++) begin
      parity[n] = n % 2;
      contribution[n] = (n < passes) ? EXACT : ZERO;
      pass_first_beat[n] = 0;
      pass_wrong[n] = 0;
    end
  endtask

  // rst_n low from cycle fall, high again in cycle fall + length
  task automatic pulse_reset(input longint fall, input int length);
    at(fall);
    rst_n = 0;
    checking = 0;
    epoch++;
    at(fall + 6);
    beats_expected.delete();
    forward_expected.delete();
    link_live = 0;
    node_address = SELF;
    ctrl_shadow = 0;
    min_low_cycles = 'h400;
    reads_since_reset = 0;
    at(fall + 7);
    checking = 1;
    at(fall + length);
    rst_n = 1;
    reset_rise = fall + length;
  endtask

  task automatic bringup(input bit power, input logic [31:0] timing, input bit stray = 0);
    bench_init();
    at(10);
    trst_n = 1;
    at(12);
    checking = 1;
    at(20);
    rst_n = 1;
    reset_rise = 20;

    // Words without sop right after reset must be neither forwarded nor decoded
    if (stray) begin
      send_word(21, 0, header(2, SELF, START_DELAY));
      send_word(22, 0, 32'h111);
    end
    tap_ready = 0;
    fork
      begin
        tap_reset();
        tap_ready = 1;
      end
    join_none
    write_register(STEP, params[3]);
    write_register(PWR_FLOOR, params[4]);
    write_register(START_DELAY, start_delay);
    if (timing != 32'h0400_0100)
      write_register(PWR_TIMING, timing);
    if (power) begin
      write_register(CTRL, POWER_ON);
      wait_powered(timing[15:0]);
    end
    link_idle();
    while (!tap_ready)
      @(negedge clk);
  endtask

  // Streams start two blocks ahead of node block 0 with words the node must
  // ignore, and start is set in the middle of the block before block 0.
  task automatic start_node(input int bits, input int last_block);
    stream_base = cycle + 2 * BLOCK + 400;
    node_offset = 2;
    fork
      drive_samples(0, last_block + 2);
    join_none
    at(F(-1) + 1000);
    write_register(CTRL, bits | START);
  endtask

  task automatic report_pass_spacing(input int first, input int last);
    longint spacing;
    real msps;
    for (int n = first + 1; n <= last; n++) begin
      spacing = pass_first_beat[n] - pass_first_beat[n - 1];
      if (spacing != BLOCK)
        fail($sformatf("passes %0d and %0d start %0d cycles apart, not %0d", n - 1, n, spacing, BLOCK));
    end
    spacing = (pass_first_beat[last] - pass_first_beat[first]) / (last - first);
    msps = 32.0 / (spacing * period_ns) * 1000.0;
    $display("FIGURE msps_per_antenna %.2f", msps);
  endtask

  // Window of back-to-back full-rate passes for power and static drop. Pass 0
  // has no error frame and skips its update, so the window starts at pass 1.
  task automatic mark_full_rate(input int first, input int last);
    realtime from;
    at(T(first));
    from = $realtime;
    at(T(last) + BLOCK);
    $display("FIGURE full_rate_from_ns %.1f", from);
    $display("FIGURE full_rate_to_ns %.1f", $realtime);
  endtask

  // Full-rate workload: every stream, pair and lane busy, updates on, error
  // frames for every pass. Passes 0 to 6 add to upstream beats; after one idle
  // block period passes 7 to 9 run in chain_first mode, where their beats are
  // paced by the node and show the spacing of its passes.
  task automatic run_workload();
    watchdog(60000);
    load_scenario("workload");
    bringup(1, 32'h0400_0100);
    fork
      check_register(STATUS, 32'h0000_000e, 32'h0000_000f, "STATUS after power-up");
    join_none
    load_taps(0, tap_pairs);
    link_idle();
    gap_block = params[10];
    start_node(POWER_ON | UPDATE_ENABLE, blocks - 1);
    fork
      drive_beats(0, params[11] - 1);
      drive_frames(1, passes - 1);
      expect_paced(params[11], passes - 1);
      mark_full_rate(1, params[11] - 1);
    join_none
    at(T(params[11] - 1) + 2600);
    write_register(CTRL, POWER_ON | UPDATE_ENABLE | START | CHAIN_FIRST);
    at(T(passes - 1) + BLOCK + 100);
    report_pass_spacing(params[11], passes - 1);
    check_register(UPDATE_COUNT, 32'h0001_0000, '1, "UPDATE_COUNT (pass 0 skipped)");
    check_register(COMBINE_COUNT, 32'h0000_0000, '1, "COMBINE_COUNT");
    $display("FIGURE psum_latency_cycles %0d", psum_latency_max);
    $display("FIGURE err_latency_cycles %0d", err_latency_max);
    $display("FIGURE cycles %0d", cycle);
    if (beats_checked != passes * PAIRS)
      fail($sformatf("%0d beats checked, expected %0d", beats_checked, passes * PAIRS));
  endtask

  // chain_first with the partitions on, then powered down in the middle of pass 2.
  // Each block's words come every 2.5 cycles from its first, so block n+1 is
  // transformed while pass n starts and must not be taken for block n. Blocks
  // start 131 cycles further apart than at full rate, so the last paced beat
  // of a pass leaves 87 cycles before the next pass (85 at two lanes) and the
  // link's silence ends just after the first sums of that pass are queued.
  task automatic run_chain();
    watchdog(40000);
    load_scenario("basic");
    bringup(1, FAST_TIMING);
    word_halves = 5;
    for (int b = 0; b <= MAX_PASSES; b++)
      lag[b] = 131 * b;
    load_taps(0, tap_pairs);
    link_idle();
    contribution[3] = ZERO;
    contribution[4] = ZERO;
    start_node(POWER_ON | CHAIN_FIRST, blocks - 1);
    fork
      expect_paced(0, passes - 1);
      drive_ignored_beats(T(0), T(passes - 1) + BLOCK);
    join_none
    at(T(2) + 1000);
    write_register(CTRL, START | CHAIN_FIRST);
    at(T(passes - 1) + BLOCK + 100);
    if (pwr_req !== 1'b0)
      fail("pwr_req still high after power-down");
    if (beats_checked != passes * PAIRS)
      fail($sformatf("%0d beats checked, expected %0d", beats_checked, passes * PAIRS));
    restart_after_late_power_up();
  endtask

  // One block at full rate on every stream, the words of scenario block 0 or zero
  task automatic drive_block(input longint first, input bit loud);
    for (int w = 0; w < 128; w++) begin
      at(first + 16 * w);
      sample_valid = 4'hf;
      sample_first = (w == 0) ? 4'hf : 4'h0;
      for (int p = 0; p < 4; p++)
        sample_data[24*p +: 24] = loud ? samples_mem[p * 128 + w] : 24'd0;
      at(first + 16 * w + 1);
      sample_valid = 4'h0;
      sample_first = 4'h0;
    end
  endtask

  // The partitions come up in the middle of a loud block, which they must
  // not record. The next block is quiet and cut after a few words by
  // clearing start, and after start is set again blocks 0 and 1 are quiet
  // too. Pass 0's window then holds the cut block, whose missing words must
  // read as zero, so with the taps of pairs 0 to 63 loaded every paced beat
  // carries zero. The run ends after pair 127 of pass 0.
  task automatic restart_after_late_power_up();
    longint loud_first;
    longint cut_first;
    int checked;
    for (int b = 0; b <= MAX_PASSES; b++)
      lag[b] = 0;
    for (int n = 0; n < MAX_PASSES; n++)
      contribution[n] = ZERO;
    write_register(CTRL, START | POWER_ON);
    loud_first = cycle + 20;
    cut_first = loud_first + BLOCK;
    fork
      drive_block(loud_first, 1);
    join_none
    wait_powered(64);
    if (cycle > loud_first + 16 * 96)
      fail("partitions ready too late in the loud block");
    for (int i = 0; i < 4 * 64; i++)
      write_taps(cycle + 1, i, i / 4, i % 4);
    at(cut_first - 10);
    if (link_queue.size() != 0)
      fail("tap writes still on the link at the cut block");
    fork
      drive_block(cut_first, 0);
    join_none
    at(cut_first + 16 * 4);
    write_register(CTRL, POWER_ON);
    at(cut_first + 1000);
    write_register(CTRL, START | POWER_ON | CHAIN_FIRST);
    stream_base = cut_first + BLOCK;
    node_offset = 0;
    start_delay = 0;
    checked = beats_checked;
    fork
      drive_block(F(0), 0);
      drive_block(F(1), 0);
      expect_paced(0, 0);
    join_none
    at(T(0) + 46 + C * 128);
    if (beats_checked - checked != 128)
      fail($sformatf("%0d beats checked after the restart, expected 128", beats_checked - checked));
  endtask

  // Power-down in mid-traffic, power-up with memory clear and a tap reload
  // aimed at words in flight, then a quick mute and unmute and a regulator trip.
  // The write of pair j lands about j/2 - 22 cycles after the word is read,
  // so the later writes sweep across its flight to the write-back.
  task automatic aimed_write(input int n, input int part, input int j);
    longint t;
    t = T(n) + C * j - 8 + j / 2;
    write_taps(t - 4, 4 * tap_pairs + 4 * j + part, j, part);
  endtask

  task automatic aimed_reload(input int n, input int part, input int odd);
    for (int j = odd; j < reload_pairs; j += 2)
      aimed_write(n, part, j);
  endtask

  task automatic plain_reload(input longint earliest, input int part);
    for (int j = 0; j < reload_pairs; j++)
      write_taps(earliest, 4 * tap_pairs + 4 * j + part, j, part);
  endtask

  // Pairs of partition 1 that are reloaded only in flight, a pass late
  function automatic bit late_reload(input int j);
    return j >= 50 && j <= 58 && j % 4 == 2;
  endfunction

  task automatic run_power();
    longint trip;
    watchdog(50000);
    load_scenario("power");
    bringup(1, FAST_TIMING);
    load_taps(0, tap_pairs);
    link_idle();
    for (int n = power_down_pass + 1; n < reload_block; n++)
      contribution[n] = ZERO;
    for (int n = passes; n < MAX_PASSES; n++)
      contribution[n] = ZERO;
    start_node(POWER_ON | UPDATE_ENABLE, blocks + 2);
    fork
      drive_beats(0, passes + 2);
      drive_frames(1, passes - 1);
    join_none

    // Power-down and power-up
    at(T(power_down_pass) + 1000);
    write_register(CTRL, START);
    at(T(power_down_pass + 1) + 500);
    write_register(CTRL, START | POWER_ON);
    at(T(reload_block - 2) - 200);
    if (pwr_req !== 1'b1 || pwr_good !== 1'b1)
      fail("partitions not powered again before the reload");
    aimed_reload(reload_block - 2, 2, 0);
    plain_reload(T(reload_block - 2) + 400, 0);
    for (int j = 0; j < reload_pairs; j++)
      if (!late_reload(j))
        write_taps(T(reload_block - 2) + 400, 4 * tap_pairs + 4 * j + 1, j, 1);
    at(T(reload_block - 1) - 40);

    // The late pairs of partition 1 still hold the cleared taps when their
    // reload lands in flight, so a write-back that is not dropped shows in
    // the sums of the reload block.
    for (int j = 0; j < reload_pairs; j++)
      if (j % 2 == 1)
        aimed_write(reload_block - 1, 2, j);
      else if (late_reload(j))
        aimed_write(reload_block - 1, 1, j);
    plain_reload(T(reload_block - 1) + 400, 3);
    at(T(reload_block - 1) + 1200);
    write_register(CTRL, START | POWER_ON | UPDATE_ENABLE);

    // Quick mute and unmute in the last pass with sums
    at(T(passes - 1) + 1000);
    write_register(CTRL, START);
    wait_cycles(3);
    write_register(CTRL, START | POWER_ON);
    at(T(passes - 1) + BLOCK + 200);
    if (pwr_req !== 1'b0)
      fail("pwr_req did not drop after the mute");
    wait_powered(64);

    // Regulator trip while running
    trip = cycle + 300;
    at(trip);
    regulator_auto = 0;
    pwr_good = 0;
    at(trip + 8);
    if (pwr_req !== 1'b0)
      fail("pwr_req still high 8 cycles after power-good fell");
    at(trip + 100);
    regulator_auto = 1;
    wait_powered(64);
    at(T(passes + 2) + BLOCK + 200);
    check_register(UPDATE_COUNT, 32'h0001_0000, '1, "UPDATE_COUNT");
  endtask

  // Resets: trst_n alone, a power cycle, then rst_n alone, each in mid-traffic
  task automatic run_resets();
    logic [31:0] id;
    logic [31:0] unused;
    longint fall;
    watchdog(40000);
    load_scenario("basic");
    bringup(1, FAST_TIMING);
    load_taps(0, tap_pairs);
    link_idle();
    for (int n = 2; n < MAX_PASSES; n++)
      contribution[n] = ZERO;
    start_node(POWER_ON, blocks - 1);
    fork
      drive_beats(0, passes - 1);
    join_none

    // Test reset, then an access in the first tck cycle after it
    at(T(0) + 500);
    @(negedge tck);
    trst_n = 0;
    tms = 0;
    @(negedge tck);
    @(negedge tck);
    trst_n = 1;
    tap_move(0);
    tap_instruction(IDCODE);
    tap_data(32, 0, id);
    if (id !== 32'h1005_7e01)
      fail($sformatf("IDCODE %h after trst_n", id));

    // Partitions' reset through a power cycle
    at(T(1) + 1000);
    write_register(CTRL, START);
    at(T(2) + 200);
    write_register(CTRL, START | POWER_ON);

    // Core reset, with a beat and a header in the first cycle after it
    fall = T(3) + 700;
    quiet.push_back('{fall - 12, fall + 14});
    pulse_reset(fall, 10);
    send_word(cycle + 1, 1, header(2, SELF, START_DELAY));
    send_word(cycle + 1, 0, 32'h0ab);
    at(cycle + 1);
    psum_in_valid = 1;
    psum_in_data = {$urandom, $urandom};
    begin
      beat_t e;
      e.arrived = cycle;
      e.due = cycle + 5;
      e.paced = 0;
      e.mode = ZERO;
      e.pass = -1;
      e.pair = 0;
      e.tag = psum_in_data[47:38];
      e.data = psum_in_data[37:0];
      e.sum = '0;
      beats_expected.push_back(e);
    end
    at(cycle + 1);
    psum_in_valid = 0;
    at(T(passes - 1) + BLOCK + 100);
    check_register(START_DELAY, 32'h0ab, 32'h1ff, "START_DELAY written in the first cycle after reset");
    check_register(CTRL, 32'h0, 32'hf, "CTRL after reset");
    if (pwr_req !== 1'b0)
      fail("pwr_req high after rst_n");
  endtask

  // Sync packets. The node starts one block out of step with the chain, as
  // after a reset of its own, so its sums meet no beat until a sync moves the
  // parity of its block 3. A second sync within 128 cycles of a block boundary
  // must be ignored. Beats stop for a while before pass 3 so that the combiner
  // empties its queue of sums with the wrong parity. A last phase restarts the
  // node on a new stream.
  task automatic run_sync();
    watchdog(30000 + 5 * BLOCK);
    load_scenario("basic");
    bringup(1, FAST_TIMING);
    load_taps(0, tap_pairs);
    link_idle();
    for (int n = 0; n < MAX_PASSES; n++)
      parity[n] = (n + 1) % 2;
    for (int n = 0; n < 3; n++)
      contribution[n] = ANY;
    start_node(POWER_ON, blocks - 1);
    quiet.push_back('{T(3) - 250, T(3) + 30});
    fork
      drive_beats(0, passes - 1);
    join_none
    at(F(2) + 1000);
    send_word(F(2) + 1002, 1, header(5, BROADCAST, parity[3]));
    at(F(4) - 100);
    send_word(F(4) - 60, 1, header(5, SELF, 1 - parity[4]));
    at(T(passes - 1) + BLOCK + 100);
    check_register(LINK_COUNT, 32'h0000_0001, '1, "LINK_COUNT (one ignored sync)");
    restart_with_open_burst();
  endtask

  // start is cleared and set again as a chain_first node on a new stream.
  // Block 0 ends 4 cycles before block 1 begins, and block 1's words 1 to 63
  // come in consecutive cycles while block 0's windows are read, so pair
  // writes must queue behind the reads of the single-port sample buffer.
  // Pass 1 reads blocks 0 and 1 and must carry every sum. Pass 0's window
  // begins with the last block recorded before the restart.
  task automatic restart_with_open_burst();
    int checked;
    longint from;
    write_register(CTRL, POWER_ON);
    link_idle();
    for (int n = 0; n < MAX_PASSES; n++) begin
      parity[n] = n % 2;
      contribution[n] = ZERO;
    end
    contribution[0] = ANY;
    contribution[1] = EXACT;
    word_plan[0] = LATE_END;
    word_plan[1] = OPEN_BURST;
    from = cycle;
    write_register(CTRL, POWER_ON | CHAIN_FIRST | START);
    link_idle();
    stream_base = cycle + 200;
    node_offset = 0;
    checked = beats_checked;
    fork
      drive_samples(0, 2);
      expect_paced(0, 1);
    join_none
    at(T(1) + BLOCK + 46);
    if (beats_checked - checked != 2 * PAIRS)
      fail($sformatf("%0d beats checked after the restart, expected %0d", beats_checked - checked, 2 * PAIRS));
    $display("[%0d] restart phase took %0d cycles", cycle, cycle - from);
  endtask

  // Error frames just in time, half late, missing and discarded, with a low
  // power floor so that small estimates set the step
  task automatic run_frames();
    int unwritten;
    int skipped;
    watchdog(45000);
    load_scenario("frames");
    bringup(1, FAST_TIMING);
    load_taps(0, tap_pairs);
    link_idle();
    // Passes 2 and 3 start 2 cycles further apart than at full rate, and
    // passes 5 and 6 another 6, so that reads of the new pass meet
    // write-backs of the old one in one tap memory or the other.
    for (int b = 4; b <= MAX_PASSES; b++)
      lag[b] = (b < 7) ? 2 : 8;
    start_node(POWER_ON | UPDATE_ENABLE, blocks - 1);
    fork
      drive_beats(0, passes - 1);
      drive_frames(1, passes - 1);
    join_none
    at(T(passes - 1) + BLOCK + 100);
    unwritten = 0;
    skipped = 0;
    for (int n = 0; n < passes; n++) begin
      if (passes_mem[n] == 3)
        unwritten += PAIRS / 2;
      if (passes_mem[n] == 0 || passes_mem[n] == 4)
        skipped++;
    end
    check_register(UPDATE_COUNT, {skipped[15:0], unwritten[15:0]}, '1,
                   $sformatf("UPDATE_COUNT (%0d unwritten, %0d skipped)", unwritten, skipped));
    check_register(LINK_COUNT, 32'h0001_0000, '1, "LINK_COUNT (one discarded header)");
    write_register(UPDATE_COUNT, 32'h1234);
    link_idle();
    check_register(UPDATE_COUNT, 32'h0, '1, "UPDATE_COUNT after a write");
  endtask

  // Upstream link silent for 3,500 cycles, and a gap of ten beats. Then two
  // supply glitches, in passes 7 and 9 of zero data, with the link silent
  // from the start of the pass until shortly after the glitch.
  task automatic run_upstream();
    int skipped;
    int misses;
    int drops;
    longint glitch [0:1];
    logic [31:0] count [0:2];
    watchdog(50000);
    load_scenario("basic");
    bringup(1, FAST_TIMING);
    load_taps(0, tap_pairs);
    link_idle();
    start_node(POWER_ON, blocks + 5);
    // The model gives no sums past the last block's pass.
    contribution[passes] = ANY;
    contribution[passes + 1] = ANY;
    fixed_delay = 1;
    quiet.push_back('{T(1) + C * 200 + 40, T(1) + C * 200 + 40 + 3500});
    gap_pass = 4;
    gap_pair = 20;
    plan_glitch(7, 0, glitch[0]);
    plan_glitch(9, 2, glitch[1]);
    fork
      drive_beats(0, passes + 5);
    join_none
    at(T(passes - 1) + BLOCK + 300);
    skipped = passes * PAIRS - beats_sent(0, passes - 1, 0, T(passes + 6));
    misses = 1;
    drops = skipped + 1;
    if (resume_missed) begin
      misses++;
      drops++;
    end
    $display("[%0d] %0d beats skipped, first beat after the silence %s", cycle, skipped,
             resume_missed ? "missed" : "met its sum");
    check_register(COMBINE_COUNT, {drops[15:0], misses[15:0]}, '1, "COMBINE_COUNT");

    // Every beat after a glitch misses, while the count stands still in the silences.
    write_register(PWR_TIMING, 32'h0);
    link_idle();
    at(T(7) + 100);
    fork
      read_register(COMBINE_COUNT, count[0]);
      supply_glitch(glitch[0]);
    join
    at(T(9) + 100);
    fork
      read_register(COMBINE_COUNT, count[1]);
      supply_glitch(glitch[1]);
    join
    at(T(passes + 6) + 200);
    read_register(COMBINE_COUNT, count[2]);
    for (int i = 0; i < 2; i++) begin
      misses = beats_sent(7 + 2 * i, 8 + 2 * i, quiet[1 + i].to, (i == 0) ? quiet[2].from : T(passes + 7));
      if (count[i + 1][15:0] - count[i][15:0] != misses)
        fail($sformatf("%0d misses after the glitch in pass %0d, expected %0d", count[i + 1][15:0] - count[i][15:0],
                       7 + 2 * i, misses));
      else
        $display("[%0d] %0d misses after the glitch in pass %0d", cycle, misses, 7 + 2 * i);
    end
  endtask

  // A glitch late in odd pass n, at the given phase of the pair cycle, between
  // two flushes of the silent link. The tag-0 beat of pass n+1 must then find
  // no sum: the partitions are not ready again by T(n+1), and during the
  // glitch they are isolated. Two phases half a pair apart cover every cycle
  // in which a partial may leave.
  task automatic plan_glitch(input int n, input int phase, output longint glitch);
    longint last;
    longint flush;
    last = 0;
    for (int j = 0; j < PAIRS; j++)
      if (beat_time(n - 1, j) < T(n) + 40 && beat_time(n - 1, j) > last)
        last = beat_time(n - 1, j);
    flush = last + 128 * ((T(n + 1) - 60 - last - 10) / 128);
    glitch = flush + 10;
    while ((glitch - T(n)) % 4 != phase)
      glitch++;
    quiet.push_back('{T(n) + 40, flush + 90});
  endtask

  // pwr_good low across two clock edges
  task automatic supply_glitch(input longint glitch);
    at(glitch - 2);
    regulator_auto = 0;
    pwr_good = 0;
    at(glitch);
    pwr_good = 1;
    at(glitch + 10);
    if (pwr_req !== 1'b1)
      fail("pwr_req not high again after a glitch of power-good");
    regulator_auto = 1;
  endtask

  // BIST in test mode from power-on, register reads cut off by trst_n, BIST
  // with the partitions off and on, then cut by a supply trip that must also
  // clear update_enable, and once more clean
  task automatic run_bist();
    real cut_delays [] = '{1.3, 1.8, 2.3, 2.8};
    longint trip;
    watchdog(120000);
    load_scenario("basic");
    bench_init();
    test_mode = 1;
    regulator_auto = 0;
    pwr_good = 1;
    at(10);
    trst_n = 1;
    at(12);
    checking = 1;
    at(20);
    rst_n = 1;
    reset_rise = 20;
    tap_reset();
    if (pwr_req !== 1'b1)
      fail("pwr_req not held high in test mode");
    start_bist();
    finish_bist(1, 32'h0, 32'h0);

    // Reads cut off by trst_n
    // In test mode the partition reset follows rst_n, so CTRL keeps 0x3.
    write_register(START_DELAY, 32'h0f7);
    write_register(CTRL, CHAIN_FIRST | UPDATE_ENABLE);
    link_idle();
    check_register(CTRL, 32'h3, 32'hf, "CTRL before the cut reads");
    foreach (cut_delays[i])
      check_read_cut(NODE_ADDR, 32'h3e, START_DELAY, 32'h0f7, cut_delays[i], 1);
    check_read_cut(NODE_ADDR, 32'h3e, START_DELAY, 32'h0f7, 2.3, 2);

    // Partitions off
    test_mode = 0;
    regulator_auto = 1;
    pulse_reset(cycle + 2, 10);
    wait_cycles(100);
    if (pwr_req !== 1'b0)
      fail("pwr_req high with the partitions off");
    start_bist();
    finish_bist(0, 32'h00ff_ffff, 32'h00ff_ffff);

    // Partitions on
    write_register(PWR_TIMING, FAST_TIMING);
    write_register(CTRL, POWER_ON);
    wait_powered(64);
    start_bist();
    finish_bist(1, 32'h0, 32'h0);

    // update_enable set when the supply trips
    write_register(CTRL, POWER_ON | UPDATE_ENABLE);
    link_idle();
    check_register(CTRL, 32'ha, 32'hf, "CTRL before the trip");

    // Supply trip in the 256x64 March
    // The start lands about one tck before start_bist returns, and the
    // 256x128 type takes the first 2,560 cycles. We trip the supply in the
    // 256x64 type's fourth element (down r0, w1) and the partitions are back
    // about 900 cycles later, in its last (up r0). Their upper words miss the
    // fifth element's writes, so the run ends on a failed compare in every
    // 256x64 memory of the partitions.
    start_bist();
    trip = cycle + 2560 + 1440;
    at(trip);
    regulator_auto = 0;
    pwr_good = 0;
    at(trip + 100);
    regulator_auto = 1;

    // Power-good comes back about 800 cycles after the trip. Outside these
    // bounds the partitions are back before the fifth element has written
    // the top word or after the last element has read it, and the run no
    // longer ends on a failed compare.
    while (pwr_good !== 1'b1 && cycle < trip + 1500)
      @(negedge clk);
    if (cycle < trip + 300 || cycle > trip + 1000)
      fail($sformatf("power-good back %0d cycles after the trip in the BIST run, not 300 to 1000", cycle - trip));
    finish_bist(0, 32'h00ff_ffff, 32'h00ff_ffff);
    check_register(STATUS, 32'h0000_004e, 32'h0000_00ff, "STATUS after the trip");
    check_register(CTRL, 32'h8, 32'hf, "CTRL after the trip");

    // A clean run must not see what the broken one left behind.
    start_bist();
    finish_bist(1, 32'h0, 32'h0);
  endtask

  // Every packet type, enumeration, node addressing and a reset in mid-frame
  task automatic run_packets();
    longint fall;
    int decoy;
    watchdog(90000);
    load_scenario("basic");
    bringup(0, 32'h0400_0100, 1);
    write_register(START_DELAY, 32'h1a5);
    send_word(cycle + 1, 1, header(0, SELF, 5));
    send_word(cycle + 1, 1, header(6, BROADCAST, 0));
    send_word(cycle + 1, 1, header(15, SELF, 0));
    send_word(cycle + 1, 0, 32'h0000_0155);

    // Enumeration, then writes to the old, the new and the broadcast address
    send_word(cycle + 1, 1, header(4, 9, 0));
    link_idle();
    write_register(PWR_FLOOR, 32'h1234, SELF);
    write_register(STEP, 32'h305, 9);
    write_register(PWR_TIMING, FAST_TIMING, BROADCAST);
    write_register('h05, 32'hdead, 9);

    // A header ends the register write before its data word
    send_word(cycle + 1, 1, header(2, 9, START_DELAY));
    send_word(cycle + 1, 1, header(7, 9, 0));
    send_word(cycle + 1, 0, 32'h077);
    link_idle();
    check_register(NODE_ADDR, 32'd9, 32'h3f, "NODE_ADDR after enumeration");
    check_register(START_DELAY, 32'h1a5, 32'h1ff, "START_DELAY");
    check_register(PWR_FLOOR, 32'h100, '1, "PWR_FLOOR (write to the old address)");
    check_register(STEP, 32'h305, 32'hfff, "STEP");
    check_register(PWR_TIMING, FAST_TIMING, '1, "PWR_TIMING (broadcast)");
    check_register('h05, 32'h0, '1, "unused address");

    // Tap writes to the node, to broadcast and to other nodes
    write_register(CTRL, POWER_ON, 9);
    wait_powered(64);
    for (int i = 0; i < 4 * tap_pairs; i++) begin
      write_taps(cycle + 1, i, i / 4, i % 4, (i % 2) ? 9 : BROADCAST);
      if (i % 5 == 0) begin
        decoy = (i + 1) % (4 * tap_pairs);
        write_taps(cycle + 1, decoy, i / 4, i % 4, (i % 3) ? SELF : 10);
      end
    end
    link_idle();
    start_delay = 'h1a5;
    for (int n = 2; n < MAX_PASSES; n++)
      contribution[n] = ZERO;
    stream_base = cycle + 2 * BLOCK + 400;
    node_offset = 2;
    fork
      drive_samples(0, 4);
      expect_paced(0, 1);
    join_none
    at(F(-1) + 1000);
    write_register(CTRL, POWER_ON | CHAIN_FIRST | START, 9);

    // Reset in the middle of an error frame
    at(T(1) + BLOCK + 200);
    send_word(cycle + 1, 1, header(1, 9, 0));
    for (int j = 0; j < 200; j++)
      send_word(cycle + 1, 0, j);
    fall = cycle + 60;
    pulse_reset(fall, 10);
    link_idle();
    send_word(cycle + 1, 1, header(0, SELF, 0));
    link_idle();
    if (words_forwarded == 0)
      fail("nothing forwarded");
    check_register(NODE_ADDR, 32'd62, 32'h3f, "NODE_ADDR after reset");

    // Register reads through the TAP
    check_read_snapshot(START_DELAY, 32'h0c3, 32'h15a, 32'h1ff);
    check_read_after_trst(START_DELAY, 32'h15a, 1);
    check_read_after_trst(START_DELAY, 32'h15a, 0);
    check_read_after_rst(START_DELAY, 32'h15a, 0);

    // The first core reset has set STEP back to its reset value
    check_read_after_rst(STEP, 32'h40a, 1);
    check_read_lost(START_DELAY, 32'h40a, 32'h0c7);
  endtask

  // Start bit and start delay, first from power-on with loud samples before
  // block 0 that must not reach its window, then after a reset in mid-traffic.
  // In the first part a sync in the middle of block 2 gives block 3 the parity
  // of block 2, as when a node is moved by one block, so the first sums of
  // pass 3 are queued while the last paced beats of pass 2, with the same
  // tags, still leave. Every paced beat of both passes must carry its sum.
  task automatic run_start();
    longint fall;
    int first;
    int checked;
    watchdog(40000);
    load_scenario("basic");
    bringup(1, FAST_TIMING);
    load_taps(0, tap_pairs);
    link_idle();
    prestart_loud = 1;
    for (int n = 4; n < MAX_PASSES; n++)
      contribution[n] = ZERO;
    for (int n = 3; n < MAX_PASSES; n++)
      parity[n] = (n + 1) % 2;
    start_node(POWER_ON | CHAIN_FIRST, 14);
    fork
      expect_paced(0, 3);
    join_none
    send_word(F(2) + BLOCK / 2, 1, header(5, SELF, parity[2]));
    fall = T(3) + 1500;
    pulse_reset(fall, 10);

    // chain_first alone must not start passes
    for (int n = 0; n < MAX_PASSES; n++) begin
      contribution[n] = ZERO;
      parity[n] = n % 2;
    end
    send_word(fall + 11, 1, header(2, SELF, CTRL));
    send_word(fall + 11, 0, CHAIN_FIRST);
    ctrl_shadow = CHAIN_FIRST;
    wait_cycles(BLOCK + 200);
    write_register(START_DELAY, 37);
    link_idle();

    // The first sample_first after start begins block 0
    first = (cycle - stream_base) / BLOCK + 2;
    at(stream_F(first) - 1000);
    $display("[%0d] start set before stream block %0d at cycle %0d", cycle, first, stream_F(first));
    write_register(CTRL, CHAIN_FIRST | START);
    node_offset = first;
    start_delay = 37;
    checked = beats_checked;
    fork
      expect_paced(0, 2);
    join_none
    // Count after pass 1's last beat and before pass 2's first at T(2) + 48
    at(T(1) + BLOCK + 46);
    if (beats_checked - checked != 2 * PAIRS)
      fail($sformatf("%0d beats checked after start, expected %0d", beats_checked - checked, 2 * PAIRS));
  endtask

  // Stale sums: the upstream link falls silent early in pass 1 while the
  // partitions go on queueing its sums after the first flush, a supply trip
  // then stops them, and they come up again only after pass 3 has begun, so
  // they skip it. The link returns in pass 3, whose tags repeat those of pass
  // 1. No beat may carry a sum of pass 1, and every beat of pass 3 misses. The
  // drops depend on the cycle in which the trip cuts the pass. Upstream beats
  // come 40 cycles after their sums are due, and blocks start 150 cycles
  // further apart than at full rate, so the link's silence before pass 1
  // ends between the arrival of its first sums and their beats.
  task automatic run_stale();
    int misses;
    watchdog(30000);
    load_scenario("basic");
    bringup(1, FAST_TIMING);
    load_taps(0, tap_pairs);
    link_idle();
    for (int n = 2; n < MAX_PASSES; n++)
      contribution[n] = ZERO;
    for (int b = 0; b <= MAX_PASSES; b++)
      lag[b] = 150 * b;
    start_node(POWER_ON, blocks - 1);
    fixed_delay = 1;
    fixed_base = 40;
    quiet.push_back('{T(1) + C * 60 + 40, T(3) + C * 50 + 40});
    fork
      drive_beats(0, passes - 1);
    join_none

    // Trip with the sums of pairs 90 to 120 queued
    at(T(1) + C * 120 + 40);
    regulator_auto = 0;
    pwr_good = 0;
    write_register(CTRL, START);
    wait_cycles(100);
    regulator_auto = 1;
    // Regulator, settling, release and the memory clear put ready about 150 cycles after T(3).
    at(T(3) - 500);
    write_register(CTRL, START | POWER_ON);
    at(T(passes - 1) + BLOCK + 300);
    misses = beats_sent(3, 3, 0, T(passes));
    check_register(COMBINE_COUNT, misses, 32'h0000_ffff, "COMBINE_COUNT misses");
  endtask

  initial begin
    passes = 0;
    bench_init();
    wait_cycles(1);
    $display("run %s", test_name);
    case (test_name)
      "workload": run_workload();
      "chain": run_chain();
      "power": run_power();
      "resets": run_resets();
      "sync": run_sync();
      "frames": run_frames();
      "upstream": run_upstream();
      "bist": run_bist();
      "packets": run_packets();
      "start": run_start();
      "stale": run_stale();
      "smoothing": run_smoothing();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

  // Power estimates with pwr_shift at 8, the top bit of its field. Pass 2 is
  // the first to update, from block 0's spectra, so the sums of pass 3 carry
  // steps taken from those estimates. Phases with early blocks and with
  // block pairs follow.
  task automatic run_smoothing();
    watchdog(30000 + 17 * BLOCK + 12000 + 11 * BLOCK + 14000);
    load_scenario("smoothing");
    bringup(1, FAST_TIMING);
    load_taps(0, tap_pairs);
    link_idle();
    start_node(POWER_ON | UPDATE_ENABLE, blocks - 1);
    fork
      drive_beats(0, passes - 1);
      drive_frames(1, passes - 1);
    join_none
    at(T(passes - 1) + BLOCK + 300);
    if (beats_checked != passes * PAIRS)
      fail($sformatf("%0d beats checked, expected %0d", beats_checked, passes * PAIRS));
    check_register(UPDATE_COUNT, 32'h0001_0000, '1, "UPDATE_COUNT (pass 0 skipped)");
    run_early_blocks();
    run_block_pairs();
  endtask

  // Blocks at full rate whose last word comes exactly at T(n) - 300, from a
  // chain_first node with taps on every pair, STEP 0 and updates on. Block 1's
  // first words come two cycles apart while block 0's windows are read, and
  // block 2's words 1 to 127 in consecutive cycles. From pass 1 on, pass n-1
  // updates while block n+1 is transformed, so the sums of pass n show which
  // spectra the update used. Start is then cleared and set again, see
  // restart_after_stop.
  task automatic run_early_blocks();
    int checked;
    int stop;
    pulse_reset(cycle + 2, 10);
    load_scenario("early");
    stop = params[12];
    for (int n = 0; n < MAX_PASSES; n++)
      contribution[n] = (n < passes) ? EXACT : ZERO;
    write_register(STEP, params[3]);
    write_register(PWR_FLOOR, params[4]);
    write_register(START_DELAY, start_delay);
    write_register(PWR_TIMING, FAST_TIMING);
    write_register(CTRL, POWER_ON);
    wait_powered(64);
    word_plan[0] = LATE_END;
    word_plan[1] = FIRST_BURST;
    word_plan[2] = LAST_BURST;
    for (int b = 3; b < blocks; b++)
      word_plan[b] = EARLY_END;
    checked = beats_checked;

    // The streams start while the tap writes are still on the link, timed so
    // that start is set a little after the last of them, as in start_node.
    load_taps(0, tap_pairs);
    stream_base = cycle + 20 * tap_pairs + 100 - BLOCK - 1000;
    node_offset = 2;
    fork
      drive_samples(0, blocks + 1);
    join_none
    at(F(-1) + 1000);
    if (link_queue.size() != 0)
      fail("tap writes still on the link at start");
    write_register(CTRL, POWER_ON | UPDATE_ENABLE | CHAIN_FIRST | START);
    fork
      expect_paced(0, stop - 1);
      drive_frames(1, passes - 1);
      restart_after_stop(stop);
    join_none
    at(T(stop - 1) + BLOCK + 300);
    if (beats_checked - checked != stop * PAIRS)
      fail($sformatf("%0d beats checked with early blocks, expected %0d", beats_checked - checked, stop * PAIRS));
    check_register(UPDATE_COUNT, 32'h0001_0000, '1, "UPDATE_COUNT with early blocks (pass 0 skipped)");

    // Last pass of the new start, up to pair 127
    at(T(passes - 1) + 46 + C * 128);
    if (beats_checked - checked != (passes - 3) * PAIRS + 128)
      fail($sformatf("%0d beats checked with early blocks and the restart, expected %0d", beats_checked - checked,
                     (passes - 3) * PAIRS + 128));
  endtask

  // Start is cleared between the last word of block s+1 and T(s), so passes s
  // and s+1 never run, and set again in the idle end of block s+1. Block s+2
  // is then block 0 and keeps the scenario's parity because s is even. Block
  // s+1 is the last that the partitions record before the stop, and pass 1 of
  // the new start must take its spectra as X(n-2) for its update, which shows
  // in the sums of pass 2. Pass 0 of the new start gets no frame and skips
  // its update.
  task automatic restart_after_stop(input int stop);
    at(word_time(stop + 1 + node_offset, 127) + 40);
    write_register(CTRL, POWER_ON | UPDATE_ENABLE | CHAIN_FIRST);
    at(F(stop + 2) - 1000);
    write_register(CTRL, POWER_ON | UPDATE_ENABLE | CHAIN_FIRST | START);
    expect_paced(stop + 2, passes - 1);
  endtask

  // Block pairs at full rate from a chain_first node with taps on every pair
  // and updates off. Each even block n sends word 0 in cycle F(n) and the
  // rest in the 127 cycles before F(n+1), and each odd block n+1 sends all its
  // words in consecutive cycles, the last at T(n) - 300. At START_DELAY 5 an odd
  // block is complete while the even block's windows are still read, and at
  // 65 its window reads begin while the even block's transform still sends
  // bins. Passes 0 to 3 run at 5, then start is cleared before T(4) and set
  // again at 65 for passes 0 to 3 of the new start, the model's passes 6 to 9.
  task automatic run_block_pairs();
    int checked;
    int stop;
    longint from;
    pulse_reset(cycle + 2, 10);
    from = cycle;
    load_scenario("pairs");
    stop = params[12];
    for (int n = 0; n < MAX_PASSES; n++)
      contribution[n] = (n < passes) ? EXACT : ZERO;
    write_register(START_DELAY, start_delay);
    write_register(PWR_TIMING, FAST_TIMING);
    write_register(CTRL, POWER_ON);
    wait_powered(64);
    for (int b = 0; b < blocks; b++)
      word_plan[b] = (b % 2) ? LAST_BURST : TAIL_BURST;
    checked = beats_checked;

    load_taps(0, tap_pairs);
    stream_base = cycle + 20 * tap_pairs + 100 - BLOCK - 1000;
    node_offset = 2;
    fork
      drive_samples(0, blocks + 1);
    join_none
    at(F(-1) + 1000);
    write_register(CTRL, POWER_ON | CHAIN_FIRST | START);

    // The new delay holds for every T(n) once pass stop - 1 has its beats queued.
    fork
      expect_paced(0, stop - 1);
      begin
        at(word_time(stop + 1 + node_offset, 127) + 40);
        write_register(CTRL, POWER_ON | CHAIN_FIRST);
        write_register(START_DELAY, 65);
      end
    join
    start_delay = 65;
    write_register(CTRL, POWER_ON | CHAIN_FIRST | START);
    $display("[%0d] start set again with START_DELAY %0d before block %0d", cycle, start_delay, stop + 2);
    fork
      expect_paced(stop + 2, passes - 1);
    join_none
    at(T(passes - 1) + C * PAIRS + 48);
    if (beats_checked - checked != (passes - 2) * PAIRS)
      fail($sformatf("%0d beats checked with block pairs, expected %0d", beats_checked - checked,
                     (passes - 2) * PAIRS));
    $display("[%0d] block pair phases took %0d cycles", cycle, cycle - from);
  endtask
