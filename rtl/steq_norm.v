// Power estimates and the normalized step of each antenna and bin
//
// For every antenna of a bin we read P(a,k) from the power memory, move it
// towards the energy of the old spectrum by the programmed fraction, keep it
// at or above the floor and write it back to the same word. The new estimate
// then gives the step as a mantissa r = floor(256 / m), from the four bits at
// and below its leading one, and a shift of e + 5 + mu_shift. The old spectrum
// rides along and leaves multiplied by the mantissa.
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
  output [41:0] step_scaled,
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
  reg read_pending;
  reg [7:0] read_address;
  reg write_4;
  reg [7:0] address_4;
  reg [31:0] power_4;

  // Power memory port
  // The estimate is read a cycle after the spectra, when its address is
  // already in a register.
  wire memory_ce = clear | read_pending | write_4;
  wire memory_we = clear | write_4;
  wire [7:0] memory_address = clear ? clear_address : (write_4 ? address_4 : read_address);
  wire [31:0] memory_wdata = clear ? pwr_floor : power_4;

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

  // Check arming
  // The checks start only after a reset has loaded this pattern, so that a
  // netlist simulation from random or all-ones flops does not fire them
  // before the reset reaches the partition. Nothing of it is synthesized.
  reg [15:0] check_armed;

  always @(posedge clk) begin
    if (!rst_n) begin
      check_armed <= 16'h5a3c;
    end
  end

  // The write-back of an antenna comes five cycles after its read, so the
  // four reads of a bin and its four writes never share a cycle.
  always @(posedge clk) begin
    if (rst_n && check_armed == 16'h5a3c) begin
      assert (!(read_pending && write_4));
    end
  end

  // Read in flight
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

  // Old spectrum
  reg valid_0;
  reg [7:0] address_0;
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
    old_i_0 <= old_spectrum[31:16];
    old_q_0 <= old_spectrum[15:0];
  end

  // Square partial products
  // With each component split into a signed high byte h and an unsigned low
  // byte l, its square is h*h*2^16 + h*l*2^9 + l*l.
  wire signed [7:0] old_i_high = old_i_0[15:8];
  wire signed [8:0] old_i_low = {1'b0, old_i_0[7:0]};
  wire signed [7:0] old_q_high = old_q_0[15:8];
  wire signed [8:0] old_q_low = {1'b0, old_q_0[7:0]};

  reg valid_1;
  reg [7:0] address_1;
  reg [31:0] power_1;
  reg [31:0] old_1;
  reg signed [17:0] high_i_1;
  reg signed [17:0] high_q_1;
  reg signed [17:0] cross_i_1;
  reg signed [17:0] cross_q_1;
  reg signed [17:0] low_i_1;
  reg signed [17:0] low_q_1;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  // keep: synthesis would merge registers of equal next state (other bits or
  // other instances), which leaves the RTL's copies without a partner in the
  // netlist for the register-by-register comparison with the RTL.
  (* keep *)
  always @(posedge clk) begin
    address_1 <= address_0;
    power_1 <= power_read;
    old_1 <= {old_i_0, old_q_0};
    high_i_1 <= old_i_high * old_i_high;
    high_q_1 <= old_q_high * old_q_high;
    cross_i_1 <= old_i_high * old_i_low;
    cross_q_1 <= old_q_high * old_q_low;
    low_i_1 <= old_i_low * old_i_low;
    low_q_1 <= old_q_low * old_q_low;
  end

  // Energy less the old estimate
  wire signed [33:0] estimate_wide = {2'b00, power_1};

  reg valid_2;
  reg [7:0] address_2;
  reg [31:0] power_2;
  reg [31:0] old_2;
  reg signed [33:0] difference_2;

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
    old_2 <= old_1;
    difference_2 <= (high_i_1 <<< 16) + (high_q_1 <<< 16) + (cross_i_1 <<< 9) + (cross_q_1 <<< 9) + low_i_1 + low_q_1 - estimate_wide;
  end

  // Smoothed estimate
  // The sum lies between the energy and the old estimate, so it is never
  // negative and fits 32 bits.
  wire signed [33:0] change = difference_2 >>> pwr_shift;
  wire [33:0] smoothed = {2'b00, power_2} + change;

  reg valid_3;
  reg [7:0] address_3;
  reg [31:0] old_3;
  reg [31:0] smoothed_3;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always @(posedge clk) begin
    address_3 <= address_2;
    old_3 <= old_2;
    smoothed_3 <= smoothed[31:0];
  end

  // Floor, written back
  reg [31:0] old_4;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_4 <= 1'b0;
    end else begin
      write_4 <= valid_3;
    end
  end

  always @(posedge clk) begin
    address_4 <= address_3;
    old_4 <= old_3;
    if (smoothed_3 < pwr_floor) begin
      power_4 <= pwr_floor;
    end else begin
      power_4 <= smoothed_3;
    end
  end

  // Step mantissa and shift
  wire [4:0] exponent = highest_bit(power_4);
  wire [34:0] padded = {power_4, 3'b000};
  wire [2:0] mantissa = padded[exponent +: 3];

  reg valid_5;
  reg [31:0] old_5;
  reg [5:0] ratio_5;
  reg [5:0] shift_5;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_5 <= 1'b0;
    end else begin
      valid_5 <= write_4;
    end
  end

  always @(posedge clk) begin
    old_5 <= old_4;
    shift_5 <= exponent + mu_shift + 6'd5;
    if (power_4 == 32'd0) begin
      ratio_5 <= 6'd0;
    end else begin
      ratio_5 <= reciprocal(mantissa);
    end
  end

  // Old spectrum times the mantissa
  wire signed [15:0] old_i_5 = old_5[31:16];
  wire signed [15:0] old_q_5 = old_5[15:0];
  wire signed [6:0] ratio = {1'b0, ratio_5};

  reg valid_6;
  reg [5:0] shift_6;
  reg signed [20:0] scaled_i_6;
  reg signed [20:0] scaled_q_6;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_6 <= 1'b0;
    end else begin
      valid_6 <= valid_5;
    end
  end

  always @(posedge clk) begin
    shift_6 <= shift_5;
    scaled_i_6 <= old_i_5 * ratio;
    scaled_q_6 <= old_q_5 * ratio;
  end

  assign step_valid = valid_6;
  assign step_scaled = {scaled_i_6, scaled_q_6};
  assign step_shift = shift_6;
  assign busy = read_pending | valid_0 | valid_1 | valid_2 | valid_3 | write_4 | valid_5 | valid_6;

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
