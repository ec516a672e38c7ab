// Four-slot ring of input spectra in two single-port memories
//
// Ring r holds slots 2r and 2r+1, and a word holds the bins k and k+32 of
// one antenna. The FFT's words are written in cycles that no lane read
// needs, through a two-entry queue. At a pass start we take the last
// completed slot as the current block and the slot two before it as the old
// block. Those two always sit in different rings, so one read of both rings
// returns X(n) and X(n-2) for an antenna and bin together.
module steq_spectrum_ring (
  input clk,
  input rst_n,
  input clear,
  input [7:0] clear_address,
  input fft_valid,
  input [1:0] fft_slot,
  input [1:0] fft_antenna,
  input [4:0] fft_bin,
  input [63:0] fft_data,
  input fft_block_done,
  input pass_accept,
  input read,
  input [1:0] read_antenna,
  input [5:0] read_bin,
  output [31:0] current_spectrum,
  output [31:0] old_spectrum,
  output [1:0] old_slot,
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

  // Slot of each pass
  reg [1:0] last_slot;
  reg have_slot;
  reg [1:0] current_slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      have_slot <= 1'b0;
      last_slot <= 2'd0;
      current_slot <= 2'd3;
    end else begin
      if (fft_block_done) begin
        have_slot <= 1'b1;
        last_slot <= fft_slot;
      end
      if (pass_accept) begin
        current_slot <= have_slot ? last_slot : 2'd3;
      end
    end
  end

  assign old_slot = current_slot - 2'd2;

  // Write queue
  reg [1:0] queue_count;
  reg [72:0] queue_head;
  reg [72:0] queue_tail;

  wire [72:0] incoming = {fft_slot, fft_antenna, fft_bin, fft_data};
  wire ring_free = ~read & ~clear;
  wire write_queued = (queue_count != 2'd0) & ring_free;
  wire write_direct = (queue_count == 2'd0) & fft_valid & ring_free;
  wire push = fft_valid & ~write_direct;
  wire [72:0] write_entry = write_queued ? queue_head : incoming;
  wire write_any = write_queued | write_direct;

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + push - write_queued;
    end
  end

  always @(posedge clk) begin
    if (write_queued) begin
      if (queue_count == 2'd2) begin
        queue_head <= queue_tail;
      end else begin
        queue_head <= incoming;
      end
    end else if (push && queue_count == 2'd0) begin
      queue_head <= incoming;
    end
    if (push && (queue_count == 2'd2 || (queue_count == 2'd1 && !write_queued))) begin
      queue_tail <= incoming;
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

  // An FFT word comes at most every second cycle and a bin's reads take four
  // cycles, so two entries always suffice.
  always @(posedge clk) begin
    if (rst_n && check_armed == 16'h5a3c) begin
      assert (!(push && queue_count == 2'd2 && !write_queued));
    end
  end

  // Ring memories
  wire [7:0] read_address = {current_slot[0], read_antenna, read_bin[4:0]};
  wire [127:0] ring_read;

  genvar ring;
  generate
    for (ring = 0; ring < 2; ring = ring + 1) begin : g_ring
      wire write_here = write_any & (write_entry[72] == ring);
      wire ring_ce = clear | read | write_here;
      wire ring_we = clear | write_here;
      wire [7:0] ring_address = clear ? clear_address : (read ? read_address : write_entry[71:64]);
      wire [63:0] ring_wdata = clear ? 64'd0 : write_entry[63:0];

      steq_sram_256x64 u_ring (
        .clk(clk),
        .rst_n(rst_n),
        .ce(ring_ce),
        .we(ring_we),
        .addr(ring_address),
        .wdata(ring_wdata),
        .rdata(ring_read[64*ring +: 64]),
        .bist_en(bist_en[ring]),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_cmp(bist_cmp),
        .bist_clear(bist_clear),
        .bist_last(bist_last),
        .bist_fail(bist_fail[ring]),
        .bist_done(bist_done[ring])
      );
    end
  endgenerate

  // Read data, the bin's half of each word
  reg upper_half;

  // keep: synthesis would merge registers of equal next state (other bits or
  // other instances), which leaves the RTL's copies without a partner in the
  // netlist for the register-by-register comparison with the RTL.
  (* keep *)
  always @(posedge clk) begin
    upper_half <= read_bin[5];
  end

  wire [63:0] current_word = current_slot[1] ? ring_read[127:64] : ring_read[63:0];
  wire [63:0] old_word = current_slot[1] ? ring_read[63:0] : ring_read[127:64];

  assign current_spectrum = upper_half ? current_word[63:32] : current_word[31:0];
  assign old_spectrum = upper_half ? old_word[63:32] : old_word[31:0];

endmodule
