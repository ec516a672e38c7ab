// Second butterfly of a radix-2^2 stage pair, with the trivial -j rotation
//
// It works like the first butterfly over runs of 4 DEPTH positions, combining in the
// second and fourth quarters. In the fourth quarter the input is taken times -j first,
// which only swaps its parts and changes one sign, so we fold it into the adders.
module steq_fft_bf2ii #(
  parameter WIDTH = 13,
  parameter DEPTH = 16
) (
  input clk,
  input combine,
  input rotate,
  input signed [WIDTH-1:0] in_re,
  input signed [WIDTH-1:0] in_im,
  output reg signed [WIDTH:0] out_re,
  output reg signed [WIDTH:0] out_im
);

  reg signed [WIDTH:0] line_re [0:DEPTH-1];
  reg signed [WIDTH:0] line_im [0:DEPTH-1];

  wire signed [WIDTH:0] head_re;
  wire signed [WIDTH:0] head_im;
  wire signed [WIDTH-1:0] other_re;
  wire signed [WIDTH:0] sum_re;
  wire signed [WIDTH:0] sum_im;
  wire signed [WIDTH:0] difference_re;
  wire signed [WIDTH:0] difference_im;
  wire signed [WIDTH:0] feed_re;
  wire signed [WIDTH:0] feed_im;

  integer i;

  assign head_re = line_re[DEPTH-1];
  assign head_im = line_im[DEPTH-1];

  // Input times -j is (in_im, -in_re)
  assign other_re = rotate ? in_im : in_re;

  assign sum_re = head_re + other_re;
  assign difference_re = head_re - other_re;
  assign sum_im = rotate ? head_im - in_re : head_im + in_im;
  assign difference_im = rotate ? head_im + in_re : head_im - in_im;

  assign feed_re = combine ? difference_re : in_re;
  assign feed_im = combine ? difference_im : in_im;

  // Delay line
  always @(posedge clk) begin
    line_re[0] <= feed_re;
    line_im[0] <= feed_im;
    for (i = 1; i < DEPTH; i = i + 1) begin
      line_re[i] <= line_re[i-1];
      line_im[i] <= line_im[i-1];
    end
  end

  always @(posedge clk) begin
    out_re <= combine ? sum_re : head_re;
    out_im <= combine ? sum_im : head_im;
  end

endmodule
