// Memory BIST controller
//
// A start runs March C- at speed over every memory, one macro type at a time,
// with all memories of a type in parallel on the broadcast bus. Each wrapper
// checks its own reads and keeps sticky fail and done bits. We wait for the
// last compares to come back through the top and partition registers, then
// latch the per-memory result and hold it until the next start.
module steq_bist_ctrl (
  input clk,
  input rst_n,
  input start,
  input iso,
  output bist_active,
  output bist_en,
  output [1:0] bist_sel,
  output bist_ce,
  output bist_we,
  output [7:0] bist_addr,
  output bist_data,
  output bist_cmp,
  output bist_clear,
  output bist_last,
  input [25:0] mem_fail,
  input [25:0] mem_done,
  output [2:0] status,
  output [25:0] fail_bits,
  output [25:0] untested_bits
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] CLEAR = 2'd1;
  localparam [1:0] MARCH = 2'd2;
  localparam [1:0] DRAIN = 2'd3;

  localparam [1:0] LAST_TYPE = 2'd2;
  localparam [2:0] LAST_ELEMENT = 3'd5;
  localparam [5:0] DRAIN_CYCLES = 6'd47;
  localparam [25:0] PARTITION_MEMORIES = 26'h0ff_ffff;

  reg [1:0] phase;
  reg [1:0] memory_type;
  reg [2:0] element;
  reg [7:0] address;
  reg write_step;
  reg [5:0] drain_count;
  reg iso_seen;

  reg en_reg;
  reg [1:0] sel_reg;
  reg ce_reg;
  reg we_reg;
  reg [7:0] addr_reg;
  reg data_reg;
  reg cmp_reg;
  reg clear_reg;
  reg last_reg;

  reg running;
  reg done;
  reg pass;
  reg [25:0] fail_reg;
  reg [25:0] untested_reg;

  wire single_access;
  wire descending;
  wire read_value;
  wire access_write;
  wire access_data;
  wire element_end;
  wire march_end;
  wire [25:0] untested_now;
  wire [25:0] isolated_memories;

  // March C- elements
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  assign single_access = (element == 3'd0) || (element == LAST_ELEMENT);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign access_write = (element == 3'd0) || write_step;
  assign access_data = write_step ? ~read_value : read_value;
  assign element_end = (address == 8'd255) && (single_access || write_step);
  assign march_end = element_end && (element == LAST_ELEMENT) && (memory_type == LAST_TYPE);

  // Sequence
  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      memory_type <= 2'd0;
      element <= 3'd0;
      address <= 8'd0;
      write_step <= 1'b0;
      drain_count <= 6'd0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= CLEAR;
          end
        end

        CLEAR: begin
          phase <= MARCH;
          memory_type <= 2'd0;
          element <= 3'd0;
          address <= 8'd0;
          write_step <= 1'b0;
        end

        MARCH: begin
          if (march_end) begin
            phase <= DRAIN;
            drain_count <= 6'd0;
          end else if (element_end) begin
            address <= 8'd0;
            write_step <= 1'b0;
            if (element == LAST_ELEMENT) begin
              element <= 3'd0;
              memory_type <= memory_type + 2'd1;
            end else begin
              element <= element + 3'd1;
            end
          end else if (single_access || write_step) begin
            address <= address + 8'd1;
            write_step <= 1'b0;
          end else begin
            write_step <= 1'b1;
          end
        end

        default: begin
          if (drain_count == DRAIN_CYCLES) begin
            phase <= IDLE;
          end else begin
            drain_count <= drain_count + 6'd1;
          end
        end
      endcase
    end
  end

  // Bus registers
  always @(posedge clk) begin
    if (!rst_n) begin
      en_reg <= 1'b0;
      ce_reg <= 1'b0;
      we_reg <= 1'b0;
      cmp_reg <= 1'b0;
      clear_reg <= 1'b0;
      last_reg <= 1'b0;
    end else begin
      en_reg <= (phase == MARCH);
      ce_reg <= (phase == MARCH);
      we_reg <= (phase == MARCH) && access_write;
      cmp_reg <= (phase == MARCH) && !access_write;
      clear_reg <= (phase == IDLE) && start;
      last_reg <= (phase == MARCH) && element_end && (element == LAST_ELEMENT);
    end
  end

  always @(posedge clk) begin
    sel_reg <= memory_type;
    addr_reg <= descending ? ~address : address;
    data_reg <= access_data;
  end

  // Result
  assign isolated_memories = (iso_seen || iso) ? PARTITION_MEMORIES : 26'd0;
  assign untested_now = ~mem_done | isolated_memories;

  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      iso_seen <= 1'b0;
      fail_reg <= 26'd0;
      untested_reg <= 26'd0;
    end else if (phase == IDLE && start) begin
      running <= 1'b1;
      done <= 1'b0;
      pass <= 1'b0;
      iso_seen <= iso;
      fail_reg <= 26'd0;
      untested_reg <= 26'd0;
    end else if (phase == DRAIN && drain_count == DRAIN_CYCLES) begin
      running <= 1'b0;
      done <= 1'b1;
      pass <= ~|mem_fail && ~|untested_now;
      fail_reg <= mem_fail | isolated_memories;
      untested_reg <= untested_now;
    end else if (running && iso) begin
      iso_seen <= 1'b1;
    end
  end

  assign bist_active = running;
  assign bist_en = en_reg;
  assign bist_sel = sel_reg;
  assign bist_ce = ce_reg;
  assign bist_we = we_reg;
  assign bist_addr = addr_reg;
  assign bist_data = data_reg;
  assign bist_cmp = cmp_reg;
  assign bist_clear = clear_reg;
  assign bist_last = last_reg;
  assign status = {pass, done, running};
  assign fail_bits = fail_reg;
  assign untested_bits = untested_reg;

endmodule
