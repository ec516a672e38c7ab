// Four-state reset bench of the node, with tck stopped
`timescale 1ns/1ps

module four_state_tb;

  localparam CHECK_FROM = 6;
  localparam SELF = 62;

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
  // A declaration's value is in place before time 0, so tck never has an edge.
`ifdef TCK_HIGH
  reg tck = 1'b1;
`else
  reg tck = 1'b0;
`endif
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

  // Scenario
  // Cycle numbers of the releases, -1 for never. Both resets are low from
  // power-up, because the TAP is defined only by trst_n while tck is stopped.
  reg [8*16-1:0] scenario;
  integer rst_release;
  integer trst_release;
  integer traffic;
  integer cycles;

  initial begin
    cycles = 2500;
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "together";
    traffic = 0;
    case (scenario)
      "together": begin
        trst_release = 12;
        rst_release = 20;
      end
      "trst_held": begin
        trst_release = -1;
        rst_release = 20;
      end
      "trst_late": begin
        trst_release = 400;
        rst_release = 20;
      end
      "rst_late": begin
        trst_release = 6;
        rst_release = 300;
      end
      "traffic": begin
        trst_release = 12;
        rst_release = 20;
        traffic = 1;
        cycles = 5000;
      end
      default: begin
        $display("FOUR-STATE FAIL: no scenario %0s", scenario);
        $finish;
      end
    endcase
  end

  // Clock, 941 ps
  integer cycle;

  initial begin
    clk = 1'b0;
    forever begin
      #0.470 clk = 1'b1;
      #0.471 clk = 1'b0;
    end
  end

  initial cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Pins
  // Inputs are driven on the falling edge.
  initial begin
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 18'd0;
    sample_valid = 4'd0;
    sample_first = 4'd0;
    sample_data = 96'd0;
    psum_in_valid = 1'b0;
    psum_in_data = 48'd0;
    err_in_valid = 1'b0;
    err_in_sop = 1'b0;
    err_in_data = 32'd0;
    pwr_good = 1'b0;
  end

  always @(negedge clk) begin
    if (cycle == trst_release)
      trst_n = 1'b1;
    if (cycle == rst_release)
      rst_n = 1'b1;
  end

  // Traffic after reset
  // A few register writes power the partitions up from unknown flops and
  // memories, then samples, upstream beats and an error frame run.
  reg [31:0] link_words [0:1023];
  reg link_sop [0:1023];
  integer link_count;
  integer link_next;
  integer words;

  task queue_word(input sop, input [31:0] data);
    begin
      link_sop[link_count] = sop;
      link_words[link_count] = data;
      link_count = link_count + 1;
    end
  endtask

  initial begin
    link_count = 0;
    link_next = 0;
    queue_word(1'b1, {4'd2, 6'd63, 22'h04});
    queue_word(1'b0, 32'h0040_0020);
    queue_word(1'b1, {4'd2, 6'd63, 22'h00});
    queue_word(1'b0, 32'h0000_000e);
    queue_word(1'b1, {4'd3, 6'd63, 22'h205});
    for (words = 0; words < 4; words = words + 1)
      queue_word(1'b0, 32'h1234_0000 + words);
    queue_word(1'b1, {4'd1, 6'd63, 22'h0});
    for (words = 0; words < 600; words = words + 1)
      queue_word(1'b0, 32'h0001_0001 * words);
  end

  always @(negedge clk) begin
    err_in_valid = 1'b0;
    err_in_sop = 1'b0;
    err_in_data = $random;
    psum_in_valid = 1'b0;
    sample_valid = 4'd0;
    sample_first = 4'd0;
    if (traffic && cycle > rst_release + 4) begin
      if (link_next < link_count && (link_next < 9 || cycle > 2400)) begin
        err_in_valid = 1'b1;
        err_in_sop = link_sop[link_next];
        err_in_data = link_words[link_next];
        link_next = link_next + 1;
      end
      if (cycle % 16 == 0) begin
        sample_valid = 4'hf;
        sample_first = (cycle % 2048 == 0) ? 4'hf : 4'h0;
        sample_data = {$random, $random, $random};
      end
      if (cycle % 4 == 1) begin
        psum_in_valid = 1'b1;
        psum_in_data = {$random, $random};
      end
    end
  end

  // Regulator and switched rail
  // The rail is off from power-up, so every partition output is unknown
  // until the rail rises, 50 cycles after pwr_req and 50 before pwr_good.
  integer request_cycles;

  `define PARTITION_OFF(part) \
    force dut.part.psum_valid = 1'bx; \
    force dut.part.psum_tag = 10'bx; \
    force dut.part.psum_data = 38'bx; \
    force dut.part.idle = 1'bx; \
    force dut.part.ready = 1'bx; \
    force dut.part.bist_fail = 6'bx; \
    force dut.part.bist_done = 6'bx; \
    force dut.part.scan_out = 4'bx;

  `define PARTITION_ON(part) \
    release dut.part.psum_valid; \
    release dut.part.psum_tag; \
    release dut.part.psum_data; \
    release dut.part.idle; \
    release dut.part.ready; \
    release dut.part.bist_fail; \
    release dut.part.bist_done; \
    release dut.part.scan_out;

  initial begin
    request_cycles = 0;
    `PARTITION_OFF(u_part0)
    `PARTITION_OFF(u_part1)
    `PARTITION_OFF(u_part2)
    `PARTITION_OFF(u_part3)
  end

  always @(negedge clk) begin
    request_cycles = (pwr_req === 1'b1) ? request_cycles + 1 : 0;
    if (request_cycles == 50) begin
      `PARTITION_ON(u_part0)
      `PARTITION_ON(u_part1)
      `PARTITION_ON(u_part2)
      `PARTITION_ON(u_part3)
    end
    pwr_good = request_cycles >= 100;
  end

  // Checks
  // Control outputs qualify or steer something outside the node: the two
  // valids, err_out_sop, which marks a header whether or not a neighbour
  // looks at valid first, pwr_req to the regulator and tdo to the tester.
  // The data buses and scan_out (scan_en low) are data and only counted.
  integer failures;
  integer data_unknown;
  integer reported;

  task fail(input [8*48-1:0] what);
    begin
      failures = failures + 1;
      if (reported < 20) begin
        reported = reported + 1;
        $display("[%0d] ERROR %0s unknown (%.3f ns)", cycle, what, $realtime);
      end
    end
  endtask

  initial begin
    failures = 0;
    data_unknown = 0;
    reported = 0;
  end

  always @(negedge clk) begin
    if (cycle >= CHECK_FROM) begin
      if (psum_out_valid !== 1'b0 && psum_out_valid !== 1'b1)
        fail("psum_out_valid");
      if (err_out_valid !== 1'b0 && err_out_valid !== 1'b1)
        fail("err_out_valid");
      if (err_out_sop !== 1'b0 && err_out_sop !== 1'b1)
        fail("err_out_sop");
      if (pwr_req !== 1'b0 && pwr_req !== 1'b1)
        fail("pwr_req");
      if (tdo !== 1'b0 && tdo !== 1'b1)
        fail("tdo");
      if (psum_out_valid === 1'b1 && ^psum_out_data === 1'bx)
        fail("psum_out_data with psum_out_valid");
      if (err_out_valid === 1'b1 && ^err_out_data === 1'bx)
        fail("err_out_data with err_out_valid");
      if (^{psum_out_data, err_out_data, scan_out} === 1'bx)
        data_unknown = data_unknown + 1;
    end
  end

`ifndef GATE
  // Register outputs that steer control, in the RTL
  wire [3:0] control_bits = {dut.power_on, dut.start, dut.update_enable, dut.chain_first};
  wire [31:0] register_settings = {dut.pwr_off_min, dut.pwr_settle};
  wire [31:0] queue_valid = dut.u_comb.entry_valid;
  wire [7:0] supply_controls = {dut.isolated, dut.part_rst_n, dut.pass_enable, dut.part_on,
                                dut.bist_active, dut.bist_en, dut.bist_ce, dut.u_tap.reg_rd_req};
  wire [13:0] boundary_controls = {dut.edge_psum_valid, dut.edge_idle, dut.edge_ready,
                                   dut.u_comb.sum_valid, dut.u_comb.local_valid};

  always @(negedge clk) begin
    if (cycle >= CHECK_FROM + 2) begin
      if (^control_bits === 1'bx)
        fail("CTRL register");
      if (^register_settings === 1'bx)
        fail("PWR_TIMING register");
      if (^dut.start_delay === 1'bx)
        fail("START_DELAY register");
      if (^dut.node_addr === 1'bx)
        fail("node address");
      if (^queue_valid === 1'bx)
        fail("combiner queue valid bits");
      if (^supply_controls === 1'bx)
        fail("sequencer, BIST or TAP request");
      if (^boundary_controls === 1'bx)
        fail("partition valid, idle or ready at the top");
    end
    // With tck stopped nothing may start a BIST run.
    if (cycle >= CHECK_FROM + 2 && dut.u_tap.bist_start !== 1'b0)
      fail("BIST start from the stopped TAP");
  end
`endif

  // End
  integer unknown_top;

  initial begin
    wait (cycle == cycles);
    unknown_top = $unknown_registers("four_state_tb.dut", 0);
    $display("%0d top registers unknown at the end, %0d cycles with unknown data outputs",
             unknown_top, data_unknown);
    if (failures == 0)
      $display("FOUR-STATE PASS %0s: control outputs known from cycle %0d to %0d", scenario,
               CHECK_FROM, cycles);
    else
      $display("FOUR-STATE FAIL %0s: %0d unknown checks", scenario, failures);
    $finish;
  end

endmodule
