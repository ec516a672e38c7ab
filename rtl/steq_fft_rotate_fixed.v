// Complex multiply by a 16-point twiddle factor, floored to one bit over the input
//
// The 16-point stage pair turns by multiples of 22.5 degrees only. Once the input parts
// are swapped and negated for the quadrant, the factor pair is (16384, 0), (15137, 6270)
// or (11585, 11585), so each product is a sum of a few shifted operands in one carry-save
// tree. The first stage reduces the angle, the second adds the positive and the negative
// terms apart, and the third takes their difference, drops 14 bits and swaps the output
// parts of a reflected angle, three cycles in all.
module steq_fft_rotate_fixed #(
  parameter WIDTH = 17
) (
  input clk,
  input [3:0] position,
  input signed [WIDTH-1:0] in_re,
  input signed [WIDTH-1:0] in_im,
  output reg signed [WIDTH:0] out_re,
  output reg signed [WIDTH:0] out_im
);

  localparam FULL = WIDTH + 17;

  wire [1:0] step;
  reg [3:0] exponent;
  wire [1:0] quadrant;
  wire [1:0] residue;
  wire reflect;
  wire swap;
  wire negate_first;
  wire negate_second;
  wire signed [WIDTH-1:0] first;
  wire signed [WIDTH-1:0] second;
  wire signed [WIDTH:0] turned_first;
  wire signed [WIDTH:0] turned_second;

  reg signed [WIDTH:0] operand_first;
  reg signed [WIDTH:0] operand_second;
  reg signed [WIDTH+1:0] operand_sum;
  reg signed [WIDTH+1:0] operand_difference;
  reg sixteenth;
  reg eighth;
  reg reflect_product;

  wire signed [FULL-1:0] first_14;
  wire signed [FULL-1:0] first_5;
  wire signed [FULL-1:0] first_0;
  wire signed [FULL-1:0] first_13;
  wire signed [FULL-1:0] first_7;
  wire signed [FULL-1:0] first_10;
  wire signed [FULL-1:0] first_8;
  wire signed [FULL-1:0] first_11;
  wire signed [FULL-1:0] first_1;
  wire signed [FULL-1:0] second_14;
  wire signed [FULL-1:0] second_5;
  wire signed [FULL-1:0] second_0;
  wire signed [FULL-1:0] second_11;
  wire signed [FULL-1:0] second_1;
  wire signed [FULL-1:0] second_10;
  wire signed [FULL-1:0] second_8;
  wire signed [FULL-1:0] second_13;
  wire signed [FULL-1:0] second_7;
  reg signed [FULL-1:0] first_positive;
  reg signed [FULL-1:0] first_negative;
  reg signed [FULL-1:0] second_positive;
  reg signed [FULL-1:0] second_negative;
  reg reflect_output;

  wire signed [FULL-1:0] product_first;
  wire signed [FULL-1:0] product_second;

  // Exponent e of exp(-j 2 pi e / 16), by quarter of the run
  assign step = position[1:0];

  always @(*) begin
    case (position[3:2])
      2'd1: exponent = {1'b0, step, 1'b0};
      2'd2: exponent = {2'b00, step};
      2'd3: exponent = {1'b0, step, 1'b0} + {2'b00, step};
      default: exponent = 4'd0;
    endcase
  end

  // Quadrant and reflection: 67.5 degrees is 22.5 the other way from 90
  assign quadrant = exponent[3:2];
  assign residue = exponent[1:0];
  assign reflect = residue == 2'd3;
  assign swap = quadrant[0];
  assign negate_first = quadrant[1] ^ reflect;
  assign negate_second = quadrant[1] ^ quadrant[0];

  assign first = swap ? in_im : in_re;
  assign second = swap ? in_re : in_im;
  assign turned_first = negate_first ? -first : first;
  assign turned_second = negate_second ? -second : second;

  always @(posedge clk) begin
    operand_first <= turned_first;
    operand_second <= turned_second;
    operand_sum <= turned_first + turned_second;
    operand_difference <= turned_second - turned_first;
    sixteenth <= residue[0];
    eighth <= residue == 2'd2;
    reflect_product <= reflect;
  end

  // Terms by weight at 22.5 degrees, shared with those of 11585 at 45:
  // first = 15137 a + 6270 b or 11585 (a + b), second = 15137 b - 6270 a or 11585 (b - a)
  assign first_14 = eighth ? operand_sum <<< 13 : operand_first <<< 14;
  assign first_5 = sixteenth ? operand_first <<< 5 : eighth ? operand_sum <<< 6 : 0;
  assign first_0 = sixteenth ? operand_first : eighth ? operand_sum : 0;
  assign first_13 = sixteenth ? operand_second <<< 13 : eighth ? operand_sum <<< 12 : 0;
  assign first_7 = sixteenth ? operand_second <<< 7 : eighth ? operand_sum <<< 8 : 0;
  assign first_10 = sixteenth ? operand_first <<< 10 : eighth ? operand_sum <<< 10 : 0;
  assign first_8 = sixteenth ? operand_first <<< 8 : 0;
  assign first_11 = sixteenth ? operand_second <<< 11 : 0;
  assign first_1 = sixteenth ? operand_second <<< 1 : 0;

  assign second_14 = eighth ? operand_difference <<< 13 : operand_second <<< 14;
  assign second_5 = sixteenth ? operand_second <<< 5 : eighth ? operand_difference <<< 6 : 0;
  assign second_0 = sixteenth ? operand_second : eighth ? operand_difference : 0;
  assign second_11 = sixteenth ? operand_first <<< 11 : eighth ? operand_difference <<< 12 : 0;
  assign second_1 = sixteenth ? operand_first <<< 1 : eighth ? operand_difference <<< 8 : 0;
  assign second_10 = sixteenth ? operand_second <<< 10 : eighth ? operand_difference <<< 10 : 0;
  assign second_8 = sixteenth ? operand_second <<< 8 : 0;
  assign second_13 = sixteenth ? operand_first <<< 13 : 0;
  assign second_7 = sixteenth ? operand_first <<< 7 : 0;

  // keep: synthesis would merge registers of equal next state (other bits or
  // other instances), which leaves the RTL's copies without a partner in the
  // netlist for the register-by-register comparison with the RTL.
  (* keep *)
  always @(posedge clk) begin
    first_positive <= first_14 + first_5 + first_0 + first_13 + first_7;
    first_negative <= first_10 + first_8 + first_11 + first_1;
    second_positive <= second_14 + second_5 + second_0 + second_11 + second_1;
    second_negative <= second_10 + second_8 + second_13 + second_7;
    reflect_output <= reflect_product;
  end

  // Floor, and reflected angles swap the output parts
  assign product_first = first_positive - first_negative;
  assign product_second = second_positive - second_negative;

  always @(posedge clk) begin
    out_re <= reflect_output ? product_second[WIDTH+14:14] : product_first[WIDTH+14:14];
    out_im <= reflect_output ? product_first[WIDTH+14:14] : product_second[WIDTH+14:14];
  end

endmodule
