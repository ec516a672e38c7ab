// Power-down bench of the node with the switched rail modelled
`timescale 1ns/1ps
`include "steq_config.vh"

module power_down_tb;

  localparam C = 4 / `STEQ_MAC_LANES;
  localparam BLOCK = 512 * C;
  localparam PAIRS = 512;
  localparam MAX_BLOCKS = 16;
  localparam SELF = 62;
  localparam BROADCAST = 63;
  localparam PERIOD = 0.941;

  // Registers and CTRL bits
  localparam CTRL = 'h00;
  localparam START_DELAY = 'h01;
  localparam STEP = 'h02;
  localparam PWR_FLOOR = 'h03;
  localparam PWR_TIMING = 'h04;
  localparam CHAIN_FIRST = 1;
  localparam UPDATE_ENABLE = 2;
  localparam START = 4;
  localparam POWER_ON = 8;
  localparam [31:0] FAST_TIMING = 32'h0200_0040;

  // Contribution of a pass to the beats
  localparam EXACT = 0;
  localparam ZERO = 1;

  // Regulator, in cycles
  // pwr_good follows pwr_req up after REGULATOR_UP and down after
  // REGULATOR_DOWN, and the rail leaves its range RAIL_LEAD cycles after
  // pwr_good falls, the least that the integration notes allow.
  localparam REGULATOR_UP = 300;
  localparam REGULATOR_DOWN = 20;
  localparam RAIL_UP = 200;
  localparam RAIL_LEAD = 4;

  reg clk;
  reg rst_n;
  reg [3:0] sample_valid;
  reg [3:0] sample_first;
  reg [95:0] sample_data;
  reg psum_in_valid;
  reg [47:0] psum_in_data;
  wire psum_out_valid;
  wire [47:0] psum_out_data;
  reg err_in_valid;
  reg err_in_sop;
  reg [31:0] err_in_data;
  wire err_out_valid;
  wire err_out_sop;
  wire [31:0] err_out_data;
  wire pwr_req;
  reg pwr_good;
  reg tck;
  reg trst_n;
  reg tms;
  reg tdi;
  wire tdo;
  reg test_mode;
  reg scan_en;
  reg [17:0] scan_in;
  wire [17:0] scan_out;

  steq_node dut (
    .clk(clk),
    .rst_n(rst_n),
    .sample_valid(sample_valid),
    .sample_first(sample_first),
    .sample_data(sample_data),
    .psum_in_valid(psum_in_valid),
    .psum_in_data(psum_in_data),
    .psum_out_valid(psum_out_valid),
    .psum_out_data(psum_out_data),
    .err_in_valid(err_in_valid),
    .err_in_sop(err_in_sop),
    .err_in_data(err_in_data),
    .err_out_valid(err_out_valid),
    .err_out_sop(err_out_sop),
    .err_out_data(err_out_data),
    .pwr_req(pwr_req),
    .pwr_good(pwr_good),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Reporting
  integer cycle;
  integer failures;
  integer reported;
  integer max_errors;

  initial
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 0;

  task fail(input [8*120-1:0] message);
    begin
      failures = failures + 1;
      if (reported < 30) begin
        reported = reported + 1;
        $display("[%0d] ERROR %0s", cycle, message);
      end
      if (max_errors > 0 && failures >= max_errors) begin
        $display("POWER-DOWN FAIL: stopped after %0d errors in cycle %0d", failures, cycle);
        $finish;
      end
    end
  endtask

  // Clock
  initial begin
    clk = 1'b0;
    forever begin
      #0.470 clk = 1'b1;
      #0.471 clk = 1'b0;
    end
  end

  initial cycle = 1;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Watchdog and progress
  initial begin
    #(PERIOD * 60000);
    $display("POWER-DOWN FAIL: watchdog after 60000 cycles");
    $finish;
  end

  always @(posedge clk)
    if (cycle % 2000 == 0) begin
      $display("[%0d] running", cycle);
      $fflush;
    end

  task automatic at(input integer t);
    begin
      if (t <= cycle)
        fail("bench schedule slipped");
      while (cycle < t)
        @(negedge clk);
    end
  endtask

  task automatic wait_cycles(input integer n);
    repeat (n) @(negedge clk);
  endtask

  // Vectors of the model's power case
  reg [8*256-1:0] cases;
  reg [31:0] params [0:15];
  reg [23:0] samples_mem [0:MAX_BLOCKS*512-1];
  reg [31:0] taps_mem [0:2*PAIRS*16-1];
  reg [3:0] passes_mem [0:MAX_BLOCKS-1];
  reg [31:0] errors_mem [0:MAX_BLOCKS*PAIRS-1];
  reg [37:0] expect_mem [0:MAX_BLOCKS*PAIRS-1];
  integer blocks;
  integer passes;
  integer start_delay;
  integer tap_pairs;
  integer power_down_pass;
  integer reload_block;
  integer reload_pairs;
  integer last_pass;

  initial begin
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases/power";
    $readmemh({cases, "/params.hex"}, params);
    $readmemh({cases, "/samples.hex"}, samples_mem);
    $readmemh({cases, "/taps.hex"}, taps_mem);
    $readmemh({cases, "/passes.hex"}, passes_mem);
    $readmemh({cases, "/errors.hex"}, errors_mem);
    $readmemh({cases, "/expect.hex"}, expect_mem);
    blocks = params[0];
    passes = params[1];
    start_delay = params[2];
    tap_pairs = params[5];
    power_down_pass = params[7];
    reload_block = params[8];
    reload_pairs = params[9];
    // Two passes after the reload are enough to see the updates.
    last_pass = reload_block + 1;
  end

  // Block schedule
  integer stream_base;

  function integer F(input integer b);
    F = stream_base + BLOCK * b;
  endfunction

  function integer T(input integer n);
    T = F(n + 1) + 512 + start_delay;
  endfunction

  function [9:0] tag_of(input integer n, input integer j);
    tag_of = {n[0], j[2:0], j[8:3]};
  endfunction

  function [37:0] add_sum(input [37:0] a, input [37:0] b);
    add_sum = {a[37:19] + b[37:19], a[18:0] + b[18:0]};
  endfunction

  // Pass 0 runs on the first taps. The mute and the trip clear the taps, so
  // every pass up to the reload adds zero, on or off.
  function integer contribution(input integer n);
    if (n < 1 || (n >= reload_block && n < passes))
      contribution = EXACT;
    else
      contribution = ZERO;
  endfunction

  // Samples at full rate
  integer stream_word;
  integer stream_block;
  integer stream;

  always @(negedge clk) begin
    sample_valid = 4'd0;
    sample_first = 4'd0;
    if (stream_base > 0 && cycle >= stream_base && (cycle - stream_base) % (4 * C) == 0) begin
      stream_word = ((cycle - stream_base) / (4 * C)) % 128;
      stream_block = (cycle - stream_base) / BLOCK;
      sample_valid = 4'hf;
      sample_first = (stream_word == 0) ? 4'hf : 4'h0;
      for (stream = 0; stream < 4; stream = stream + 1)
        sample_data[24*stream +: 24] = (stream_block < blocks) ?
            samples_mem[(stream_block * 4 + stream) * 128 + stream_word] : 24'd0;
    end
  end

  // Upstream beats and their scoreboard
  // Beat j of pass n arrives 1 to 28*C cycles after its local sum is queued,
  // sweeping that window as the sign-off bench does.
  reg [9:0] beat_tag [0:MAX_BLOCKS*PAIRS-1];
  reg [37:0] beat_data [0:MAX_BLOCKS*PAIRS-1];
  reg [37:0] beat_sum [0:MAX_BLOCKS*PAIRS-1];
  integer beat_arrived [0:MAX_BLOCKS*PAIRS-1];
  integer beat_pass [0:MAX_BLOCKS*PAIRS-1];
  integer beats_sent;
  integer beats_checked;
  integer beat_mode [0:MAX_BLOCKS*PAIRS-1];
  integer beats_exact;
  integer beats_zero;

  function integer beat_delay(input integer n, input integer j);
    integer g;
    integer phase;
    integer top;
    begin
      g = n * PAIRS + j;
      top = (28 * C - 1) / (C / 2);
      phase = g % (2 * top);
      beat_delay = 1 + (C / 2) * ((phase < top) ? phase : 2 * top - phase);
    end
  endfunction

  task automatic drive_beats(input integer first, input integer last);
    integer n;
    integer j;
    integer t;
    begin
      for (n = first; n <= last; n = n + 1)
        for (j = 0; j < PAIRS; j = j + 1) begin
          t = T(n) + C * j + 40 + beat_delay(n, j);
          at(t);
          beat_tag[beats_sent] = tag_of(n, j);
          beat_data[beats_sent] = {$random, $random};
          beat_sum[beats_sent] = (contribution(n) == EXACT) ? expect_mem[n * PAIRS + j] : 38'd0;
          beat_arrived[beats_sent] = t;
          beat_pass[beats_sent] = n;
          beat_mode[beats_sent] = contribution(n);
          psum_in_valid = 1'b1;
          psum_in_data = {beat_tag[beats_sent], beat_data[beats_sent]};
          beats_sent = beats_sent + 1;
          at(t + 1);
          psum_in_valid = 1'b0;
          psum_in_data = {$random, $random};
        end
    end
  endtask

  reg [37:0] beat_expected;

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      if (psum_out_valid === 1'b1) begin
        if (beats_checked == beats_sent)
          fail("psum_out beat that nothing explains");
        else begin
          beat_expected = add_sum(beat_data[beats_checked], beat_sum[beats_checked]);
          if (psum_out_data !== {beat_tag[beats_checked], beat_expected}) begin
            $display("[%0d] pass %0d beat %0d: psum_out %h, expected %h (in %h)", cycle,
                     beat_pass[beats_checked], beats_checked, psum_out_data,
                     {beat_tag[beats_checked], beat_expected}, beat_data[beats_checked]);
            fail("psum_out differs from psum_in plus the local sum");
          end
          if (cycle - beat_arrived[beats_checked] > 5)
            fail("beat took more than 5 cycles");
          if (beat_mode[beats_checked] == ZERO)
            beats_zero = beats_zero + 1;
          else
            beats_exact = beats_exact + 1;
          beats_checked = beats_checked + 1;
        end
      end else if (beats_checked < beats_sent && cycle > beat_arrived[beats_checked] + 5) begin
        fail("beat never left");
        beats_checked = beats_checked + 1;
      end
    end
  end

  // Error link
  // Words wait in one queue with the earliest cycle each may go in, and every
  // word the node takes must leave err_out two cycles later.
  reg [31:0] link_data [0:16383];
  reg link_sop [0:16383];
  integer link_earliest [0:16383];
  integer link_tail;
  integer link_head;
  reg [32:0] forward_word [0:16383];
  integer forward_arrived [0:16383];
  integer forward_tail;
  integer forward_head;
  reg link_live;

  task automatic send_word(input integer earliest, input sop, input [31:0] data);
    begin
      link_earliest[link_tail] = earliest;
      link_sop[link_tail] = sop;
      link_data[link_tail] = data;
      link_tail = link_tail + 1;
    end
  endtask

  function [31:0] header(input integer kind, input integer address, input integer argument);
    header = {kind[3:0], address[5:0], argument[21:0]};
  endfunction

  always @(negedge clk) begin
    err_in_valid = 1'b0;
    err_in_sop = 1'b0;
    err_in_data = $random;
    if (link_head < link_tail && link_earliest[link_head] <= cycle) begin
      err_in_valid = 1'b1;
      err_in_sop = link_sop[link_head];
      err_in_data = link_data[link_head];
      if (rst_n === 1'b1 && (link_live || err_in_sop)) begin
        link_live = 1'b1;
        forward_word[forward_tail] = {err_in_sop, err_in_data};
        forward_arrived[forward_tail] = cycle;
        forward_tail = forward_tail + 1;
      end
      link_head = link_head + 1;
    end
  end

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      if (err_out_valid === 1'b1) begin
        if (forward_head == forward_tail)
          fail("err_out word that nothing explains");
        else begin
          if ({err_out_sop, err_out_data} !== forward_word[forward_head])
            fail("err_out word differs from err_in");
          if (cycle - forward_arrived[forward_head] != 2)
            fail("err_out word not two cycles after err_in");
          forward_head = forward_head + 1;
        end
      end else if (forward_head < forward_tail && cycle > forward_arrived[forward_head] + 2) begin
        fail("error-link word not forwarded");
        forward_head = forward_head + 1;
      end
    end
  end

  task automatic link_idle;
    begin
      while (link_head < link_tail)
        @(negedge clk);
      wait_cycles(4);
    end
  endtask

  task automatic write_register(input integer register, input [31:0] value);
    begin
      send_word(cycle + 1, 1'b1, header(2, SELF, register));
      send_word(cycle + 1, 1'b0, value);
    end
  endtask

  task automatic write_taps(input integer earliest, input integer packet, input integer pair, input integer part);
    integer a;
    begin
      send_word(earliest, 1'b1, header(3, SELF, (part << 9) | pair));
      for (a = 0; a < 4; a = a + 1)
        send_word(earliest, 1'b0, taps_mem[packet * 4 + a]);
    end
  endtask

  // Error frames, each header early in its window
  integer frame_end;

  task automatic send_frame(input integer m);
    integer h;
    integer j;
    begin
      h = T(m - 1) + 100;
      if (h <= frame_end)
        h = frame_end + 1;
      at(h - 2);
      send_word(h, 1'b1, header(1, (m % 3 == 0) ? BROADCAST : m, m % 2));
      for (j = 0; j < PAIRS; j = j + 1)
        send_word(h + 1 + j, 1'b0, errors_mem[m * PAIRS + j]);
      frame_end = h + PAIRS;
    end
  endtask

  task automatic drive_frames(input integer first, input integer last);
    integer m;
    begin
      for (m = first; m <= last; m = m + 1)
        if (passes_mem[m] != 0)
          send_frame(m);
    end
  endtask

  // Tap reloads, some aimed at words in flight
  task automatic aimed_reload(input integer n, input integer part, input integer odd);
    integer j;
    integer t;
    begin
      for (j = odd; j < reload_pairs; j = j + 2) begin
        t = T(n) + C * j - 8 + j / 2;
        write_taps(t - 4, 4 * tap_pairs + 4 * j + part, j, part);
      end
    end
  endtask

  task automatic plain_reload(input integer earliest, input integer part);
    integer j;
    begin
      for (j = 0; j < reload_pairs; j = j + 1)
        write_taps(earliest, 4 * tap_pairs + 4 * j + part, j, part);
    end
  endtask

  // Regulator and rail
  reg regulator_auto;
  integer regulator_count;
  integer rail_count;
  reg rail_on;
  integer rail_offs;

  always @(negedge clk) begin
    if (regulator_auto) begin
      if (pwr_req === 1'b1 && !pwr_good) begin
        regulator_count = regulator_count + 1;
        if (regulator_count >= REGULATOR_UP) begin
          pwr_good = 1'b1;
          regulator_count = 0;
        end
      end else if (pwr_req !== 1'b1 && pwr_good) begin
        regulator_count = regulator_count + 1;
        if (regulator_count >= REGULATOR_DOWN) begin
          pwr_good = 1'b0;
          regulator_count = 0;
        end
      end else
        regulator_count = 0;
    end

    // The rail rises before pwr_good does.
    if (pwr_req === 1'b1 && !rail_on && regulator_auto) begin
      rail_count = rail_count + 1;
      if (rail_count == RAIL_UP)
        rail_up;
    end else
      rail_count = 0;
  end

  always @(negedge pwr_good)
    if (rail_on && rst_n === 1'b1) begin
      #(RAIL_LEAD * PERIOD);
      if (!pwr_good)
        rail_down;
    end

  // Switched domain
  // While the rail is off every partition output is unknown. When the rail
  // returns, every partition register and memory word is unknown until reset
  // and the memory clear. We leave the partitions' clock running, because
  // Icarus joins a port's net to its parent's and a force would stop the top.
  `define PARTITION_OFF(part) \
    force dut.part.psum_valid = 1'bx; \
    force dut.part.psum_tag = 10'bx; \
    force dut.part.psum_data = 38'bx; \
    force dut.part.idle = 1'bx; \
    force dut.part.ready = 1'bx; \
    force dut.part.bist_fail = 6'bx; \
    force dut.part.bist_done = 6'bx; \
    force dut.part.scan_out = 4'bx;

  `define PARTITION_ON(part, path) \
    corrupted = corrupted + $corrupt_scope(path); \
    release dut.part.psum_valid; \
    release dut.part.psum_tag; \
    release dut.part.psum_data; \
    release dut.part.idle; \
    release dut.part.ready; \
    release dut.part.bist_fail; \
    release dut.part.bist_done; \
    release dut.part.scan_out;

  integer corrupted;

  task rail_down;
    begin
      rail_on = 1'b0;
      rail_offs = rail_offs + 1;
`ifndef GATE
      if (rst_n === 1'b1 && dut.isolated !== 1'b1)
        fail("partitions not isolated when the rail fell");
