// Scan shift bench of a stitched netlist
//
// With test_mode (at the node) and scan_en high, every chain of the level takes the same
// 256 bits: a walking one in zeros, a burst of 0011 repeated, ones, and a
// walking zero in ones, then zeros. Every cycle, each scan_out bit must show
// the bit that entered its chain exactly the chain's length earlier, inverted
// where the chain has an odd number of flops, and every flop that the bits
// have reached must hold the bit that its place in chains.txt gives it. The
// long runs keep the logic behind the flops quiet, which sets the speed.
//
// At the node, the supply sequencer's flops are then loaded through the
// chains with every combination of their values apart from the counter's,
// and pwr_req must stay high and the clamps open in every cycle. The
// partitions are there a pass-through from scan_in to scan_out, so the
// node's chains 0 to 15 show the clamps.
//
// scripts/scan_shift.sh writes two includes from chains.txt: scan_chains.vh
// with CHAINS, OWN_CHAINS, SHORTEST, LONGEST, TARGETS and ENUMERATED and
// functions of each chain's length and inversion and of each target's place,
// and scan_flops.vh with the task check_flops and the function read_target.
`timescale 1ns/1ps

module scan_shift_tb;

`include "scan_chains.vh"

  localparam TEST_BITS = 256;
  localparam PERIOD = 10;
  localparam LOADS = TARGETS > 0 ? (1 << ENUMERATED) : 0;
  localparam STREAM = TEST_BITS + LOADS * 8 + 2 * LONGEST;

  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg test_mode = 1'b1;
  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;
  wire pwr_req;

  always #(PERIOD / 2) clk = ~clk;

`ifdef NODE
  steq_node dut (
    .clk(clk),
    .rst_n(rst_n),
    .sample_valid(4'd0),
    .sample_first(4'd0),
    .sample_data(96'd0),
    .psum_in_valid(1'b0),
    .psum_in_data(48'd0),
    .psum_out_valid(),
    .psum_out_data(),
    .err_in_valid(1'b0),
    .err_in_sop(1'b0),
    .err_in_data(32'd0),
    .err_out_valid(),
    .err_out_sop(),
    .err_out_data(),
    .pwr_req(pwr_req),
    .pwr_good(1'b0),
    .tck(1'b0),
    .trst_n(1'b0),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  assign pwr_req = 1'b1;

  steq_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sample_valid(1'b0),
    .sample_first(1'b0),
    .sample_data(24'd0),
    .pass_start(1'b0),
    .pass_parity(1'b0),
    .err_valid(1'b0),
    .err_ok(1'b0),
    .err_data(32'd0),
    .cfg_mu_shift(4'd0),
    .cfg_pwr_shift(4'd0),
    .cfg_pwr_floor(32'd0),
    .tap_wr_valid(1'b0),
    .tap_wr_antenna(2'd0),
    .tap_wr_index(9'd0),
    .tap_wr_data(32'd0),
    .bist_en(1'b0),
    .bist_sel(2'd0),
    .bist_ce(1'b0),
    .bist_we(1'b0),
    .bist_addr(8'd0),
    .bist_data(1'b0),
    .bist_cmp(1'b0),
    .bist_clear(1'b0),
    .bist_last(1'b0),
    .psum_valid(),
    .psum_tag(),
    .psum_data(),
    .idle(),
    .ready(),
    .bist_fail(),
    .bist_done()
  );
`endif

  // Bits into each chain, by cycle
  reg stream [0:CHAINS*STREAM-1];
  reg taken [0:CHAINS*STREAM-1];
  integer load_cycle [0:(LOADS > 0 ? LOADS : 1)-1];
  integer cycles;

