// Single-bit synchronizer into clk
module steq_sync #(
  parameter STAGES = 2
) (
  input clk,
  input rst_n,
  input d,
  output q
);

  reg [STAGES-1:0] stage;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage <= {STAGES{1'b0}};
    end else begin
      stage <= {stage[STAGES-2:0], d};
    end
  end

  assign q = stage[STAGES-1];

endmodule
