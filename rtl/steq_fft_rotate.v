// Complex multiply by a 64-point twiddle factor, floored to one bit over the input
//
// We use three real products, (re + im) w_re, re (w_im - w_re) and im (w_re + w_im), and
// split each factor into a signed slice of its bits 15:10 and unsigned slices of bits 9:5
// and 4:0, so that no stage holds a whole 16-bit multiply. The first stage adds re and im
// and looks up the factor by the input's position in the run, the second forms nine short
// products, the third combines them slice by slice, and the fourth adds the slices and
// drops 14 bits. The result appears four cycles after the input.
module steq_fft_rotate #(
  parameter WIDTH = 14
) (
  input clk,
  input [5:0] position,
  input signed [WIDTH-1:0] in_re,
  input signed [WIDTH-1:0] in_im,
  output reg signed [WIDTH:0] out_re,
  output reg signed [WIDTH:0] out_im
);

  localparam FULL = WIDTH + 17;

  wire signed [15:0] factor_re;
  wire signed [15:0] factor_difference;
  wire signed [15:0] factor_sum;

  reg signed [WIDTH-1:0] value_re;
  reg signed [WIDTH-1:0] value_im;
  reg signed [WIDTH:0] value_sum;
  reg signed [15:0] weight_re;
  reg signed [15:0] weight_difference;
  reg signed [15:0] weight_sum;

  reg signed [WIDTH+6:0] first_high;
  reg signed [WIDTH+6:0] first_middle;
  reg signed [WIDTH+6:0] first_low;
  reg signed [WIDTH+5:0] second_high;
  reg signed [WIDTH+5:0] second_middle;
  reg signed [WIDTH+5:0] second_low;
  reg signed [WIDTH+5:0] third_high;
  reg signed [WIDTH+5:0] third_middle;
  reg signed [WIDTH+5:0] third_low;

  reg signed [WIDTH+7:0] re_high;
  reg signed [WIDTH+7:0] re_middle;
  reg signed [WIDTH+7:0] re_low;
  reg signed [WIDTH+7:0] im_high;
  reg signed [WIDTH+7:0] im_middle;
  reg signed [WIDTH+7:0] im_low;

  wire signed [FULL-1:0] product_re;
  wire signed [FULL-1:0] product_im;

  // Factor lookup and pre-add
  steq_fft_twiddle u_twiddle (
    .position(position),
    .factor_re(factor_re),
    .factor_difference(factor_difference),
    .factor_sum(factor_sum)
  );

  always @(posedge clk) begin
    value_re <= in_re;
    value_im <= in_im;
    value_sum <= in_re + in_im;
    weight_re <= factor_re;
    weight_difference <= factor_difference;
    weight_sum <= factor_sum;
  end

  // Short products
  always @(posedge clk) begin
    first_high <= value_sum * $signed(weight_re[15:10]);
    first_middle <= value_sum * $signed({1'b0, weight_re[9:5]});
    first_low <= value_sum * $signed({1'b0, weight_re[4:0]});
    second_high <= value_re * $signed(weight_difference[15:10]);
    second_middle <= value_re * $signed({1'b0, weight_difference[9:5]});
    second_low <= value_re * $signed({1'b0, weight_difference[4:0]});
    third_high <= value_im * $signed(weight_sum[15:10]);
    third_middle <= value_im * $signed({1'b0, weight_sum[9:5]});
    third_low <= value_im * $signed({1'b0, weight_sum[4:0]});
  end

  // Slice sums
  always @(posedge clk) begin
    re_high <= first_high - third_high;
    re_middle <= first_middle - third_middle;
    re_low <= first_low - third_low;
    im_high <= first_high + second_high;
    im_middle <= first_middle + second_middle;
    im_low <= first_low + second_low;
  end

  // Sum and floor
  assign product_re = (re_high <<< 10) + (re_middle <<< 5) + re_low;
  assign product_im = (im_high <<< 10) + (im_middle <<< 5) + im_low;

  always @(posedge clk) begin
    out_re <= product_re[WIDTH+14:14];
    out_im <= product_im[WIDTH+14:14];
  end

endmodule
