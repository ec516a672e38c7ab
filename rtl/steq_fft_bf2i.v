// First butterfly of a radix-2^2 stage pair, over a DEPTH-word feedback delay line
//
// In the first DEPTH positions of every run of 2 DEPTH, we fill the delay line with
// the input and send out what it returns, the differences of the previous run. In the
// second DEPTH positions we send out the sums of input and line and feed back the
// differences.
module steq_fft_bf2i #(
  parameter WIDTH = 12,
  parameter DEPTH = 32
) (
  input clk,
  input combine,
  input signed [WIDTH-1:0] in_re,
  input signed [WIDTH-1:0] in_im,
  output reg signed [WIDTH:0] out_re,
  output reg signed [WIDTH:0] out_im
);

  reg signed [WIDTH:0] line_re [0:DEPTH-1];
  reg signed [WIDTH:0] line_im [0:DEPTH-1];

  wire signed [WIDTH:0] head_re;
  wire signed [WIDTH:0] head_im;
  wire signed [WIDTH:0] sum_re;
  wire signed [WIDTH:0] sum_im;
  wire signed [WIDTH:0] difference_re;
  wire signed [WIDTH:0] difference_im;
  wire signed [WIDTH:0] feed_re;
  wire signed [WIDTH:0] feed_im;

  integer i;

  assign head_re = line_re[DEPTH-1];
  assign head_im = line_im[DEPTH-1];

  assign sum_re = head_re + in_re;
  assign sum_im = head_im + in_im;
  assign difference_re = head_re - in_re;
  assign difference_im = head_im - in_im;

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
