// Configuration and status registers of the node, with the read port of the TAP
module steq_regs (
  input clk,
  input rst_n,
  input part_rst_n,
  input wr_valid,
  input [7:0] wr_addr,
  input [31:0] wr_data,
  input [7:0] rd_addr,
  output [31:0] rd_data,
  output chain_first,
  output update_enable,
  output start,
  output power_on,
  output [8:0] start_delay,
  output [3:0] mu_shift,
  output [3:0] pwr_shift,
  output [31:0] pwr_floor,
  output [15:0] pwr_settle,
  output [15:0] pwr_off_min,
  input [5:0] node_addr,
  input isolated,
  input part_ready,
  input pwr_req,
  input pwr_good_sync,
  input [3:0] supply_state,
  input miss,
  input [5:0] drops,
  input sync_ignored,
  input header_discarded,
  input unwritten,
  input skipped,
  input [2:0] bist_status,
  input [25:0] bist_fail,
  input [25:0] bist_untested
);

  localparam [7:0] ADDR_CTRL = 8'h00;
  localparam [7:0] ADDR_START_DELAY = 8'h01;
  localparam [7:0] ADDR_STEP = 8'h02;
  localparam [7:0] ADDR_PWR_FLOOR = 8'h03;
  localparam [7:0] ADDR_PWR_TIMING = 8'h04;
  localparam [7:0] ADDR_NODE_ADDR = 8'h10;
  localparam [7:0] ADDR_STATUS = 8'h11;
  localparam [7:0] ADDR_COMBINE_COUNT = 8'h12;
  localparam [7:0] ADDR_LINK_COUNT = 8'h13;
  localparam [7:0] ADDR_UPDATE_COUNT = 8'h14;
  localparam [7:0] ADDR_BIST_STATUS = 8'h15;
  localparam [7:0] ADDR_BIST_FAIL = 8'h16;
  localparam [7:0] ADDR_BIST_UNTESTED = 8'h17;

  reg [3:0] control;
  reg [8:0] delay;
  reg [3:0] step_mu;
  reg [3:0] step_pwr;
  reg [31:0] floor_value;
  reg [31:0] timing;
  reg [31:0] read_word;

  wire [15:0] misses;
  wire [15:0] drop_total;
  wire [15:0] ignored_syncs;
  wire [15:0] discarded_headers;
  wire [15:0] unwritten_errors;
  wire [15:0] skipped_passes;
  wire [7:0] status;

  // Settings
  always @(posedge clk) begin
    if (!rst_n) begin
      control <= 4'd0;
      delay <= 9'd0;
      step_mu <= 4'ha;
      step_pwr <= 4'h4;
      floor_value <= 32'h0000_0100;
      timing <= 32'h0400_0100;
    end else if (wr_valid) begin
      case (wr_addr)
        ADDR_CTRL: control <= wr_data[3:0];
        ADDR_START_DELAY: delay <= wr_data[8:0];
        ADDR_STEP: begin
          step_mu <= wr_data[3:0];
          step_pwr <= wr_data[11:8];
        end
        ADDR_PWR_FLOOR: floor_value <= wr_data;
        ADDR_PWR_TIMING: timing <= wr_data;
        default: ;
      endcase
    end

    // The partition reset also holds update_enable clear, so that the taps
    // that a trip or a power-down has cleared are never updated before the
    // host has reloaded them.
    if (!part_rst_n) begin
      control[1] <= 1'b0;
    end
  end

  assign chain_first = control[0];
  assign update_enable = control[1];
  assign start = control[2];
  assign power_on = control[3];
  assign start_delay = delay;
  assign mu_shift = step_mu;
  assign pwr_shift = step_pwr;
  assign pwr_floor = floor_value;
  assign pwr_settle = timing[15:0];
  assign pwr_off_min = timing[31:16];

  // Counters
  steq_node_counter u_misses (
    .clk(clk),
    .rst_n(rst_n),
    .clear(wr_valid && wr_addr == ADDR_COMBINE_COUNT),
    .amount({5'd0, miss}),
    .value(misses)
  );

  steq_node_counter u_drops (
    .clk(clk),
    .rst_n(rst_n),
    .clear(wr_valid && wr_addr == ADDR_COMBINE_COUNT),
    .amount(drops),
    .value(drop_total)
  );

  steq_node_counter u_ignored_syncs (
    .clk(clk),
    .rst_n(rst_n),
    .clear(wr_valid && wr_addr == ADDR_LINK_COUNT),
    .amount({5'd0, sync_ignored}),
    .value(ignored_syncs)
  );

  steq_node_counter u_discarded_headers (
    .clk(clk),
    .rst_n(rst_n),
    .clear(wr_valid && wr_addr == ADDR_LINK_COUNT),
    .amount({5'd0, header_discarded}),
    .value(discarded_headers)
  );

  steq_node_counter u_unwritten_errors (
    .clk(clk),
    .rst_n(rst_n),
    .clear(wr_valid && wr_addr == ADDR_UPDATE_COUNT),
    .amount({5'd0, unwritten}),
    .value(unwritten_errors)
  );

  steq_node_counter u_skipped_passes (
    .clk(clk),
    .rst_n(rst_n),
    .clear(wr_valid && wr_addr == ADDR_UPDATE_COUNT),
    .amount({5'd0, skipped}),
    .value(skipped_passes)
  );

  // Read port
  assign status = {supply_state, pwr_good_sync, pwr_req, part_ready, isolated};

  always @(*) begin
    case (rd_addr)
      ADDR_CTRL: read_word = {28'd0, control};
      ADDR_START_DELAY: read_word = {23'd0, delay};
      ADDR_STEP: read_word = {20'd0, step_pwr, 4'd0, step_mu};
      ADDR_PWR_FLOOR: read_word = floor_value;
      ADDR_PWR_TIMING: read_word = timing;
      ADDR_NODE_ADDR: read_word = {26'd0, node_addr};
      ADDR_STATUS: read_word = {24'd0, status};
      ADDR_COMBINE_COUNT: read_word = {drop_total, misses};
      ADDR_LINK_COUNT: read_word = {discarded_headers, ignored_syncs};
      ADDR_UPDATE_COUNT: read_word = {skipped_passes, unwritten_errors};
      ADDR_BIST_STATUS: read_word = {29'd0, bist_status};
      ADDR_BIST_FAIL: read_word = {6'd0, bist_fail};
      ADDR_BIST_UNTESTED: read_word = {6'd0, bist_untested};
      default: read_word = 32'd0;
    endcase
  end

  assign rd_data = read_word;

endmodule
