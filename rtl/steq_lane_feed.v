`include "steq_config.vh"

// Operands of the lanes: the bin's spectra and steps, and the pair's error
//
// The spectra and steps of the next bin are gathered while the lanes work on
// the current one and move over together at the bin boundary. The old
// spectrum waits in the scaled register until its step mantissa arrives and
// then is replaced by its product with the mantissa. Errors arrive ahead of
// their tap words and wait in a small store indexed by the pair.
module steq_lane_feed (
  input clk,
  input spectrum_valid,
  input [1:0] spectrum_antenna,
  input [31:0] current_spectrum,
  input [31:0] old_spectrum,
  input step_valid,
  input [1:0] step_antenna,
  input [5:0] step_ratio,
  input [5:0] step_shift,
  input transfer,
  input error_push,
  input [8:0] error_pair,
  input error_allow,
  input [31:0] error_data,
  input [1:0] issue_phase,
  input [8:0] issue_pair,
  input [127:0] tap_word,
  output [32*`STEQ_MAC_LANES-1:0] lane_tap,
  output [32*`STEQ_MAC_LANES-1:0] lane_spectrum,
  output [42*`STEQ_MAC_LANES-1:0] lane_scaled,
  output [6*`STEQ_MAC_LANES-1:0] lane_shift,
  output [31:0] lane_error,
  output lane_allow
);

  localparam MAC_LANES = `STEQ_MAC_LANES;
  localparam PAIR_CYCLES = 4 / MAC_LANES;

  // An error is last used 11 + C cycles after it is stored, so the store
  // needs 4 slots at one lane and 8 at two.
  localparam ERROR_INDEX = (PAIR_CYCLES == 4) ? 2 : 3;
  localparam ERROR_SLOTS = 1 << ERROR_INDEX;

  // Next and current bin
  wire [41:0] waiting;
  wire signed [15:0] waiting_i = waiting[36:21];
  wire signed [15:0] waiting_q = waiting[15:0];
  wire signed [6:0] ratio = {1'b0, step_ratio};
  wire signed [20:0] scaled_i = waiting_i * ratio;
  wire signed [20:0] scaled_q = waiting_q * ratio;
  wire [41:0] old_extended = {{5{old_spectrum[31]}}, old_spectrum[31:16], {5{old_spectrum[15]}}, old_spectrum[15:0]};

  wire [127:0] next_spectrum;
  wire [167:0] next_scaled;
  wire [127:0] bin_spectrum;
  wire [167:0] bin_scaled;
  wire [23:0] bin_shift;

  assign waiting = next_scaled[42*step_antenna +: 42];

  genvar antenna;
  generate
    for (antenna = 0; antenna < 4; antenna = antenna + 1) begin : g_antenna
      reg [31:0] spectrum_next;
      reg [41:0] scaled_next;
      reg [5:0] shift_next;
      reg [31:0] spectrum_bin;
      reg [41:0] scaled_bin;
      reg [5:0] shift_bin;

      always @(posedge clk) begin
        if (spectrum_valid && spectrum_antenna == antenna) begin
          spectrum_next <= current_spectrum;
          scaled_next <= old_extended;
        end else if (step_valid && step_antenna == antenna) begin
          scaled_next <= {scaled_i, scaled_q};
        end
        if (step_valid && step_antenna == antenna) begin
          shift_next <= step_shift;
        end
        if (transfer) begin
          spectrum_bin <= spectrum_next;
          scaled_bin <= scaled_next;
          shift_bin <= shift_next;
        end
      end

      assign next_spectrum[32*antenna +: 32] = spectrum_next;
      assign next_scaled[42*antenna +: 42] = scaled_next;
      assign bin_spectrum[32*antenna +: 32] = spectrum_bin;
      assign bin_scaled[42*antenna +: 42] = scaled_bin;
      assign bin_shift[6*antenna +: 6] = shift_bin;
    end
  endgenerate

  // Error store
  reg [32:0] error_store [0:ERROR_SLOTS-1];

  always @(posedge clk) begin
    if (error_push) begin
      error_store[error_pair[ERROR_INDEX-1:0]] <= {error_allow, error_data};
    end
  end

  wire [32:0] pair_error = error_store[issue_pair[ERROR_INDEX-1:0]];

  assign lane_error = pair_error[31:0];
  assign lane_allow = pair_error[32];

  // Operand select
  genvar lane;
  generate
    for (lane = 0; lane < MAC_LANES; lane = lane + 1) begin : g_lane
      wire [1:0] lane_antenna = lane * PAIR_CYCLES + issue_phase;

      assign lane_tap[32*lane +: 32] = tap_word[32*lane_antenna +: 32];
      assign lane_spectrum[32*lane +: 32] = bin_spectrum[32*lane_antenna +: 32];
      assign lane_scaled[42*lane +: 42] = bin_scaled[42*lane_antenna +: 42];
      assign lane_shift[6*lane +: 6] = bin_shift[6*lane_antenna +: 6];
    end
  endgenerate

endmodule
