`include "steq_config.vh"

// Pair counter of one pass, a (bin, user) pair every PAIR_CYCLES cycles
module steq_part_sequence (
  input clk,
  input rst_n,
  input start,
  output active,
  output [8:0] pair,
  output [1:0] phase,
  output final_cycle
);

  localparam MAC_LANES = `STEQ_MAC_LANES;
  localparam PAIR_CYCLES = 4 / MAC_LANES;

  reg running;
  reg [8:0] pair_count;
  reg [1:0] phase_count;

  wire pair_done = phase_count == PAIR_CYCLES - 1;

  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      pair_count <= 9'd0;
      phase_count <= 2'd0;
    end else if (start) begin
      running <= 1'b1;
      pair_count <= 9'd0;
      phase_count <= 2'd0;
    end else if (running) begin
      if (pair_done) begin
        phase_count <= 2'd0;
        pair_count <= pair_count + 9'd1;
        if (pair_count == 9'd511) begin
          running <= 1'b0;
        end
      end else begin
        phase_count <= phase_count + 2'd1;
      end
    end
  end

  assign active = running;
  assign pair = pair_count;
  assign phase = phase_count;
  assign final_cycle = running & pair_done & (pair_count == 9'd511);

endmodule
