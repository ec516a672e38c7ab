// Chain combiner
//
// We add the four partitions' partials into a local sum and keep up to 32
// local sums in tag order. Each upstream beat (or, at the chain's first node,
// each paced beat) is compared with every queued tag in one cycle: it takes
// the local sum of its tag when no queued entry is earlier, and every entry
// with its tag or an earlier one leaves the queue. The sum is added in the
// next cycle, so a beat leaves psum_out three cycles after it reaches psum_in.
`include "steq_config.vh"

module steq_combiner (
  input clk,
  input rst_n,
  input psum_in_valid,
  input [47:0] psum_in_data,
  output psum_out_valid,
  output [47:0] psum_out_data,
  input chain_first,
  input beat_valid,
  input [9:0] beat_tag,
  input [3:0] part_valid,
  input [39:0] part_tag,
  input [151:0] part_data,
  input isolated,
  input bist_active,
  input pass_open,
  input pass_settled,
  output miss,
  output [5:0] drops
);

  localparam MAC_LANES = `STEQ_MAC_LANES;
  localparam PAIR_CYCLES = 4 / MAC_LANES;
  localparam ENTRIES = 32;
  localparam [7:0] QUIET_LIMIT = 32 * PAIR_CYCLES;

  reg in_valid;
  reg [47:0] in_data;
  reg sum_valid;
  reg [9:0] sum_tag;
  reg [18:0] sum_low_i;
  reg [18:0] sum_low_q;
  reg [18:0] sum_high_i;
  reg [18:0] sum_high_q;
  reg local_valid;
  reg [9:0] local_tag;
  reg [37:0] local_data;
  reg [ENTRIES-1:0] tail;
  reg last_valid;
  reg [9:0] last_tag;
  reg [7:0] quiet;
  reg opening;
  reg mid_valid;
  reg mid_match;
  reg [47:0] mid_data;
  reg [37:0] mid_local;
  reg out_valid;
  reg [47:0] out_data;
  reg miss_pulse;
  reg [ENTRIES-1:0] removed;
  reg [ENTRIES-1:0] dropped;
  reg dropped_arrival;
  reg arrival_drop;
  reg [4:0] drop_low;
  reg [5:0] drop_high;
  reg [5:0] drop_count;

  wire beat;
  wire [9:0] tag;
  wire [ENTRIES-1:0] entry_valid;
  wire [ENTRIES-1:0] same;
  wire [ENTRIES-1:0] not_later;
  wire [ENTRIES-1:0] remove;
  wire [ENTRIES-1:0] expire;
  wire [38*ENTRIES-1:0] masked_data;
  wire [37:0] selected;
  wire hit;
  wire earlier;
  wire match;
  wire [9:0] after_last;
  wire [9:0] after_beat;
  wire late;
  wire tick;
  wire offered;
  wire write;
  wire full;
  wire [18:0] total_i;
  wire [18:0] total_q;

  genvar entry;

  // Beat register
  // At the chain's first node the paced beat takes the place of psum_in one
  // cycle before its decision, so the compare starts from a flop either way.
  always @(posedge clk) begin
    in_valid <= chain_first ? beat_valid : psum_in_valid;
    in_data <= chain_first ? {beat_tag[9], beat_tag[2:0], beat_tag[8:3], 38'd0} : psum_in_data;
  end

  // Local sum, first level
  always @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= |part_valid;
    end
  end

  always @(posedge clk) begin
    sum_tag <= part_tag[9:0] | part_tag[19:10] | part_tag[29:20] | part_tag[39:30];
    sum_low_i <= part_data[37:19] + part_data[75:57];
    sum_low_q <= part_data[18:0] + part_data[56:38];
    sum_high_i <= part_data[113:95] + part_data[151:133];
    sum_high_q <= part_data[94:76] + part_data[132:114];
  end

  // Local sum, second level
  always @(posedge clk) begin
    if (!rst_n) begin
      local_valid <= 1'b0;
    end else begin
      local_valid <= sum_valid;
    end
  end

  always @(posedge clk) begin
    local_tag <= sum_tag;
    local_data <= {sum_low_i + sum_high_i, sum_low_q + sum_high_q};
  end

  // Beat under decision
  // The tag is compared in sequence order {parity, bin, user}.
  assign beat = in_valid;
  assign tag = {in_data[47], in_data[43:38], in_data[46:44]};

  // Entries and their tag compare
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
      reg entry_valid_q;
      reg entry_old_q;
      reg [9:0] entry_tag_q;
      reg [37:0] entry_data_q;
      wire [9:0] distance;

      always @(posedge clk) begin
        if (!rst_n) begin
          entry_valid_q <= 1'b0;
        end else if (write && tail[entry]) begin
          entry_valid_q <= 1'b1;
        end else if (expire[entry] || remove[entry]) begin
          entry_valid_q <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (!rst_n || (write && tail[entry])) begin
          entry_old_q <= 1'b0;
        end else if (tick) begin
          entry_old_q <= 1'b1;
        end
      end

      always @(posedge clk) begin
        if (write && tail[entry]) begin
          entry_tag_q <= local_tag;
          entry_data_q <= local_data;
        end
      end

      assign entry_valid[entry] = entry_valid_q;
      assign expire[entry] = tick & entry_old_q;
      assign distance = tag - entry_tag_q;
      assign same[entry] = entry_valid[entry] & (entry_tag_q == tag);
      assign not_later[entry] = entry_valid[entry] & (opening ? (distance[9:6] == 4'd0) : ~distance[9]);
      assign masked_data[38*entry+37:38*entry] = entry_data_q & {38{same[entry]}};
    end
  endgenerate

  assign hit = |same;
  assign earlier = |(not_later & ~same);
  assign match = beat & hit & ~earlier;
  assign remove = not_later & {ENTRIES{beat}};

  // Sums are in tag order, so at most one entry carries the beat's tag
  function [37:0] merge;
    input [38*ENTRIES-1:0] words;
    integer slot;
    begin
      merge = 38'd0;
      for (slot = 0; slot < ENTRIES; slot = slot + 1) begin
        merge = merge | words[38*slot +: 38];
      end
    end
  endfunction

  assign selected = merge(masked_data);

  // Opening of a pass
  // After a sync two passes of one parity can share the queue: the first
  // sums of pass n arrive while the last beats of pass n-1 still pass, about
  // 480 tags ahead of them. Until the error read of pair 64 we therefore take
  // "earlier" as at most 63 tags earlier. A beat in its window is never more
  // than 28 pairs behind its sum or 32 entries ahead of the oldest, and the
  // last beat of pass n-1 has left by then at either lane count. Outside the
  // opening the whole half of the tag space counts, so sums far behind the
  // beats still leave at the next beat.
  always @(posedge clk) begin
    if (!rst_n || pass_settled) begin
      opening <= 1'b0;
    end else if (pass_open) begin
      opening <= 1'b1;
    end
  end

  // Arrival of a local sum
  // A sum not later than the last beat, or than the beat decided in this
  // cycle, can never be used and is dropped as it arrives.
  assign after_last = last_tag - local_tag;
  assign after_beat = tag - local_tag;
  assign late = opening ? (last_valid & (after_last[9:6] == 4'd0)) | (beat & (after_beat[9:6] == 4'd0))
                        : (last_valid & ~after_last[9]) | (beat & ~after_beat[9]);
  assign offered = local_valid & ~isolated & ~bist_active;
  assign write = offered & ~late;
  assign full = |(entry_valid & ~remove & ~expire & tail);

  // Flush after a quiet upstream link
  // Every 128 cycles without a beat (64 at two lanes) the last tag is
  // forgotten and every sum that was already queued at the previous tick
  // leaves. A sum is queued by T(n) + C*j + 34 and its latest beat is decided
  // at T(n) + C*j + 41 + 28*C, at most 119 cycles later (63 at two lanes),
  // and the first tick after its arrival only marks it. A sum therefore
  // stays for at least one full interval and at most two intervals of
  // silence, so none is left for a beat of its tag one turn later.
  always @(posedge clk) begin
    if (!rst_n || beat || tick) begin
      quiet <= 8'd0;
    end else begin
      quiet <= quiet + 8'd1;
    end
  end

  assign tick = ~beat & (quiet == QUIET_LIMIT - 8'd1);

  // Queue tail, one-hot
  always @(posedge clk) begin
    if (!rst_n) begin
      tail <= {{(ENTRIES - 1){1'b0}}, 1'b1};
    end else if (write) begin
      tail <= {tail[ENTRIES-2:0], tail[ENTRIES-1]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n || tick) begin
      last_valid <= 1'b0;
    end else if (beat) begin
      last_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (beat) begin
      last_tag <= tag;
    end
  end

  // Addition and output registers
  always @(posedge clk) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      mid_valid <= beat;
      out_valid <= mid_valid;
    end
  end

  // The match picks the sum or the plain beat after the adders, which keeps
  // the tag compare and the 32-entry select out of the adder cycle.
  assign total_i = mid_data[37:19] + mid_local[37:19];
  assign total_q = mid_data[18:0] + mid_local[18:0];

  always @(posedge clk) begin
    mid_match <= match;
    mid_data <= in_data;
    mid_local <= selected;
    out_data <= mid_match ? {mid_data[47:38], total_i, total_q} : mid_data;
  end

  assign psum_out_valid = out_valid;
  assign psum_out_data = out_data;

  // Counts
  // Misses are not counted while the partitions are isolated or under BIST,
  // when no local sum can be queued.
  always @(posedge clk) begin
    if (!rst_n) begin
      miss_pulse <= 1'b0;
      removed <= {ENTRIES{1'b0}};
      arrival_drop <= 1'b0;
      dropped <= {ENTRIES{1'b0}};
      dropped_arrival <= 1'b0;
      drop_low <= 5'd0;
      drop_high <= 6'd0;
      drop_count <= 6'd0;
    end else begin
      miss_pulse <= beat & ~match & ~isolated & ~bist_active;
      removed <= remove | (entry_valid & expire);
      arrival_drop <= (offered & late) | (write & full);
      dropped <= removed & {ENTRIES{~mid_match}};
      dropped_arrival <= arrival_drop;
      drop_low <= population(dropped[15:0]);
      drop_high <= {1'b0, population(dropped[31:16])} + {5'd0, dropped_arrival};
      drop_count <= {1'b0, drop_low} + drop_high;
    end
  end

  function [4:0] population;
    input [15:0] bits;
    integer slot;
    begin
      population = 5'd0;
      for (slot = 0; slot < 16; slot = slot + 1) begin
        population = population + {4'd0, bits[slot]};
      end
    end
  endfunction

  assign miss = miss_pulse;
  assign drops = drop_count;

endmodule
