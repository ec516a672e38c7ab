// IEEE 1149.1 test access port
//
// The TAP runs on tck and is reset asynchronously by trst_n, so it is defined
// with tck stopped. REG_ADDR and BIST hand their requests to the clk side in
// steq_tap_bridge by toggles, and REG_DATA captures the word that the bridge
// read back. As the standard asks, updates and tdo change on the falling edge
// of tck, and tdo is low outside the shift states.
module steq_tap (
  input tck,
  input trst_n,
  input tms,
  input tdi,
  output tdo,
  input clk,
  input rst_n,
  output reg_rd_req,
  output [7:0] reg_rd_addr,
  input [31:0] reg_rd_data,
  output bist_start
);

  localparam [3:0] EXIT2_DR = 4'h0;
  localparam [3:0] EXIT1_DR = 4'h1;
  localparam [3:0] SHIFT_DR = 4'h2;
  localparam [3:0] PAUSE_DR = 4'h3;
  localparam [3:0] SELECT_IR = 4'h4;
  localparam [3:0] UPDATE_DR = 4'h5;
  localparam [3:0] CAPTURE_DR = 4'h6;
  localparam [3:0] SELECT_DR = 4'h7;
  localparam [3:0] EXIT2_IR = 4'h8;
  localparam [3:0] EXIT1_IR = 4'h9;
  localparam [3:0] SHIFT_IR = 4'hA;
  localparam [3:0] PAUSE_IR = 4'hB;
  localparam [3:0] RUN_IDLE = 4'hC;
  localparam [3:0] UPDATE_IR = 4'hD;
  localparam [3:0] CAPTURE_IR = 4'hE;
  localparam [3:0] RESET = 4'hF;

  localparam [3:0] IDCODE = 4'h1;
  localparam [3:0] REG_ADDR = 4'h2;
  localparam [3:0] REG_DATA = 4'h3;
  localparam [3:0] BIST = 4'h4;

  localparam [31:0] IDCODE_VALUE = 32'h1005_7e01;
  localparam [3:0] IR_CAPTURE = 4'b0101;

  reg [3:0] state;
  reg [3:0] next_state;
  reg [3:0] ir_shift;
  reg [3:0] instruction;
  reg [31:0] dr_shift;
  reg [7:0] read_address;
  reg address_loaded;
  reg read_toggle;
  reg bist_toggle;
  reg done_seen;
  reg [31:0] read_copy;
  reg tdo_reg;

  wire done_sync;
  wire read_done_toggle;
  wire [31:0] read_data;
  wire in_reset;

  // State
  always @(*) begin
    case (state)
      RESET: next_state = tms ? RESET : RUN_IDLE;
      RUN_IDLE: next_state = tms ? SELECT_DR : RUN_IDLE;
      SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR : RUN_IDLE;
      SELECT_IR: next_state = tms ? RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      default: next_state = tms ? SELECT_DR : RUN_IDLE;
    endcase
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= RESET;
    end else begin
      state <= next_state;
    end
  end

  assign in_reset = (state == RESET);

  // Instruction register
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'd0;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (in_reset) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // Data registers
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE: dr_shift <= IDCODE_VALUE;
        REG_ADDR: dr_shift <= {24'd0, read_address & {8{address_loaded}}};
        REG_DATA: dr_shift <= read_copy;
        default: dr_shift <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE: dr_shift <= {tdi, dr_shift[31:1]};
        REG_DATA: dr_shift <= {tdi, dr_shift[31:1]};
        REG_ADDR: dr_shift[7:0] <= {tdi, dr_shift[7:1]};
        default: dr_shift[0] <= tdi;
      endcase
    end
  end

  // Requests to the clk side
  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      address_loaded <= 1'b0;
      read_toggle <= 1'b0;
      bist_toggle <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (instruction == REG_ADDR) begin
        address_loaded <= 1'b1;
        read_toggle <= ~read_toggle;
      end
      if (instruction == BIST && dr_shift[0]) begin
        bist_toggle <= ~bist_toggle;
      end
    end
  end

  // The address has no reset, because a trst_n just after an update must
  // not change it while the bridge may still take it for that toggle. Until
  // the first update after trst_n its capture reads zero, so tdo is never
  // unknown.
  always @(negedge tck) begin
    if (state == UPDATE_DR && instruction == REG_ADDR) begin
      read_address <= dr_shift[7:0];
    end
  end

  // Read data from the clk side
  // The synchronizer is cleared in Test-Logic-Reset, because tck may not run
  // while trst_n is low.
  steq_sync u_done_sync (
    .clk(tck),
    .rst_n(~in_reset),
    .d(read_done_toggle),
    .q(done_sync)
  );

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_seen <= 1'b0;
    end else begin
      done_seen <= done_sync;
    end
  end

  // The copy keeps the last value read through a test reset, because the
  // core that holds that value is not reset by trst_n. A copy made again
  // after the reset, when the done toggle was left high, is the same word.
  always @(posedge tck) begin
    if (done_sync ^ done_seen) begin
      read_copy <= read_data;
    end
  end

  // Test data out
  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_reg <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo_reg <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_reg <= dr_shift[0];
    end else begin
      tdo_reg <= 1'b0;
    end
  end

  assign tdo = tdo_reg;

  steq_tap_bridge u_bridge (
    .clk(clk),
    .rst_n(rst_n),
    .trst_n(trst_n),
    .read_toggle(read_toggle),
    .read_address(read_address),
    .bist_toggle(bist_toggle),
    .reg_rd_req(reg_rd_req),
    .reg_rd_addr(reg_rd_addr),
    .reg_rd_data(reg_rd_data),
    .bist_start(bist_start),
    .read_done_toggle(read_done_toggle),
    .read_data(read_data)
  );

endmodule
