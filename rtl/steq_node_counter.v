// Saturating 16-bit event counter, cleared by a register write
module steq_node_counter (
  input clk,
  input rst_n,
  input clear,
  input [5:0] amount,
  output [15:0] value
);

  reg [15:0] total;

  wire [16:0] sum;

  assign sum = {1'b0, total} + {11'd0, amount};

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      total <= 16'd0;
    end else if (sum[16]) begin
      total <= 16'hffff;
    end else begin
      total <= sum[15:0];
    end
  end

  assign value = total;

endmodule
