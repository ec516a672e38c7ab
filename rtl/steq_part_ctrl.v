// Pass schedule, memory clear and the ready and idle flags of the partition
//
// After reset we write every word of our memories in 256 cycles and then
// report ready. An accepted pass start launches two pair counters at fixed
// offsets, one that takes the errors and one that reads the tap words, and
// the lanes get their antennas two cycles behind the reads. A bin's spectra
// and steps are fetched during the bin before it, and bin 0's right at the
// pass start.
module steq_part_ctrl (
  input clk,
  input rst_n,
  input pass_start,
  input pass_parity,
  input front_ready,
  input datapath_busy,
  output clear,
  output [7:0] clear_address,
  output ready,
  output accept,
  output error_push,
  output [8:0] error_pair,
  output read,
  output [8:0] read_pair,
  output read_gap,
  output read_parity,
  output transfer,
  output issue_valid,
  output [1:0] issue_phase,
  output [8:0] operand_pair,
  output prefetch_read,
  output [1:0] prefetch_antenna,
  output [5:0] prefetch_bin,
  output fetching,
  output idle
);

  // With pass_start at the pins in cycle S, the error of pair j is taken
  // from the input register in cycle S + C*j + 5 and word j is read in cycle
  // S + C*j + 16. Bin 0's last step arrives in cycle S + 13, and the lanes
  // take the bin in cycle S + 17.
  localparam ERROR_OFFSET = 5;
  localparam READ_OFFSET = 16;
  localparam START_STAGES = READ_OFFSET - 2;

  // Memory clear
  reg [8:0] clear_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= 9'd0;
    end else if (!clear_count[8]) begin
      clear_count <= clear_count + 9'd1;
    end
  end

  assign clear = ~clear_count[8];
  assign clear_address = clear_count[7:0];
  assign ready = clear_count[8] & front_ready;
  assign accept = pass_start & ready;

  // Start delays
  reg [START_STAGES-1:0] start_line;
  reg parity;

  always @(posedge clk) begin
    if (!rst_n) begin
      start_line <= {START_STAGES{1'b0}};
    end else begin
      start_line <= {start_line[START_STAGES-2:0], accept};
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      parity <= pass_parity;
    end
  end

  // Error counter
  wire error_active;
  wire [1:0] error_phase;

  steq_part_sequence u_error_sequence (
    .clk(clk),
    .rst_n(rst_n),
    .start(start_line[ERROR_OFFSET-3]),
    .active(error_active),
    .pair(error_pair),
    .phase(error_phase),
    .final_cycle()
  );

  assign error_push = error_active & (error_phase == 2'd0);

  // Read counter
  wire read_start = start_line[READ_OFFSET-3];
  wire read_active;
  wire [1:0] read_phase;
  wire read_final;
  reg gap;
  reg pass_parity_read;

  steq_part_sequence u_read_sequence (
    .clk(clk),
    .rst_n(rst_n),
    .start(read_start),
    .active(read_active),
    .pair(read_pair),
    .phase(read_phase),
    .final_cycle(read_final)
  );

  always @(posedge clk) begin
    if (read_start) begin
      gap <= ~read_final;
      pass_parity_read <= parity;
    end
  end

  assign read = read_active & (read_phase == 2'd0);
  assign read_gap = gap;
  assign read_parity = pass_parity_read;

  // Check arming
  // The checks start only after a reset has loaded this pattern, so that a
  // netlist simulation from random or all-ones flops does not fire them
  // before the reset reaches the partition. Nothing of it is synthesized.
  reg [15:0] check_armed;

  always @(posedge clk) begin
    if (!rst_n) begin
      check_armed <= 16'h5a3c;
    end
  end

  // Passes must start at least 512*C cycles apart.
  always @(posedge clk) begin
    if (rst_n && check_armed == 16'h5a3c) begin
      assert (!(read_start && read_active && !read_final));
    end
  end

  // Issue stages
  reg tap_valid;
  reg [1:0] tap_phase;
  reg [8:0] tap_pair;
  reg lane_valid;
  reg [1:0] lane_phase;
  reg [8:0] lane_pair;

  always @(posedge clk) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      tap_valid <= read_active;
      lane_valid <= tap_valid;
    end
  end

  always @(posedge clk) begin
    tap_phase <= read_phase;
    tap_pair <= read_pair;
    lane_phase <= tap_phase;
    lane_pair <= tap_pair;
  end

  assign transfer = tap_valid & (tap_phase == 2'd0) & (tap_pair[2:0] == 3'd0);
  assign issue_valid = lane_valid;
  assign issue_phase = lane_phase;
  assign operand_pair = tap_pair;

  // Spectrum and step fetch
  wire bin_start = lane_valid & (lane_phase == 2'd0) & (lane_pair[2:0] == 3'd0);
  wire fetch_next = bin_start & (lane_pair[8:3] != 6'd63);
  reg fetch_active;
  reg [1:0] fetch_antenna;
  reg [5:0] fetch_bin;

  always @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_antenna <= 2'd0;
      fetch_bin <= 6'd0;
    end else if (accept) begin
      fetch_active <= 1'b1;
      fetch_antenna <= 2'd0;
      fetch_bin <= 6'd0;
    end else if (fetch_next) begin
      fetch_active <= 1'b1;
      fetch_antenna <= 2'd0;
      fetch_bin <= lane_pair[8:3] + 6'd1;
    end else if (fetch_active) begin
      fetch_antenna <= fetch_antenna + 2'd1;
      if (fetch_antenna == 2'd3) begin
        fetch_active <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && check_armed == 16'h5a3c) begin
      assert (!((accept || fetch_next) && fetch_active));
    end
  end

  // Ring reads of the pass, up to its last bin
  reg pass_fetching;

  always @(posedge clk) begin
    if (!rst_n) begin
      pass_fetching <= 1'b0;
    end else if (accept) begin
      pass_fetching <= 1'b1;
    end else if (fetch_active && fetch_bin == 6'd63 && fetch_antenna == 2'd3) begin
      pass_fetching <= 1'b0;
    end
  end

  assign fetching = pass_fetching;
  assign prefetch_read = fetch_active;
  assign prefetch_antenna = fetch_antenna;
  assign prefetch_bin = fetch_bin;

  // Idle flag
  wire pass_busy = accept | (|start_line) | error_active | read_active | tap_valid | lane_valid | fetch_active;

  assign idle = ~pass_busy & ~datapath_busy;

endmodule
