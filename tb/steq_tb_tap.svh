// Test access port
// We drive tms and tdi on the falling edge of tck and take tdo on the rising edge.

  localparam logic [3:0] IDCODE = 4'h1;
  localparam logic [3:0] REG_ADDR = 4'h2;
  localparam logic [3:0] REG_DATA = 4'h3;
  localparam logic [3:0] BIST = 4'h4;

  task automatic tap_step(input bit mode, input bit data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_move(input bit mode);
    logic unused;
    tap_step(mode, 0, unused);
  endtask

  task automatic tap_reset();
    repeat (5) tap_move(1);
    tap_move(0);
  endtask

  // From Run-Test/Idle through a shift of n bits and back
  task automatic tap_shift(input int n, input logic [31:0] data, output logic [31:0] captured);
    logic out;
    captured = '0;
    for (int i = 0; i < n; i++) begin
      tap_step(i == n - 1, data[i], out);
      if (out !== 1'b0 && out !== 1'b1)
        fail("tdo unknown while shifting");
      captured[i] = out;
    end
    tap_move(1);
    tap_move(0);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [31:0] captured;
    tap_move(1);
    tap_move(1);
    tap_move(0);
    tap_move(0);
    tap_shift(4, code, captured);
    if (captured[3:0] !== 4'b0101)
      fail($sformatf("instruction register captured %b, not 0101", captured[3:0]));
  endtask

  task automatic tap_data(input int n, input logic [31:0] data, output logic [31:0] captured);
    tap_move(1);
    tap_move(0);
    tap_move(0);
    tap_shift(n, data, captured);
  endtask

  // Reads since rst_n, whose parity is that of the node's read-done toggle
  int reads_since_reset;

  task automatic read_register(input int register, output logic [31:0] value);
    logic [31:0] unused;
    reads_since_reset++;
    tap_instruction(REG_ADDR);
    tap_data(8, register, unused);
    tap_instruction(REG_DATA);
    tap_data(32, 0, value);
  endtask

  task automatic check_register(input int register, input logic [31:0] expected, input logic [31:0] mask = '1,
                                input string what = "");
    logic [31:0] value;
    read_register(register, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %02h %s reads %h, expected %h (mask %h)", register, what, value, expected, mask));
    else
      $display("[%0d] register %02h %s reads %h", cycle, register, what, value);
  endtask

  task automatic start_bist();
    logic [31:0] unused;
    tap_instruction(BIST);
    tap_data(1, 1, unused);
  endtask

  // Polls BIST_STATUS until done, then checks pass and the per-memory bits.
  task automatic finish_bist(input bit pass_expected, input logic [31:0] fail_expected,
                             input logic [31:0] untested_expected);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      wait_cycles(2000);
      read_register(BIST_STATUS, status);
      polls++;
    end while (status[1] !== 1'b1 && polls < 8);
    if (status[1] !== 1'b1 || status[0] !== 1'b0 || status[2] !== pass_expected)
      fail($sformatf("BIST_STATUS %h, expected done with pass %0b", status, pass_expected));
    else
      $display("[%0d] BIST done, pass %0b", cycle, status[2]);
    check_register(BIST_FAIL, fail_expected, 32'h03ff_ffff, "BIST_FAIL");
    check_register(BIST_UNTESTED, untested_expected, 32'h03ff_ffff, "BIST_UNTESTED");
  endtask

  // REG_DATA holds the value read at the address update, however long the
  // capture comes after it. Two reads cover both levels of the request toggle.
  task automatic check_read_snapshot(input int register, input logic [31:0] value_read, input logic [31:0] value_later,
                                     input logic [31:0] mask);
    logic [31:0] unused;
    logic [31:0] value;
    for (int i = 0; i < 2; i++) begin
      write_register(register, value_read + i);
      link_idle();
      reads_since_reset++;
      tap_instruction(REG_ADDR);
      tap_data(8, register, unused);
      wait_cycles(40);
      write_register(register, value_later);
      link_idle();
      tap_instruction(REG_DATA);
      tap_data(32, 0, value);
      if ((value & mask) !== ((value_read + i) & mask))
        fail($sformatf("REG_DATA %h after a later write of %h, expected the value read, %h", value, value_later,
                       value_read + i));
    end
  endtask

  // A test reset leaves the last value read in REG_DATA: the core, which
  // holds it, is not affected. An odd number of reads since rst_n leaves the
  // read-done toggle high and an even number low, and both must keep it.
  task automatic check_read_after_trst(input int register, input logic [31:0] expected, input int odd);
    logic [31:0] value;
    if (reads_since_reset % 2 == odd)
      read_register(register, value);
    read_register(register, value);
    if (value !== expected)
      fail($sformatf("register %02h reads %h before the test reset, expected %h", register, value, expected));
    @(negedge tck);
    trst_n = 0;
    tms = 1;
    @(negedge tck);
    @(negedge tck);
    trst_n = 1;
    tap_move(0);
    tap_instruction(REG_DATA);
    tap_data(32, 0, value);
    if (value !== expected)
      fail($sformatf("REG_DATA %h after the test reset, expected the last value read, %h", value, expected));
  endtask

  // A core reset leaves REG_DATA alone, and so does a test reset after it.
  // The run is made with an even and with an odd number of reads since the
  // last core reset, since the read-done toggle then rests low or high.
  task automatic check_read_after_rst(input int register, input logic [31:0] expected, input int odd);
    logic [31:0] value;
    if ((reads_since_reset + 1) % 2 != odd)
      read_register(register, value);
    read_register(register, value);
    if (value !== expected)
      fail($sformatf("register %02h reads %h before the core reset, expected %h", register, value, expected));
    pulse_reset(cycle + 2, 10);
    wait_cycles(20);
    tap_instruction(REG_DATA);
    tap_data(32, 0, value);
    if (value !== expected)
      fail($sformatf("REG_DATA %h after rst_n, expected the last value read, %h", value, expected));
    @(negedge tck);
    trst_n = 0;
    tms = 1;
    @(negedge tck);
    @(negedge tck);
    trst_n = 1;
    tap_move(0);
    tap_instruction(REG_DATA);
    tap_data(32, 0, value);
    if (value !== expected)
      fail($sformatf("REG_DATA %h after rst_n and a test reset, expected the last value read, %h", value,
                     expected));
  endtask

  // With the read-done toggle low, as the test reset before leaves it, a
  // read whose address update is followed by trst_n one tck period later is
  // lost, and REG_DATA keeps the value read before it. A read after the test
  // reset then returns the new value.
  task automatic check_read_lost(input int register, input logic [31:0] last, input logic [31:0] later);
    logic [31:0] unused;
    logic [31:0] value;
    write_register(register, later, BROADCAST);
    link_idle();
    tap_instruction(REG_ADDR);
    tap_data(8, register, unused);
    @(negedge tck);
    trst_n = 0;
    tms = 1;
    @(negedge tck);
    @(negedge tck);
    trst_n = 1;
    tap_move(0);
    tap_instruction(REG_DATA);
    tap_data(32, 0, value);
    if (value !== last)
      fail($sformatf("REG_DATA %h after a read cut off by a test reset, expected the value read before, %h", value,
                     last));
    read_register(register, value);
    if (value !== later)
      fail($sformatf("register %02h reads %h after the test reset, expected %h", register, value, later));
  endtask

  // A read whose REG_ADDR update is followed by trst_n within one tck period
  // may be lost, and REG_DATA then keeps the value read before it. It must
  // never read another register. We read `earlier` first, so that REG_DATA
  // holds earlier_value, then update REG_ADDR with `register` and pull trst_n
  // low delay_ns after the update, for 6 clk cycles. With reads set to 2 the
  // read-done toggle rests low before the update, with 1 high.
  task automatic check_read_cut(input int earlier, input logic [31:0] earlier_value, input int register,
                                input logic [31:0] value_read, input real delay_ns, input int reads);
    logic [31:0] unused;
    logic [31:0] value;
    logic out;
    tap_instruction(REG_ADDR);
    for (int i = 0; i < reads; i++) begin
      reads_since_reset++;
      tap_data(8, earlier, unused);
    end

    // Update-DR, then trst_n
    reads_since_reset++;
    tap_move(1);
    tap_move(0);
    tap_move(0);
    for (int i = 0; i < 8; i++)
      tap_step(i == 7, register[i], out);
    tap_move(1);
    @(negedge tck);
    tms = 1;
    #(delay_ns);
    trst_n = 0;
    #(6 * period_ns);
    trst_n = 1;
    tap_move(0);

    tap_instruction(REG_DATA);
    tap_data(32, 0, value);
    if (value !== earlier_value && value !== value_read)
      fail($sformatf("REG_DATA %h after a read of %02h cut off by trst_n %.1f ns after its update, expected %h or %h",
                     value, register, delay_ns, earlier_value, value_read));
    else
      $display("[%0d] REG_DATA %h after a read of %02h cut off by trst_n %.1f ns after its update", cycle, value,
               register, delay_ns);
  endtask
