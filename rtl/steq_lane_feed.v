`include "steq_config.vh"

// Operands of the lanes: the bin's spectra and steps, and the pair's error
//
// The spectra and steps of the next bin are gathered while the lanes work on
// the current one and move over together at the bin boundary. A step brings
// the old spectrum already scaled by its mantissa. Errors arrive ahead of
// their tap words and wait in a small store indexed by the pair.
module steq_lane_feed (
  input clk,
  input spectrum_valid,
  input [31:0] current_spectrum,
  input step_valid,
  input [41:0] step_scaled,
  input [5:0] step_shift,
  input transfer,
  input error_push,
  input [8:0] error_pair,
  input error_allow,
  input [31:0] error_data,
  input [8:0] operand_pair,
  output [32*`STEQ_MAC_LANES-1:0] lane_spectrum,
  output [42*`STEQ_MAC_LANES-1:0] lane_scaled,
  output [6*`STEQ_MAC_LANES-1:0] lane_shift,
  output [31:0] lane_error,
  output lane_allow
);

  localparam MAC_LANES = `STEQ_MAC_LANES;
  localparam PAIR_CYCLES = 4 / MAC_LANES;

  // An error is last read 10 + C cycles after it is stored, so the store
  // needs 4 slots at one lane and 8 at two.
  localparam ERROR_INDEX = (PAIR_CYCLES == 4) ? 2 : 3;
  localparam ERROR_SLOTS = 1 << ERROR_INDEX;

  // Next bin
  // A bin's four spectra arrive in antenna order, and its four steps in the
  // same order after all of them, so the next bin is gathered in shift
  // chains.
  reg [31:0] spectrum_next [0:3];
  reg [41:0] scaled_next [0:3];
  reg [5:0] shift_next [0:3];

  always @(posedge clk) begin
    if (spectrum_valid) begin
      spectrum_next[0] <= spectrum_next[1];
      spectrum_next[1] <= spectrum_next[2];
      spectrum_next[2] <= spectrum_next[3];
      spectrum_next[3] <= current_spectrum;
    end
    if (step_valid) begin
      scaled_next[0] <= scaled_next[1];
      scaled_next[1] <= scaled_next[2];
      scaled_next[2] <= scaled_next[3];
      scaled_next[3] <= step_scaled;
      shift_next[0] <= shift_next[1];
      shift_next[1] <= shift_next[2];
      shift_next[2] <= shift_next[3];
      shift_next[3] <= step_shift;
    end
  end

  // Current bin
  // Each lane's antennas turn round once a pair, so that the lane's antenna
  // of the cycle is always in the first of its registers.
  reg [31:0] spectrum_bin [0:3];
  reg [41:0] scaled_bin [0:3];
  reg [5:0] shift_bin [0:3];

  genvar antenna;
  generate
    for (antenna = 0; antenna < 4; antenna = antenna + 1) begin : g_antenna
      localparam SOURCE = (antenna % PAIR_CYCLES == PAIR_CYCLES - 1) ? antenna + 1 - PAIR_CYCLES : antenna + 1;

      always @(posedge clk) begin
        if (transfer) begin
          spectrum_bin[antenna] <= spectrum_next[antenna];
          scaled_bin[antenna] <= scaled_next[antenna];
          shift_bin[antenna] <= shift_next[antenna];
        end else begin
          spectrum_bin[antenna] <= spectrum_bin[SOURCE];
          scaled_bin[antenna] <= scaled_bin[SOURCE];
          shift_bin[antenna] <= shift_bin[SOURCE];
        end
      end
    end
  endgenerate

  // Error store
  reg [32:0] error_store [0:ERROR_SLOTS-1];

  always @(posedge clk) begin
    if (error_push) begin
      error_store[error_pair[ERROR_INDEX-1:0]] <= {error_allow, error_data};
    end
  end

  // The pair's error is read a cycle ahead of the lanes.
  reg [32:0] pair_error;

  always @(posedge clk) begin
    pair_error <= error_store[operand_pair[ERROR_INDEX-1:0]];
  end

  assign lane_error = pair_error[31:0];
  assign lane_allow = pair_error[32];

  // Lane operands
  genvar lane;
  generate
    for (lane = 0; lane < MAC_LANES; lane = lane + 1) begin : g_lane
      assign lane_spectrum[32*lane +: 32] = spectrum_bin[lane * PAIR_CYCLES];
      assign lane_scaled[42*lane +: 42] = scaled_bin[lane * PAIR_CYCLES];
      assign lane_shift[6*lane +: 6] = shift_bin[lane * PAIR_CYCLES];
    end
  endgenerate

endmodule
