// Complex multiply-accumulate lane of the partition
//
// The lane takes one antenna of a (bin, user) pair per cycle. Its filter path
// multiplies the tap by the current spectrum and sums the products over the
// pair's antennas. Its update path multiplies the error by the conjugate of
// the old spectrum, already scaled by the step mantissa, shifts the product
// down by the step exponent and adds it to the tap with saturation. Each
// filter multiply is split into two partial products and each update multiply
// into three, summed in the next stage.
module steq_mac_lane (
  input clk,
  input rst_n,
  input in_valid,
  input in_first,
  input in_last,
  input [31:0] in_tap,
  input [31:0] in_spectrum,
  input [41:0] in_scaled,
  input [5:0] in_shift,
  input [31:0] in_error,
  input in_allow,
  output sum_valid,
  output [33:0] sum_i,
  output [33:0] sum_q,
  output tap_valid,
  output tap_last,
  output [31:0] tap_out,
  output busy
);

  // Operands and their pre-sums
  // Each complex product takes three real multiplies, with one operand of
  // each formed here as a sum or difference of components.
  wire signed [15:0] tap_i = in_tap[31:16];
  wire signed [15:0] tap_q = in_tap[15:0];
  wire signed [15:0] spectrum_i = in_spectrum[31:16];
  wire signed [15:0] spectrum_q = in_spectrum[15:0];
  wire signed [15:0] error_i = in_error[31:16];
  wire signed [15:0] error_q = in_error[15:0];
  wire signed [20:0] scaled_i = in_scaled[41:21];
  wire signed [20:0] scaled_q = in_scaled[20:0];

  reg valid_0;
  reg first_0;
  reg last_0;
  reg allow_0;
  reg [5:0] shift_0;
  reg signed [15:0] wi_0;
  reg signed [15:0] wq_0;
  reg signed [16:0] wsum_0;
  reg signed [15:0] xi_0;
  reg signed [16:0] xdiff_0;
  reg signed [16:0] xsum_0;
  reg signed [15:0] ei_0;
  reg signed [15:0] eq_0;
  reg signed [16:0] esum_0;
  reg signed [20:0] si_0;
  reg signed [21:0] ssum_0;
  reg signed [21:0] sdiff_0;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= in_valid;
    end
  end

  always @(posedge clk) begin
    first_0 <= in_first;
    last_0 <= in_last;
    allow_0 <= in_allow;
    shift_0 <= in_shift;
    wi_0 <= tap_i;
    wq_0 <= tap_q;
    wsum_0 <= tap_i + tap_q;
    xi_0 <= spectrum_i;
    xdiff_0 <= spectrum_q - spectrum_i;
    xsum_0 <= spectrum_i + spectrum_q;
    ei_0 <= error_i;
    eq_0 <= error_q;
    esum_0 <= error_i + error_q;
    si_0 <= scaled_i;
    ssum_0 <= scaled_i + scaled_q;
    sdiff_0 <= scaled_i - scaled_q;
  end

  // Partial products
  // The filter products are (Wi+Wq)Xi, Wi(Xq-Xi) and Wq(Xi+Xq), split by the
  // high and the low byte of the spectrum operand. The update products are
  // (Ei+Eq)Si, Ei(Si+Sq) and Eq(Si-Sq), split by three slices of the error
  // operand (bits 10 and up, signed, and the unsigned bits 9:5 and 4:0),
  // because the scaled operand is 22 bits wide.
  wire signed [7:0] xi_high = xi_0[15:8];
  wire signed [8:0] xi_low = {1'b0, xi_0[7:0]};
  wire signed [8:0] xdiff_high = xdiff_0[16:8];
  wire signed [8:0] xdiff_low = {1'b0, xdiff_0[7:0]};
  wire signed [8:0] xsum_high = xsum_0[16:8];
  wire signed [8:0] xsum_low = {1'b0, xsum_0[7:0]};
  wire signed [6:0] esum_high = esum_0[16:10];
  wire signed [5:0] esum_middle = {1'b0, esum_0[9:5]};
  wire signed [5:0] esum_low = {1'b0, esum_0[4:0]};
  wire signed [5:0] ei_high = ei_0[15:10];
  wire signed [5:0] ei_middle = {1'b0, ei_0[9:5]};
  wire signed [5:0] ei_low = {1'b0, ei_0[4:0]};
  wire signed [5:0] eq_high = eq_0[15:10];
  wire signed [5:0] eq_middle = {1'b0, eq_0[9:5]};
  wire signed [5:0] eq_low = {1'b0, eq_0[4:0]};

  reg valid_1;
  reg first_1;
  reg last_1;
  reg allow_1;
  reg [5:0] shift_1;
  reg [31:0] tap_1;
  reg signed [24:0] filter_a_high_1;
  reg signed [25:0] filter_a_low_1;
  reg signed [25:0] filter_b_high_1;
  reg signed [25:0] filter_b_low_1;
  reg signed [25:0] filter_c_high_1;
  reg signed [25:0] filter_c_low_1;
  reg signed [27:0] update_a_high_1;
  reg signed [26:0] update_a_middle_1;
  reg signed [26:0] update_a_low_1;
  reg signed [27:0] update_b_high_1;
  reg signed [27:0] update_b_middle_1;
  reg signed [27:0] update_b_low_1;
  reg signed [27:0] update_c_high_1;
  reg signed [27:0] update_c_middle_1;
  reg signed [27:0] update_c_low_1;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  always @(posedge clk) begin
    first_1 <= first_0;
    last_1 <= last_0;
    allow_1 <= allow_0;
    shift_1 <= shift_0;
    tap_1 <= {wi_0, wq_0};
    filter_a_high_1 <= wsum_0 * xi_high;
    filter_a_low_1 <= wsum_0 * xi_low;
    filter_b_high_1 <= wi_0 * xdiff_high;
    filter_b_low_1 <= wi_0 * xdiff_low;
    filter_c_high_1 <= wq_0 * xsum_high;
    filter_c_low_1 <= wq_0 * xsum_low;
    update_a_high_1 <= si_0 * esum_high;
    update_a_middle_1 <= si_0 * esum_middle;
    update_a_low_1 <= si_0 * esum_low;
    update_b_high_1 <= ssum_0 * ei_high;
    update_b_middle_1 <= ssum_0 * ei_middle;
    update_b_low_1 <= ssum_0 * ei_low;
    update_c_high_1 <= sdiff_0 * eq_high;
    update_c_middle_1 <= sdiff_0 * eq_middle;
    update_c_low_1 <= sdiff_0 * eq_low;
  end

  // Filter terms and gradient slices
  // Only the low 34 bits of a filter term are kept, because the partial
  // keeps bits 33:15 of the wrapped total. The gradient's high and middle
  // slices are added here, each difference exact in 29 bits and their sum in
  // 35, and the low slice joins them with the coarse shift, so that the
  // next stage has one addition ahead of its shift.

  reg valid_2;
  reg first_2;
  reg last_2;
  reg allow_2;
  reg [5:0] shift_2;
  reg [31:0] tap_2;
  reg [33:0] term_i_2;
  reg [33:0] term_q_2;
  reg signed [34:0] gradient_i_upper_2;
  reg signed [28:0] gradient_i_low_2;
  reg signed [34:0] gradient_q_upper_2;
  reg signed [28:0] gradient_q_low_2;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always @(posedge clk) begin
    first_2 <= first_1;
    last_2 <= last_1;
    allow_2 <= allow_1;
    shift_2 <= shift_1;
    tap_2 <= tap_1;
    term_i_2 <= (filter_a_high_1 <<< 8) + filter_a_low_1 - (filter_c_high_1 <<< 8) - filter_c_low_1;
    term_q_2 <= (filter_a_high_1 <<< 8) + filter_a_low_1 + (filter_b_high_1 <<< 8) + filter_b_low_1;
    gradient_i_upper_2 <= ((update_a_high_1 - update_c_high_1) <<< 5) + (update_a_middle_1 - update_c_middle_1);
    gradient_i_low_2 <= update_a_low_1 - update_c_low_1;
    gradient_q_upper_2 <= ((update_a_high_1 - update_b_high_1) <<< 5) + (update_a_middle_1 - update_b_middle_1);
    gradient_q_low_2 <= update_a_low_1 - update_b_low_1;
  end

  // Filter accumulation
  reg [33:0] accumulator_i;
  reg [33:0] accumulator_q;
  wire [33:0] base_i = first_2 ? 34'd0 : accumulator_i;
  wire [33:0] base_q = first_2 ? 34'd0 : accumulator_q;

  // The accumulators are reset although the first term of a pair replaces
  // them, so that a netlist simulation carries no unknown into a sum.
  always @(posedge clk) begin
    if (!rst_n) begin
      accumulator_i <= 34'd0;
      accumulator_q <= 34'd0;
    end else if (valid_2) begin
      accumulator_i <= base_i + term_i_2;
      accumulator_q <= base_q + term_q_2;
    end
  end

  // The pair's sum leaves a cycle after its last term.
  reg valid_3;
  reg last_3;
  reg sum_valid_4;
  reg [33:0] sum_i_4;
  reg [33:0] sum_q_4;

  always @(posedge clk) begin
    if (!rst_n) begin
      sum_valid_4 <= 1'b0;
    end else begin
      sum_valid_4 <= valid_3 & last_3;
    end
  end

  always @(posedge clk) begin
    sum_i_4 <= accumulator_i;
    sum_q_4 <= accumulator_q;
  end

  assign sum_valid = sum_valid_4;
  assign sum_i = sum_i_4;
  assign sum_q = sum_q_4;

  // Gradient and coarse shift by whole bytes
  // The gradient fits 38 bits.
  wire signed [37:0] gradient_i = (gradient_i_upper_2 <<< 5) + gradient_i_low_2;
  wire signed [37:0] gradient_q = (gradient_q_upper_2 <<< 5) + gradient_q_low_2;

  reg allow_3;
  reg [2:0] shift_3;
  reg [31:0] tap_3;
  reg signed [37:0] coarse_i_3;
  reg signed [37:0] coarse_q_3;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always @(posedge clk) begin
    last_3 <= last_2;
    allow_3 <= allow_2;
    shift_3 <= shift_2[2:0];
    tap_3 <= tap_2;
    coarse_i_3 <= gradient_i >>> {shift_2[5:3], 3'b000};
    coarse_q_3 <= gradient_q >>> {shift_2[5:3], 3'b000};
  end

  // Fine shift and step limit
  // A tap whose update is not allowed takes a zero step.
  wire signed [37:0] shifted_i = coarse_i_3 >>> shift_3;
  wire signed [37:0] shifted_q = coarse_q_3 >>> shift_3;

  reg valid_4;
  reg last_4;
  reg [31:0] tap_4;
  reg [17:0] step_i_4;
  reg [17:0] step_q_4;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  always @(posedge clk) begin
    last_4 <= last_3;
    tap_4 <= tap_3;
    if (allow_3) begin
      step_i_4 <= limit18(shifted_i);
      step_q_4 <= limit18(shifted_q);
    end else begin
      step_i_4 <= 18'd0;
      step_q_4 <= 18'd0;
    end
  end

  // Tap update and saturation
  wire [18:0] updated_i = {{3{tap_4[31]}}, tap_4[31:16]} + {step_i_4[17], step_i_4};
  wire [18:0] updated_q = {{3{tap_4[15]}}, tap_4[15:0]} + {step_q_4[17], step_q_4};

  reg valid_5;
  reg last_5;
  reg [31:0] tap_5;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_5 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
    end
  end

  always @(posedge clk) begin
    last_5 <= last_4;
    tap_5 <= {limit16(updated_i), limit16(updated_q)};
  end

  assign tap_valid = valid_5;
  assign tap_last = last_5;
  assign tap_out = tap_5;
  assign busy = valid_0 | valid_1 | valid_2 | valid_3 | valid_4 | valid_5 | sum_valid_4;

  function [17:0] limit18;
    input [37:0] value;
    begin
      if (value[37:17] == {21{value[37]}}) begin
        limit18 = value[17:0];
      end else if (value[37]) begin
        limit18 = 18'h20000;
      end else begin
        limit18 = 18'h1ffff;
      end
    end
  endfunction

  function [15:0] limit16;
    input [18:0] value;
    begin
      if (value[18:15] == {4{value[18]}}) begin
        limit16 = value[15:0];
      end else if (value[18]) begin
        limit16 = 16'h8000;
      end else begin
        limit16 = 16'h7fff;
      end
    end
  endfunction

endmodule
