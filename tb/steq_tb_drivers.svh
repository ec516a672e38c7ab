// Traffic drivers, the regulator and the output checkers

  // Reset state of the bench's own view of the node
  longint reset_rise;
  bit checking;
  int node_address;
  int ctrl_shadow;
  bit prestart_loud;
  bit tap_ready;
  int min_low_cycles;
  // Spacing of a stream's words, in half cycles
  int word_halves;
  // Word times of each node block, EVEN_WORDS at word_halves unless a run sets them
  int word_plan [0:MAX_PASSES];

  localparam int EVEN_WORDS = 0;
  localparam int LATE_END = 1;
  localparam int FIRST_BURST = 2;
  localparam int LAST_BURST = 3;
  localparam int EARLY_END = 4;
  localparam int OPEN_BURST = 5;
  localparam int TAIL_BURST = 6;

  // Sample streams

  function automatic logic [23:0] sample_word(input int b, input int p, input int w);
    logic [31:0] h;
    // Words before the first block must be ignored, so one run makes them loud.
    if (b < 0 && !prestart_loud)
      return '0;
    if (b < 0) begin
      h = (b * 7919 + p * 104729 + w * 1299709) * 2654435761;
      return {h[27:16], h[11:0]};
    end
    if (b >= blocks)
      return '0;
    return samples_mem[(b * 4 + p) * 128 + w];
  endfunction

  // Cycle of word w of stream block s. Every plan but EVEN_WORDS sends word 0 in
  // cycle F(b), and FIRST_BURST, LAST_BURST and EARLY_END end the block exactly
  // at T(b-1) - 300.
  //   LATE_END     words 1 to 127 three cycles apart, the last 4 cycles before F(b+1)
  //   FIRST_BURST  words 1 to 95 two cycles apart, the rest six apart
  //   LAST_BURST   words 1 to 127 in consecutive cycles
  //   EARLY_END    words 1 to 127 three cycles apart
  //   OPEN_BURST   words 1 to 63 in consecutive cycles, the rest at their even times
  //   TAIL_BURST   words 1 to 127 in consecutive cycles, the last in the cycle before F(b+1)
  function automatic longint word_time(input int s, input int w);
    int b;
    longint first;
    longint last;
    b = s - node_offset;
    first = stream_F(s);
    last = first + 512 + start_delay - 300;
    if (b < 0 || b > MAX_PASSES || word_plan[b] == EVEN_WORDS || w == 0)
      return first + word_halves * w / 2;
    case (word_plan[b])
      LATE_END: return stream_F(s + 1) - 4 - 3 * (127 - w);
      FIRST_BURST: return (w < 96) ? first + 2 * w : last - 6 * (127 - w);
      LAST_BURST: return last - (127 - w);
      OPEN_BURST: return (w < 64) ? first + w : first + word_halves * w / 2;
      TAIL_BURST: return stream_F(s + 1) - 128 + w;
      default: return last - 3 * (127 - w);
    endcase
  endfunction

  task automatic drive_samples(input int first, input int last);
    longint t;
    longint next;
    for (int s = first; s <= last; s++)
      for (int w = 0; w < 128; w++) begin
        t = word_time(s, w);
        at(t);
        sample_valid = 4'hf;
        sample_first = (w == 0) ? 4'hf : 4'h0;
        for (int p = 0; p < 4; p++)
          sample_data[24*p +: 24] = sample_word(s - node_offset, p, w);
        next = (w < 127) ? word_time(s, w + 1) : word_time(s + 1, 0);
        if (next > t + 1 || (w == 127 && s == last)) begin
          at(t + 1);
          sample_valid = 4'h0;
          sample_first = 4'h0;
        end
      end
  endtask

  // Partial-sum scoreboard
  typedef struct {
    longint due;
    longint arrived;
    bit paced;
    int mode;
    int pass;
    int pair;
    logic [9:0] tag;
    logic [37:0] data;
    logic [37:0] sum;
  } beat_t;

  beat_t beats_expected [$];
  int psum_latency_max;
  int beats_checked;
  bit resume_missed;
  int epoch;
  longint pass_first_beat [0:MAX_PASSES-1];
  int pass_wrong [0:MAX_PASSES-1];

  // Upstream beats
  // Beat j of pass n arrives d cycles after the time its local sum is queued,
  // d in 1 to 28*C. The default d sweeps that window in steps of C/2 cycles,
  // slow enough to keep the beats in order.
  typedef struct {
    longint from;
    longint to;
  } window_t;

  window_t quiet [$];
  int gap_pass;
  int gap_pair;
  bit fixed_delay;
  int fixed_base;

  function automatic int beat_delay(input int n, input int j);
    int g;
    int phase;
    int top;
    g = n * PAIRS + j;
    if (fixed_delay)
      return fixed_base + ((g % 8 < 4) ? g % 8 : 7 - g % 8);
    top = (28 * C - 1) / (C / 2);
    phase = g % (2 * top);
    return 1 + (C / 2) * ((phase < top) ? phase : 2 * top - phase);
  endfunction

  // Beat schedule
  function automatic longint beat_time(input int n, input int j);
    return T(n) + C * j + 40 + beat_delay(n, j);
  endfunction

  function automatic bit silent(input longint t);
    foreach (quiet[i])
      if (t >= quiet[i].from && t < quiet[i].to)
        return 1;
    return 0;
  endfunction

  function automatic bit in_gap(input int n, input int j);
    return n == gap_pass && j >= gap_pair && j < gap_pair + 10;
  endfunction

  // Upstream beats of passes first to last that the bench sends between cycles from and to
  function automatic int beats_sent(input int first, input int last, input longint from, input longint to);
    int count;
    longint t;
    count = 0;
    for (int n = first; n <= last; n++)
      for (int j = 0; j < PAIRS; j++) begin
        t = beat_time(n, j);
        if (t >= from && t < to && !silent(t) && !in_gap(n, j))
          count++;
      end
    return count;
  endfunction

  task automatic drive_beats(input int first, input int last);
    beat_t e;
    longint t;
    bit resuming;
    resuming = 0;
    for (int n = first; n <= last; n++)
      for (int j = 0; j < PAIRS; j++) begin
        t = beat_time(n, j);
        if (silent(t)) begin
          resuming = 1;
          continue;
        end
        if (in_gap(n, j))
          continue;
        at(t);
        e.arrived = t;
        e.due = t + 5;
        e.paced = 0;
        e.pass = n;
        e.pair = j;
        e.tag = tag_of(n, j);
        e.data = {$urandom, $urandom};
        e.sum = local_sum(n, j);
        e.mode = contribution[n];
        // The first beat after a silence may find stale sums ahead of its own,
        // and the beat after a gap of ten must find its own dropped.
        if (resuming && e.mode == EXACT)
          e.mode = EITHER;
        resuming = 0;
        if (n == gap_pass && j == gap_pair + 10)
          e.mode = ZERO;
        psum_in_valid = 1;
        psum_in_data = {e.tag, e.data};
        if (rst_n === 1 && t != reset_rise)
          beats_expected.push_back(e);
        at(t + 1);
        psum_in_valid = 0;
        psum_in_data = {$urandom, $urandom};
      end
  endtask

  // Beats that a chain_first node sends by itself
  task automatic expect_paced(input int first, input int last);
    beat_t e;
    int started;
    started = epoch;
    for (int n = first; n <= last; n++)
      for (int j = 0; j < PAIRS; j++) begin
        at(T(n) + C * j + 40);
        if (epoch != started)
          return;
        e.due = T(n) + C * j + 48;
        e.arrived = e.due;
        e.paced = 1;
        e.pass = n;
        e.pair = j;
        e.tag = tag_of(n, j);
        e.data = '0;
        e.sum = local_sum(n, j);
        e.mode = contribution[n];
        beats_expected.push_back(e);
      end
  endtask

  // Beats that a chain_first node must ignore
  task automatic drive_ignored_beats(input longint from, input longint to);
    for (longint t = from; t < to; t += 3) begin
      at(t);
      psum_in_valid = 1;
      psum_in_data = {$urandom, $urandom};
      at(t + 1);
      psum_in_valid = 0;
    end
  endtask

  always @(negedge clk) begin : psum_check
    beat_t e;
    logic [37:0] with_sum;
    bit good;
    if (checking) begin
      if (psum_out_valid === 1'b1) begin
        if (beats_expected.size() == 0)
          fail($sformatf("psum_out beat %h that nothing explains", psum_out_data));
        else begin
          e = beats_expected.pop_front();
          with_sum = add_sum(e.data, e.sum);
          case (e.mode)
            EXACT: good = psum_out_data[37:0] === with_sum;
            ZERO: good = psum_out_data[37:0] === e.data;
            ANY: good = ^psum_out_data[37:0] !== 1'bx;
            default: good = psum_out_data[37:0] === with_sum || psum_out_data[37:0] === e.data;
          endcase
          if (psum_out_data[47:38] !== e.tag)
            good = 0;
          if (!good && e.pass >= 0 && e.pass < MAX_PASSES)
            pass_wrong[e.pass]++;
          if (!good)
            fail($sformatf("pass %0d pair %0d: psum_out %h, expected tag %h data %h (mode %0d, in %h, local %h)",
                           e.pass, e.pair, psum_out_data, e.tag, e.mode == ZERO ? e.data : with_sum,
                           e.mode, e.data, e.sum));
          if (e.paced && cycle != e.due)
            fail($sformatf("pass %0d pair %0d left in cycle %0d, not %0d", e.pass, e.pair, cycle, e.due));
          if (!e.paced && (cycle - e.arrived > 5 || cycle <= e.arrived))
            fail($sformatf("pass %0d pair %0d took %0d cycles", e.pass, e.pair, cycle - e.arrived));
          if (!e.paced && cycle - e.arrived > psum_latency_max)
            psum_latency_max = cycle - e.arrived;
          if (e.pair == 0 && e.pass >= 0 && e.pass < MAX_PASSES)
            pass_first_beat[e.pass] = cycle;
          if (e.mode == EITHER)
            resume_missed = psum_out_data[37:0] !== with_sum;
          beats_checked++;
        end
      end else if (psum_out_valid !== 1'b0)
        fail("psum_out_valid unknown");
      else if (beats_expected.size() != 0 && cycle > beats_expected[0].due) begin
        e = beats_expected.pop_front();
        fail($sformatf("pass %0d pair %0d never left (due %0d)", e.pass, e.pair, e.due));
      end
      if (psum_out_valid === 1'b1 && ^psum_out_data === 1'bx)
        fail("psum_out_data unknown");
    end
  end

  // Error link
  // Every word goes into one queue with the earliest cycle it may be sent in.
  typedef struct {
    longint earliest;
    bit sop;
    logic [31:0] data;
  } link_word_t;

  typedef struct {
    longint arrived;
    bit sop;
    logic [31:0] data;
  } forward_t;

  link_word_t link_queue [$];
  forward_t forward_expected [$];
  bit link_live;
  int err_latency_max;
  int words_forwarded;

  function automatic logic [31:0] header(input int kind, input int address, input int argument);
    return {kind[3:0], address[5:0], argument[21:0]};
  endfunction

  task automatic send_word(input longint earliest, input bit sop, input logic [31:0] data);
    link_word_t w;
    w.earliest = earliest;
    w.sop = sop;
    w.data = data;
    link_queue.push_back(w);
  endtask

  always @(negedge clk) begin : link_driver
    link_word_t w;
    forward_t f;
    bit taken;
    err_in_valid = 0;
    err_in_sop = 0;
    if (link_queue.size() != 0 && link_queue[0].earliest <= cycle) begin
      w = link_queue.pop_front();
      err_in_valid = 1;
      err_in_sop = w.sop;
      err_in_data = w.data;

      // The node takes nothing in reset or in the cycle rst_n rises, and
      // after a reset nothing until a header.
      taken = rst_n === 1'b1 && cycle != reset_rise && (link_live || w.sop);
      if (taken) begin
        link_live = 1;
        f.arrived = cycle;
        f.sop = w.sop;
        f.data = w.data;
        if (w.sop && w.data[31:28] == 4)
          f.data[27:22] = w.data[27:22] + 1;
        forward_expected.push_back(f);
        words_forwarded++;
        if (w.sop && w.data[31:28] == 4)
          node_address = w.data[27:22];
      end
    end else
      err_in_data = {$urandom};
  end

  always @(negedge clk) begin : err_check
    forward_t f;
    if (checking) begin
      if (err_out_valid === 1'b1) begin
        if (forward_expected.size() == 0)
          fail($sformatf("err_out word %h that nothing explains", err_out_data));
        else begin
          f = forward_expected.pop_front();
          if (err_out_sop !== f.sop || err_out_data !== f.data)
            fail($sformatf("err_out %0b %h, expected %0b %h", err_out_sop, err_out_data, f.sop, f.data));
          if (cycle - f.arrived != 2)
            fail($sformatf("err_out word %h after %0d cycles, not 2", f.data, cycle - f.arrived));
          if (cycle - f.arrived > err_latency_max)
            err_latency_max = cycle - f.arrived;
        end
      end else if (err_out_valid !== 1'b0)
        fail("err_out_valid unknown");
      else if (forward_expected.size() != 0 && cycle > forward_expected[0].arrived + 2) begin
        f = forward_expected.pop_front();
        fail($sformatf("error-link word %h from cycle %0d was not forwarded", f.data, f.arrived));
      end
      if (err_out_valid === 1'b1 && (err_out_sop === 1'bx || ^err_out_data === 1'bx))
        fail("err_out unknown");
      if (pwr_req !== 1'b0 && pwr_req !== 1'b1)
        fail("pwr_req unknown");
    end
  end

  task automatic link_idle();
    while (link_queue.size() != 0)
      @(negedge clk);
    wait_cycles(4);
  endtask

  // Packets
  task automatic write_register(input int register, input logic [31:0] value, input int address = SELF);
    send_word(cycle + 1, 1, header(2, address, register));
    send_word(cycle + 1, 0, value);
    if (register == CTRL && (address == node_address || address == BROADCAST))
      ctrl_shadow = value;
    if (register == PWR_TIMING && (address == node_address || address == BROADCAST))
      min_low_cycles = value[31:16];
  endtask

  function automatic logic [31:0] tap_word(input int packet, input int a);
    return taps_mem[packet * 4 + a];
  endfunction

  task automatic write_taps(input longint earliest, input int packet, input int pair, input int part,
                            input int address = SELF);
    send_word(earliest, 1, header(3, address, (part << 9) | ((pair >> 3) << 3) | (pair & 7)));
    for (int a = 0; a < 4; a++)
      send_word(earliest, 0, tap_word(packet, a));
  endtask

  task automatic load_taps(input int first_packet, input int pairs, input int address = SELF);
    for (int i = 0; i < 4 * pairs; i++)
      write_taps(cycle + 1, first_packet + i, i / 4, i % 4, address);
  endtask

  // Error frames
  // Modes: 1 normal, 2 just in time, 3 second half late, 4 header too late.
  longint frame_end;

  task automatic send_frame(input int m, input int mode, input int address);
    longint h;
    longint t;
    case (mode)
      2: h = T(m) - 30;
      4: h = T(m) + 200;
      default: h = T(m - 1) + 100;
    endcase
    if (h <= frame_end)
      h = frame_end + 1;
    if (mode != 4 && (h < T(m - 1) - 16 + 5 || h > T(m) - 16 - 5))
      fail($sformatf("bench could not place the header of frame %0d in its window", m));
    at(h - 2);
    send_word(h, 1, header(1, address, parity[m]));
    t = h;
    for (int j = 0; j < PAIRS; j++) begin
      t = t + 1;
      if (mode == 2 && t < T(m) + C * j - 24)
        t = T(m) + C * j - 24;
      if (mode == 3 && j >= 256)
        t = T(m) + C * j + 60;
      send_word(t, 0, errors_mem[m * PAIRS + j]);
    end
    frame_end = t;
  endtask

  task automatic drive_frames(input int first, input int last);
    for (int m = first; m <= last; m++)
      if (passes_mem[m] != 0)
        send_frame(m, passes_mem[m], (m % 3 == 0) ? BROADCAST : m);
  endtask

  // Regulator
  // pwr_good follows pwr_req after REGULATOR_UP cycles and falls REGULATOR_DOWN
  // cycles after it, before the rail would go. A test can take it over.
  bit regulator_auto;
  int regulator_count;
  longint good_low;
  logic last_req;

  always @(negedge clk) begin : regulator
    if (regulator_auto) begin
      if (pwr_req === 1'b1 && !pwr_good) begin
        regulator_count++;
        if (regulator_count >= REGULATOR_UP) begin
          pwr_good = 1;
          regulator_count = 0;
        end
      end else if (pwr_req !== 1'b1 && pwr_good) begin
        regulator_count++;
        if (regulator_count >= REGULATOR_DOWN) begin
          pwr_good = 0;
          regulator_count = 0;
        end
      end else
        regulator_count = 0;
    end

    // A request needs power-good low for the programmed minimum time.
    if (checking && !test_mode && pwr_req === 1'b1 && last_req === 1'b0 && good_low < min_low_cycles)
      fail($sformatf("pwr_req rose after power-good was low for only %0d cycles", good_low));
    if (checking && pwr_req === 1'b1 && last_req === 1'b0 && !(ctrl_shadow & POWER_ON) && !test_mode)
      fail("pwr_req rose without power_on");
    good_low = pwr_good ? 0 : good_low + 1;
    last_req = pwr_req;
  end

  task automatic wait_powered(input int settle);
    longint limit;
    limit = cycle + 8000;
    while (pwr_req !== 1'b1 && cycle < limit)
      @(negedge clk);
    while (pwr_good !== 1'b1 && cycle < limit)
      @(negedge clk);
    if (cycle >= limit)
      fail("the partitions' supply never came up");
    // Synchronizer, settling, release and the 256-cycle memory clear
    wait_cycles(settle + 16 + 256 + 40);
  endtask
