// Reset synchronizer into clk
module steq_reset_sync (
  input clk,
  input arst_n,
  output q_n
);

  reg [1:0] stage;

  // We use plain flops with no asynchronous reset, because no ASAP7 scan flop
  // has one. Assertion and release both take two cycles, so clk must run
  // while the reset is applied.
  always @(posedge clk) begin
    stage <= {stage[0], arst_n};
  end

  assign q_n = stage[1];

endmodule
