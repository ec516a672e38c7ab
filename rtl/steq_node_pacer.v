// Pair pacing of one pass, one pair every four cycles at one lane and two at two
`include "steq_config.vh"

module steq_node_pacer (
  input clk,
  input rst_n,
  input start,
  input start_parity,
  output valid,
  output [8:0] pair,
  output parity
);

  localparam MAC_LANES = `STEQ_MAC_LANES;

  reg active;
  reg [8:0] pair_count;
  reg [1:0] phase;
  reg pass_parity;

  wire last_phase;

  assign last_phase = (MAC_LANES == 2) ? (phase == 2'd1) : (phase == 2'd3);

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (active && last_phase && pair_count == 9'd511) begin
      active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      pair_count <= 9'd0;
      phase <= 2'd0;
      pass_parity <= start_parity;
    end else if (active) begin
      if (last_phase) begin
        phase <= 2'd0;
        pair_count <= pair_count + 9'd1;
      end else begin
        phase <= phase + 2'd1;
      end
    end
  end

  assign valid = active & (phase == 2'd0);
  assign pair = pair_count;
  assign parity = pass_parity;

endmodule
