// Output clamp of a switched partition, low while clamped
module steq_clamp #(
  parameter WIDTH = 1
) (
  input clamp,
  input [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  assign q = d & ~{WIDTH{clamp}};

endmodule
