// Self-checking testbench of the Akimiski-STEQ node, one run per +test
`timescale 1ns/1ps
`include "steq_config.vh"

module steq_tb;

  // Cycles per (bin, user) pair
  localparam int C = 4 / `STEQ_MAC_LANES;
  localparam int BLOCK = 512 * C;
  localparam int PAIRS = 512;
  localparam int MAX_BLOCKS = 16;
  localparam int MAX_PASSES = 40;
  localparam int NEVER = 'hffff;
  localparam int SELF = 62;
  localparam int BROADCAST = 63;

  // Contribution of a pass to the beats
  localparam int EXACT = 0;
  localparam int ZERO = 1;
  localparam int EITHER = 2;
  localparam int ANY = 3;

  // Register addresses
  localparam int CTRL = 'h00;
  localparam int START_DELAY = 'h01;
  localparam int STEP = 'h02;
  localparam int PWR_FLOOR = 'h03;
  localparam int PWR_TIMING = 'h04;
  localparam int NODE_ADDR = 'h10;
  localparam int STATUS = 'h11;
  localparam int COMBINE_COUNT = 'h12;
  localparam int LINK_COUNT = 'h13;
  localparam int UPDATE_COUNT = 'h14;
  localparam int BIST_STATUS = 'h15;
  localparam int BIST_FAIL = 'h16;
  localparam int BIST_UNTESTED = 'h17;

  localparam int CHAIN_FIRST = 1;
  localparam int UPDATE_ENABLE = 2;
  localparam int START = 4;
  localparam int POWER_ON = 8;

  // Regulator delays in cycles
  localparam int REGULATOR_UP = 300;
  localparam int REGULATOR_DOWN = 20;

  // Ports
  logic clk;
  logic rst_n;
  logic [3:0] sample_valid;
  logic [3:0] sample_first;
  logic [95:0] sample_data;
  logic psum_in_valid;
  logic [47:0] psum_in_data;
  wire psum_out_valid;
  wire [47:0] psum_out_data;
  logic err_in_valid;
  logic err_in_sop;
  logic [31:0] err_in_data;
  wire err_out_valid;
  wire err_out_sop;
  wire [31:0] err_out_data;
  wire pwr_req;
  logic pwr_good;
  logic tck;
  logic trst_n;
  logic tms;
  logic tdi;
  wire tdo;
  logic test_mode;
  logic scan_en;
  logic [17:0] scan_in;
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

  `include "steq_tb_state.svh"
  `include "steq_tb_drivers.svh"
  `include "steq_tb_tap.svh"
  `include "steq_tb_tests.svh"

endmodule
