// Power estimates and the normalized step of each antenna and bin
//
// For every antenna of a bin we read P(a,k) from the power memory, move it
// towards the energy of the old spectrum by the programmed fraction, keep it
// at or above the floor and write it back to the same word. The new estimate
// then gives the step as a mantissa r = floor(256 / m), from the four bits at
// and below its leading one, and a shift of e + 5 + mu_shift.
module steq_norm (
  input clk,
  input rst_n,
  input clear,
  input [7:0] clear_address,
  input read,
  input [1:0] read_antenna,
  input [5:0] read_bin,
  input [31:0] old_spectrum,
  input [3:0] mu_shift,
  input [3:0] pwr_shift,
  input [31:0] pwr_floor,
  output step_valid,
  output [1:0] step_antenna,
  output [5:0] step_ratio,
  output [5:0] step_shift,
  output busy,
  input bist_en,
  input bist_ce,
  input bist_we,
  input [7:0] bist_addr,
  input bist_data,
  input bist_cmp,
  input bist_clear,
  input bist_last,
  output bist_fail,
  output bist_done
);

  wire [31:0] power_read;
  reg write_5;
  reg [7:0] address_5;
  reg [31:0] power_5;

  // Power memory port
  wire memory_ce = clear | read | write_5;
  wire memory_we = clear | write_5;
  wire [7:0] memory_address = clear ? clear_address : (write_5 ? address_5 : {read_antenna, read_bin});
  wire [31:0] memory_wdata = clear ? pwr_floor : power_5;

  steq_sram_256x32 u_power (
    .clk(clk),
    .rst_n(rst_n),
    .ce(memory_ce),
    .we(memory_we),
    .addr(memory_address),
    .wdata(memory_wdata),
    .rdata(power_read),
    .bist_en(bist_en),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_clear(bist_clear),
    .bist_last(bist_last),
    .bist_fail(bist_fail),
    .bist_done(bist_done)
  );

  // The write-back of an antenna comes seven cycles after its read, so the
  // four reads of a bin and its four writes never share a cycle.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(read && write_5));
    end
  end

  // Read in flight
  reg read_pending;
  reg [7:0] read_address;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read & ~clear;
    end
  end

  always @(posedge clk) begin
    read_address <= {read_antenna, read_bin};
  end

  // Memory outputs
  reg valid_0;
  reg [7:0] address_0;
  reg [31:0] power_0;
  reg signed [15:0] old_i_0;
  reg signed [15:0] old_q_0;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= read_pending;
    end
  end

  always @(posedge clk) begin
    address_0 <= read_address;
    power_0 <= power_read;
    old_i_0 <= old_spectrum[31:16];
    old_q_0 <= old_spectrum[15:0];
  end

  // Square partial products
  wire signed [5:0] old_i_high = old_i_0[15:10];
  wire signed [5:0] old_i_middle = {1'b0, old_i_0[9:5]};
  wire signed [5:0] old_i_low = {1'b0, old_i_0[4:0]};
  wire signed [5:0] old_q_high = old_q_0[15:10];
  wire signed [5:0] old_q_middle = {1'b0, old_q_0[9:5]};
  wire signed [5:0] old_q_low = {1'b0, old_q_0[4:0]};

  reg valid_1;
  reg [7:0] address_1;
  reg [31:0] power_1;
  reg signed [21:0] square_i_high_1;
  reg signed [21:0] square_i_middle_1;
  reg signed [21:0] square_i_low_1;
  reg signed [21:0] square_q_high_1;
  reg signed [21:0] square_q_middle_1;
  reg signed [21:0] square_q_low_1;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  always @(posedge clk) begin
    address_1 <= address_0;
    power_1 <= power_0;
    square_i_high_1 <= old_i_0 * old_i_high;
    square_i_middle_1 <= old_i_0 * old_i_middle;
    square_i_low_1 <= old_i_0 * old_i_low;
    square_q_high_1 <= old_q_0 * old_q_high;
    square_q_middle_1 <= old_q_0 * old_q_middle;
    square_q_low_1 <= old_q_0 * old_q_low;
  end

  // Energy
  reg valid_2;
  reg [7:0] address_2;
  reg [31:0] power_2;
  reg [31:0] energy_2;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always @(posedge clk) begin
    address_2 <= address_1;
    power_2 <= power_1;
    energy_2 <= (square_i_high_1 <<< 10) + (square_i_middle_1 <<< 5) + square_i_low_1 + (square_q_high_1 <<< 10) + (square_q_middle_1 <<< 5) + square_q_low_1;
  end

  // Smoothing step
  wire signed [33:0] energy_wide = {2'b00, energy_2};
  wire signed [33:0] estimate_wide = {2'b00, power_2};
  wire signed [33:0] difference = energy_wide - estimate_wide;

  reg valid_3;
  reg [7:0] address_3;
  reg [31:0] power_3;
  reg signed [33:0] change_3;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always @(posedge clk) begin
    address_3 <= address_2;
    power_3 <= power_2;
    change_3 <= difference >>> pwr_shift;
  end

  // Smoothed estimate
  // The sum lies between the energy and the old estimate, so it is never
  // negative and fits 32 bits.
  reg valid_4;
  reg [7:0] address_4;
  reg [33:0] smoothed_4;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  always @(posedge clk) begin
    address_4 <= address_3;
    smoothed_4 <= {2'b00, power_3} + change_3;
  end

  // Floor, written back
  always @(posedge clk) begin
    if (!rst_n) begin
      write_5 <= 1'b0;
    end else begin
      write_5 <= valid_4;
    end
  end

  always @(posedge clk) begin
    address_5 <= address_4;
    if (smoothed_4[31:0] < pwr_floor) begin
      power_5 <= pwr_floor;
    end else begin
      power_5 <= smoothed_4[31:0];
    end
  end

  // Leading one
  reg valid_6;
  reg [1:0] antenna_6;
  reg [31:0] power_6;
  reg [4:0] exponent_6;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_6 <= 1'b0;
    end else begin
      valid_6 <= write_5;
    end
  end

  always @(posedge clk) begin
    antenna_6 <= address_5[7:6];
    power_6 <= power_5;
    exponent_6 <= highest_bit(power_5);
  end

  // Step mantissa and shift
  wire [34:0] padded = {power_6, 3'b000};
  wire [2:0] mantissa = padded[exponent_6 +: 3];

  reg valid_7;
  reg [1:0] antenna_7;
  reg [5:0] ratio_7;
  reg [5:0] shift_7;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_7 <= 1'b0;
    end else begin
      valid_7 <= valid_6;
    end
  end

  always @(posedge clk) begin
    antenna_7 <= antenna_6;
    shift_7 <= exponent_6 + mu_shift + 6'd5;
    if (power_6 == 32'd0) begin
      ratio_7 <= 6'd0;
    end else begin
      ratio_7 <= reciprocal(mantissa);
    end
  end

  assign step_valid = valid_7;
  assign step_antenna = antenna_7;
  assign step_ratio = ratio_7;
  assign step_shift = shift_7;
  assign busy = read_pending | valid_0 | valid_1 | valid_2 | valid_3 | valid_4 | write_5 | valid_6 | valid_7;

  function [4:0] highest_bit;
    input [31:0] value;
    integer index;
    begin
      highest_bit = 5'd0;
      for (index = 0; index < 32; index = index + 1) begin
        if (value[index]) begin
          highest_bit = index[4:0];
        end
      end
    end
  endfunction

  // floor(256 / m) for m = 8 to 15, indexed by the three bits below the leading one
  function [5:0] reciprocal;
    input [2:0] fraction;
    begin
      case (fraction)
        3'd0: reciprocal = 6'd32;
        3'd1: reciprocal = 6'd28;
        3'd2: reciprocal = 6'd25;
        3'd3: reciprocal = 6'd23;
        3'd4: reciprocal = 6'd21;
        3'd5: reciprocal = 6'd19;
        3'd6: reciprocal = 6'd18;
        default: reciprocal = 6'd17;
      endcase
    end
  endfunction

endmodule