`include "scan_flops.vh"

  function pattern(input integer cycle);
    begin
      if (cycle < 64) begin
        pattern = cycle == 0;
      end else if (cycle < 128) begin
        pattern = cycle % 4 >= 2;
      end else if (cycle < TEST_BITS) begin
        pattern = cycle != 192;
      end else begin
        pattern = 1'b0;
      end
    end
  endfunction

  // Loads of the sequencer's flops
  // Load v gives enumerated target i bit i of v, and leaves the counter's
  // flops to the stream. The bits reach a flop at position p of its chain
  // p + 1 cycles after they enter, so each load takes the first cycle whose
  // stream bits are still free or agree.
  task schedule_loads;
    integer load;
    integer cycle;
    integer target;
    integer slot;
    integer fits;
    begin
      cycle = TEST_BITS + LONGEST;
      for (load = 0; load < LOADS; load = load + 1) begin
        fits = 0;
        while (!fits) begin
          fits = 1;
          for (target = 0; target < TARGETS; target = target + 1) begin
            slot = target_chain(target) * STREAM + cycle - 1 - target_position(target);
            if (target_enumerated(target) >= 0 && taken[slot] && stream[slot] !== wanted(target, load)) begin
              fits = 0;
            end
          end
          if (!fits) begin
            cycle = cycle + 1;
          end
        end
        if (cycle >= STREAM) begin
          $fatal(1, "SCAN FAIL: the loads need more than %0d cycles", STREAM);
        end
        for (target = 0; target < TARGETS; target = target + 1) begin
          slot = target_chain(target) * STREAM + cycle - 1 - target_position(target);
          if (target_enumerated(target) >= 0) begin
            stream[slot] = wanted(target, load);
            taken[slot] = 1'b1;
          end
        end
        load_cycle[load] = cycle;
        cycle = cycle + 1;
      end
      cycles = cycle;
    end
  endtask

  // Stream bit that gives an enumerated target its value in a load
  function wanted(input integer target, input integer load);
    begin
      wanted = ((load >> target_enumerated(target)) & 1) ^ target_inverted(target);
    end
  endfunction

  integer chain;
  integer cycle;
  integer slot;
  integer errors;
  integer flop_errors;
  integer power_errors;
  integer load_errors;
  integer load;
  integer target;
  integer shown;
  reg want;

  initial begin
    errors = 0;
    flop_errors = 0;
    power_errors = 0;
    load_errors = 0;
    shown = 0;
    for (slot = 0; slot < CHAINS * STREAM; slot = slot + 1) begin
      taken[slot] = 1'b0;
      stream[slot] = pattern(slot % STREAM);
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      for (cycle = 0; cycle < TEST_BITS; cycle = cycle + 1) begin
        taken[chain * STREAM + cycle] = 1'b1;
      end
    end
    schedule_loads;
    load = 0;

    // Shift, with scan_in changed on the falling edge
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = stream[chain * STREAM + cycle];
      end
      #1;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= chain_length(chain)) begin
          want = stream[chain * STREAM + cycle - chain_length(chain)] ^ chain_inverted(chain);
          if (scan_out[chain] !== want) begin
            errors = errors + 1;
            if (shown < 10) begin
              $display("ERROR cycle %0d: scan_out[%0d] is %b, expected %b", cycle, chain, scan_out[chain], want);
              shown = shown + 1;
            end
          end
        end
      end
      if (pwr_req !== 1'b1) begin
        power_errors = power_errors + 1;
        if (shown < 10) begin
          $display("ERROR cycle %0d: pwr_req is %b in test mode", cycle, pwr_req);
          shown = shown + 1;
        end
      end
      if (cycle <= TEST_BITS + LONGEST) begin
        check_flops(cycle, flop_errors);
      end
      if (load < LOADS && cycle == load_cycle[load]) begin
        for (target = 0; target < TARGETS; target = target + 1) begin
          if (target_enumerated(target) >= 0 && read_target(target) !== ((load >> target_enumerated(target)) & 1)) begin
            load_errors = load_errors + 1;
            if (shown < 10) begin
              $display("ERROR cycle %0d: sequencer flop %0d not loaded in load %0d", cycle, target, load);
              shown = shown + 1;
            end
          end
        end
        load = load + 1;
      end
    end

    if (errors + flop_errors + power_errors + load_errors == 0) begin
`ifdef NODE
      $display("SCAN PASS: %0d chains, %0d to %0d flops, %0d cycles, %0d sequencer loads, pwr_req high and clamps open throughout",
        OWN_CHAINS, SHORTEST, LONGEST, cycles, LOADS);
`else
      $display("SCAN PASS: %0d chains, %0d to %0d flops, %0d cycles", OWN_CHAINS, SHORTEST, LONGEST, cycles);
`endif
    end else begin
      $display("SCAN FAIL: %0d scan_out mismatches, %0d flop checks against chains.txt failed, %0d cycles with pwr_req low, %0d sequencer bits not loaded",
        errors, flop_errors, power_errors, load_errors);
    end
    $finish;
  end

`ifdef PARTITION_STUB
endmodule

// The partition as a pass-through from scan_in to scan_out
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

  assign scan_out = scan_in;
  assign psum_valid = 1'b0;
  assign psum_tag = 10'd0;
  assign psum_data = 38'd0;
  assign idle = 1'b1;
  assign ready = 1'b1;
  assign bist_fail = 6'd0;
  assign bist_done = 6'd0;

`endif
endmodule