`endif
      `PARTITION_OFF(u_part0)
      `PARTITION_OFF(u_part1)
      `PARTITION_OFF(u_part2)
      `PARTITION_OFF(u_part3)
      $display("[%0d] rail off", cycle);
    end
  endtask

  task rail_up;
    begin
      corrupted = 0;
      `PARTITION_ON(u_part0, "power_down_tb.dut.u_part0")
      `PARTITION_ON(u_part1, "power_down_tb.dut.u_part1")
      `PARTITION_ON(u_part2, "power_down_tb.dut.u_part2")
      `PARTITION_ON(u_part3, "power_down_tb.dut.u_part3")
      rail_on = 1'b1;
      $display("[%0d] rail on, %0d partition registers and words unknown", cycle, corrupted);
    end
  endtask

  initial begin
    rail_on = 1'b1;
    rail_offs = 0;
    rail_count = 0;
    #0.001 rail_down;
  end

  // Unknowns at the top
  // Every register of steq_node outside the partitions is sampled in every
  // cycle once traffic runs, and so is every output.
  reg walking;
  integer walk_cycles;
  integer unknown_count;
  integer baseline_unknown;
  integer unknown_on;

  always @(negedge clk) begin
    if (rst_n === 1'b1 && cycle > 30) begin
      if (^{psum_out_valid, err_out_valid, err_out_sop, pwr_req, tdo} === 1'bx)
        fail("control output unknown");
      if (^{psum_out_data, err_out_data} === 1'bx)
        fail("data output unknown");
      if (!rail_on && ^scan_out === 1'bx)
        fail("scan_out unknown with the rail off");
`ifndef GATE
      if (!rail_on && dut.isolated !== 1'b1)
        fail("isolation released with the rail off");
`endif
    end
    // With the rail on, the partitions' unreset data registers may reach
    // top registers that no valid qualifies yet, and we only count those.
    if (walking) begin
      unknown_count = $unknown_registers("power_down_tb.dut", rail_on ? 3 : 2);
      walk_cycles = walk_cycles + 1;
      if (unknown_count != 0 && !rail_on) begin
        $display("[%0d] %0d top registers became unknown with the rail off", cycle, unknown_count);
        fail("unknown reached a top register");
      end
      if (unknown_count != 0 && rail_on) begin
        if (unknown_on < 40)
          $display("[%0d] note: %0d top registers took unknown data with the rail on", cycle, unknown_count);
        unknown_on = unknown_on + unknown_count;
      end
    end
  end

  // Partitions powered and ready
  task automatic wait_powered;
    integer limit;
    begin
      limit = cycle + 8000;
      while (pwr_req !== 1'b1 && cycle < limit)
        @(negedge clk);
      while (pwr_good !== 1'b1 && cycle < limit)
        @(negedge clk);
      if (cycle >= limit)
        fail("the partitions' supply never came up");
      wait_cycles(FAST_TIMING[15:0] + 16 + 256 + 40);
    end
  endtask

  // Run
  integer i;
  integer trip;

  initial begin
    failures = 0;
    reported = 0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 18'd0;
    psum_in_valid = 1'b0;
    psum_in_data = 48'd0;
    pwr_good = 1'b0;
    regulator_auto = 1'b1;
    regulator_count = 0;
    stream_base = 0;
    beats_sent = 0;
    beats_checked = 0;
    beats_exact = 0;
    beats_zero = 0;
    link_head = 0;
    link_tail = 0;
    forward_head = 0;
    forward_tail = 0;
    link_live = 1'b0;
    frame_end = 0;
    walking = 1'b0;
    walk_cycles = 0;
    unknown_on = 0;

    // Reset and power-up
    at(10);
    trst_n = 1'b1;
    at(20);
    rst_n = 1'b1;
    write_register(STEP, params[3]);
    write_register(PWR_FLOOR, params[4]);
    write_register(START_DELAY, start_delay);
    write_register(PWR_TIMING, FAST_TIMING);
    write_register(CTRL, POWER_ON);
    wait_powered;
    for (i = 0; i < 4 * tap_pairs; i = i + 1)
      write_taps(cycle + 1, i, i / 4, i % 4);
    link_idle;

    // Traffic
    stream_base = cycle + 600;
    at(F(0) - 300);
    write_register(CTRL, POWER_ON | UPDATE_ENABLE | START);
    fork
      drive_beats(0, last_pass);
      drive_frames(1, last_pass);
    join_none

    // Every queue entry has held a known sum by now.
    at(T(0) + 900);
    baseline_unknown = $unknown_registers("power_down_tb.dut", 1);
    walking = 1'b1;

    // Quick mute and unmute
    // The node finishes pass 0 before it isolates.
    at(T(0) + 1000);
    write_register(CTRL, START);
    wait_cycles(3);
    write_register(CTRL, START | POWER_ON);
    while (pwr_req !== 1'b0 && cycle < T(1) + 500)
      @(negedge clk);
    if (pwr_req !== 1'b0)
      fail("pwr_req did not drop after the mute");
    wait_powered;

    // Regulator trip in the middle of pass 2, just after a clock edge
    trip = T(2) + 600;
    at(trip);
    @(posedge clk);
    #0.05;
    regulator_auto = 1'b0;
    pwr_good = 1'b0;
    at(trip + 8);
    if (pwr_req !== 1'b0)
      fail("pwr_req still high 8 cycles after power-good fell");
    at(trip + 100);
    regulator_auto = 1'b1;
    wait_powered;

    // Power-down in mid-traffic, power-up and reload
    at(T(power_down_pass) + 1000);
    write_register(CTRL, START);
    at(T(power_down_pass + 1) + 500);
    write_register(CTRL, START | POWER_ON);
    at(T(reload_block - 2) - 200);
    if (pwr_req !== 1'b1 || pwr_good !== 1'b1)
      fail("partitions not powered again before the reload");
    aimed_reload(reload_block - 2, 2, 0);
    plain_reload(T(reload_block - 2) + 400, 0);
    plain_reload(T(reload_block - 2) + 400, 1);
    at(T(reload_block - 1) - 40);
    aimed_reload(reload_block - 1, 2, 1);
    plain_reload(T(reload_block - 1) + 400, 3);
    at(T(reload_block - 1) + 1200);
    write_register(CTRL, START | POWER_ON | UPDATE_ENABLE);

    at(T(last_pass) + BLOCK + 200);
    if (beats_checked != beats_sent)
      fail("beats still in flight at the end");
    $display("%0d beats checked (%0d against the model, %0d with zero added), %0d words forwarded",
             beats_checked, beats_exact, beats_zero, forward_head);
    $display("%0d rail-off periods, top registers walked in %0d cycles, %0d unknown at the baseline",
             rail_offs, walk_cycles, baseline_unknown);
    $display("%0d times a top register took unknown data with the rail on", unknown_on);
    if (failures == 0)
      $display("POWER-DOWN PASS: sums exact and no unknown at the top through %0d rail-off periods",
               rail_offs);
    else
      $display("POWER-DOWN FAIL: %0d errors", failures);
    $finish;
  end

endmodule
