`include "steq_config.vh"

// Tap memories with their read, write-back and host write ports
//
// Word j of a pass sits in memory j mod 2 at address j / 2. It is read once,
// and the lanes' new taps are written back a fixed latency later, 14 cycles
// at one lane and 10 at two (2 mod 4), so that a memory never sees a read and
// a write-back of one pass together. A host write waits for a cycle in which
// its memory is free. When it lands on a word that has been read and not yet
// written back, we drop that write-back, so the host's value stands.
module steq_tap_store (
  input clk,
  input rst_n,
  input clear,
  input [7:0] clear_address,
  input read,
  input [8:0] read_pair,
  input read_gap,
  output [32*`STEQ_MAC_LANES-1:0] lane_tap,
  input update_valid,
  input update_last,
  input [32*`STEQ_MAC_LANES-1:0] update_tap,
  input host_valid,
  input [1:0] host_antenna,
  input [8:0] host_index,
  input [31:0] host_data,
  output busy,
  input [1:0] bist_en,
  input bist_ce,
  input bist_we,
  input [7:0] bist_addr,
  input bist_data,
  input bist_cmp,
  input bist_clear,
  input bist_last,
  output [1:0] bist_fail,
  output [1:0] bist_done
);

  localparam MAC_LANES = `STEQ_MAC_LANES;
  localparam PAIR_CYCLES = 4 / MAC_LANES;
  localparam WRITE_LATENCY = (PAIR_CYCLES == 4) ? 14 : 10;
  localparam ASSEMBLY_BITS = 32 * (PAIR_CYCLES - 1);
  localparam LANE_BITS = 32 * PAIR_CYCLES;

  wire [255:0] memory_read;

  // Read data
  // Each lane's taps turn round once a pair, so that the lane's antenna of
  // the cycle is always in the first of its words.
  reg read_pending;
  reg read_memory;
  reg [31:0] read_tap [0:3];

  // keep: synthesis would merge these registers with twins of equal next
  // state, which leaves them without a partner in the netlist for the
  // register-by-register comparison with the RTL.
  (* keep *)
  always @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
    end
  end

  (* keep *)
  always @(posedge clk) begin
    read_memory <= read_pair[0];
  end

  wire [127:0] read_word = read_memory ? memory_read[255:128] : memory_read[127:0];

  genvar antenna;
  generate
    for (antenna = 0; antenna < 4; antenna = antenna + 1) begin : g_antenna
      localparam SOURCE = (antenna % PAIR_CYCLES == PAIR_CYCLES - 1) ? antenna + 1 - PAIR_CYCLES : antenna + 1;

      always @(posedge clk) begin
        if (read_pending) begin
          read_tap[antenna] <= read_word[32*antenna +: 32];
        end else begin
          read_tap[antenna] <= read_tap[SOURCE];
        end
      end
    end
  endgenerate

  genvar lane;
  generate
    for (lane = 0; lane < MAC_LANES; lane = lane + 1) begin : g_lane_tap
      assign lane_tap[32*lane +: 32] = read_tap[lane * PAIR_CYCLES];
    end
  endgenerate

  // Write-back words
  wire [127:0] update_word;

  generate
    for (lane = 0; lane < MAC_LANES; lane = lane + 1) begin : g_lane
      wire [31:0] tap = update_tap[32*lane +: 32];
      reg [ASSEMBLY_BITS-1:0] assembly;
      reg [LANE_BITS-1:0] lane_word;
      wire [LANE_BITS-1:0] shifted = {tap, assembly};

      // The taps of a pair come in consecutive cycles.
      always @(posedge clk) begin
        assembly <= shifted[LANE_BITS-1:32];
        if (update_valid && update_last) begin
          lane_word <= shifted;
        end
      end

      assign update_word[LANE_BITS*lane +: LANE_BITS] = lane_word;
    end
  endgenerate

  // Write-back schedule
  reg [WRITE_LATENCY-1:0] read_line;
  reg [8:0] read_count;
  reg [8:0] writeback_count;
  reg deferred;
  reg [7:0] cancel;

  wire due = read_line[WRITE_LATENCY-1];
  wire writeback_memory = writeback_count[0];
  wire collide = due & read & (read_pair[0] == writeback_memory);
  wire writeback = (due & ~collide) | deferred;
  wire dropped = cancel[writeback_count[2:0]];

  always @(posedge clk) begin
    if (!rst_n) begin
      read_line <= {WRITE_LATENCY{1'b0}};
      read_count <= 9'd0;
      writeback_count <= 9'd0;
      deferred <= 1'b0;
    end else begin
      read_line <= {read_line[WRITE_LATENCY-2:0], read};
      deferred <= collide;
      if (read) begin
        read_count <= read_count + 9'd1;
      end
      if (writeback) begin
        writeback_count <= writeback_count + 9'd1;
      end
    end
  end

  // Host words
  reg [127:0] host_word;
  reg [8:0] host_target;
  reg host_pending;

  wire host_complete = host_valid & (host_antenna == 2'd3);
  wire host_memory = host_target[0];
  wire host_free = ~clear & ~(read & (read_pair[0] == host_memory)) & ~(writeback & (writeback_memory == host_memory));
  wire host_write = host_pending & host_free;
  wire [8:0] host_distance = host_target - writeback_count;
  wire [8:0] flight_length = read_count - writeback_count;
  wire host_in_flight = host_distance < flight_length;

  // A host word's antennas come in consecutive cycles. The host word is
  // zero after reset, so that the memory clear writes it.
  reg [95:0] host_parts;

  always @(posedge clk) begin
    host_parts <= {host_data, host_parts[95:32]};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      host_word <= 128'd0;
    end else if (host_complete) begin
      host_word <= {host_data, host_parts};
    end
  end

  always @(posedge clk) begin
    if (host_complete) begin
      host_target <= host_index;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
    end else if (host_complete) begin
      host_pending <= 1'b1;
    end else if (host_write) begin
      host_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cancel <= 8'd0;
    end else begin
      if (writeback) begin
        cancel[writeback_count[2:0]] <= 1'b0;
      end
      if (host_write && host_in_flight) begin
        cancel[host_target[2:0]] <= 1'b1;
      end
    end
  end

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

  // A read meets a due write-back only when a pass starts after a gap, while
  // the previous pass still writes back. The write-back then waits one cycle.
  always @(posedge clk) begin
    if (rst_n && check_armed == 16'h5a3c) begin
      assert (!collide || (read_gap && read_pair < writeback_count));
      assert (!(deferred && read && read_pair[0] == writeback_memory));
      assert (!(deferred && due));
      assert (!read || read_pair == read_count);
      assert (!(host_complete && host_pending && !host_write));
    end
  end

  // Tap memories
  genvar memory;
  generate
    for (memory = 0; memory < 2; memory = memory + 1) begin : g_memory
      wire read_here = read & (read_pair[0] == memory);
      wire writeback_here = writeback & ~dropped & (writeback_memory == memory);
      wire host_here = host_write & (host_memory == memory);
      wire memory_ce = clear | read_here | writeback_here | host_here;
      wire memory_we = clear | writeback_here | host_here;
      wire [7:0] memory_address = clear ? clear_address : (read_here ? read_pair[8:1] : (writeback_here ? writeback_count[8:1] : host_target[8:1]));
      wire [127:0] memory_wdata = writeback_here ? update_word : host_word;

      always @(posedge clk) begin
        if (rst_n && check_armed == 16'h5a3c) begin
          assert (!(read_here && (writeback_here || host_here)));
        end
      end

      steq_sram_256x128 u_taps (
        .clk(clk),
        .rst_n(rst_n),
        .ce(memory_ce),
        .we(memory_we),
        .addr(memory_address),
        .wdata(memory_wdata),
        .rdata(memory_read[128*memory +: 128]),
        .bist_en(bist_en[memory]),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_cmp(bist_cmp),
        .bist_clear(bist_clear),
        .bist_last(bist_last),
        .bist_fail(bist_fail[memory]),
        .bist_done(bist_done[memory])
      );
    end
  endgenerate

  assign busy = (|read_line) | (read_count != writeback_count) | deferred | host_pending;

endmodule
