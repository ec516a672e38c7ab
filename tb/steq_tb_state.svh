// Clocks, reporting, scenario vectors and the block schedule

  real period_ns;
  string test_name;
  int failures;
  int max_messages;
  longint cycle;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    failures = 0;
    if (!$value$plusargs("messages=%d", max_messages))
      max_messages = 30;
    cycle = 1;
  end

  // Clocks
  // We split the period into two whole picoseconds so that 0.941 ns stays exact.
  initial begin
    realtime low;
    realtime high;
    clk = 0;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    low = $floor(period_ns * 1000.0 / 2.0) / 1000.0;
    high = period_ns - low;
    forever begin
      #(low) clk = 1;
      #(high) clk = 0;
    end
  end

  initial begin
    tck = 0;
    forever #20 tck = ~tck;
  end

  // The cycle of a value at the pins is the number of the rising edge that samples it.
  always @(posedge clk)
    cycle <= cycle + 1;

  // Reporting
  task automatic fail(input string message);
    failures++;
    if (failures <= max_messages)
      $display("[%0d] ERROR %s", cycle, message);
  endtask

  task automatic finish_run();
    repeat (20) @(negedge clk);
    for (int n = 0; n < MAX_PASSES; n++)
      if (pass_wrong[n] != 0)
        $display("pass %0d: %0d beats wrong", n, pass_wrong[n]);
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic watchdog(input longint cycles);
    fork
      begin
        #(period_ns * cycles);
        fail($sformatf("watchdog after %0d cycles", cycles));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
  endtask

  // Scenario vectors
  string scenario;
  logic [31:0] params [0:15];
  logic [23:0] samples_mem [0:MAX_BLOCKS*512-1];
  logic [31:0] taps_mem [0:2*PAIRS*16-1];
  logic [3:0] passes_mem [0:MAX_BLOCKS-1];
  logic [31:0] errors_mem [0:MAX_BLOCKS*PAIRS-1];
  logic [37:0] expect_mem [0:MAX_BLOCKS*PAIRS-1];

  int blocks;
  int passes;
  int start_delay;
  int tap_pairs;
  int power_down_pass;
  int reload_block;
  int reload_pairs;
  int gap_block;

  task automatic load_scenario(input string name);
    bit frames;
    scenario = name;
    for (int i = 0; i < MAX_BLOCKS; i++)
      passes_mem[i] = 0;
    $readmemh({"tests/cases/", name, "/params.hex"}, params);
    $readmemh({"tests/cases/", name, "/samples.hex"}, samples_mem);
    $readmemh({"tests/cases/", name, "/taps.hex"}, taps_mem);
    $readmemh({"tests/cases/", name, "/passes.hex"}, passes_mem);
    $readmemh({"tests/cases/", name, "/expect.hex"}, expect_mem);
    blocks = params[0];
    passes = params[1];
    start_delay = params[2];
    tap_pairs = params[5];
    power_down_pass = params[7];
    reload_block = params[8];
    reload_pairs = params[9];
    gap_block = params[10];
    frames = 0;
    for (int i = 0; i < passes; i++)
      if (passes_mem[i] != 0)
        frames = 1;
    if (frames)
      $readmemh({"tests/cases/", name, "/errors.hex"}, errors_mem);
  endtask

  // Block schedule
  // The streams run at full rate from stream_base, with one idle block period
  // before node block gap_block, and node block b starts lag[b] cycles late.
  // Node block n is stream block n + node_offset.
  longint stream_base;
  int node_offset;
  int lag [0:MAX_PASSES];
  int parity [0:MAX_PASSES-1];
  int contribution [0:MAX_PASSES-1];

  function automatic longint stream_F(input int s);
    return stream_base + longint'(BLOCK) * s + ((s - node_offset >= gap_block) ? BLOCK : 0) +
           ((s - node_offset >= 0 && s - node_offset <= MAX_PASSES) ? lag[s - node_offset] : 0);
  endfunction

  function automatic longint F(input int b);
    return stream_F(b + node_offset);
  endfunction

  function automatic longint T(input int n);
    return F(n + 1) + 512 + start_delay;
  endfunction

  function automatic logic [37:0] local_sum(input int n, input int j);
    if (n < 0 || n >= passes)
      return '0;
    return expect_mem[n * PAIRS + j];
  endfunction

  function automatic logic [37:0] add_sum(input logic [37:0] a, input logic [37:0] b);
    logic [18:0] i;
    logic [18:0] q;
    i = a[37:19] + b[37:19];
    q = a[18:0] + b[18:0];
    return {i, q};
  endfunction

  function automatic logic [9:0] tag_of(input int n, input int j);
    return {parity[n][0], j[2:0], j[8:3]};
  endfunction

  task automatic at(input longint t);
    if (t <= cycle)
      fail($sformatf("bench schedule slipped: event for cycle %0d", t));
    while (cycle < t)
      @(negedge clk);
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask
