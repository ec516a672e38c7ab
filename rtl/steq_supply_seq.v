// Supply sequencer of the switched partition rail
//
// We raise pwr_req only after the synchronized pwr_good has been low for the
// programmed minimum, wait for it and a settling count, release isolation and
// then the partition reset. Power-down stops new passes, waits for the
// partitions to go idle, then isolates, resets and drops pwr_req one cycle
// apart. A loss of pwr_good outside off isolates and resets at once.
module steq_supply_seq (
  input clk,
  input rst_n,
  input test_mode,
  input power_on,
  input pwr_good,
  input [15:0] cfg_settle,
  input [15:0] cfg_off_min,
  input part_idle,
  output pwr_req,
  output iso,
  output part_rst_n,
  output pass_enable,
  output part_on,
  output pwr_good_sync,
  output [3:0] state
);

  localparam [3:0] OFF = 4'd0;
  localparam [3:0] REQUEST = 4'd1;
  localparam [3:0] SETTLE = 4'd2;
  localparam [3:0] RELEASE = 4'd3;
  localparam [3:0] ON = 4'd4;
  localparam [3:0] STOPPING = 4'd5;
  localparam [3:0] ISOLATE = 4'd6;

  localparam [15:0] RESET_CYCLES = 16'd15;
  localparam [15:0] IDLE_CYCLES = 16'd15;

  reg [3:0] current;
  reg [15:0] count;
  reg isolate_step;
  reg pwr_req_reg;
  reg iso_reg;
  reg part_rst_n_reg;
  reg part_on_reg;
  reg pass_enable_reg;

  wire good;
  wire count_max;

  steq_sync u_pwr_good_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(pwr_good),
    .q(good)
  );

  assign count_max = &count;

  // State and counter
  always @(posedge clk) begin
    if (!rst_n) begin
      current <= OFF;
      count <= 16'd0;
      isolate_step <= 1'b0;
      pwr_req_reg <= 1'b0;
      iso_reg <= 1'b1;
      part_rst_n_reg <= 1'b0;
      part_on_reg <= 1'b0;
      pass_enable_reg <= 1'b0;
    end else if (current != OFF && current != REQUEST && !good) begin
      current <= OFF;
      count <= 16'd0;
      isolate_step <= 1'b0;
      pwr_req_reg <= 1'b0;
      iso_reg <= 1'b1;
      part_rst_n_reg <= 1'b0;
      part_on_reg <= 1'b0;
      pass_enable_reg <= 1'b0;
    end else begin
      case (current)
        OFF: begin
          if (good) begin
            count <= 16'd0;
          end else if (power_on && count >= cfg_off_min) begin
            current <= REQUEST;
            pwr_req_reg <= 1'b1;
          end else if (!count_max) begin
            count <= count + 16'd1;
          end
        end

        REQUEST: begin
          count <= 16'd0;
          if (!power_on) begin
            current <= ISOLATE;
            isolate_step <= 1'b1;
          end else if (good) begin
            current <= SETTLE;
          end
        end

        SETTLE: begin
          if (!power_on) begin
            current <= ISOLATE;
            isolate_step <= 1'b1;
          end else if (count >= cfg_settle) begin
            current <= RELEASE;
            count <= 16'd0;
            iso_reg <= 1'b0;
          end else begin
            count <= count + 16'd1;
          end
        end

        RELEASE: begin
          if (count == RESET_CYCLES) begin
            current <= ON;
            count <= 16'd0;
            part_rst_n_reg <= 1'b1;
            part_on_reg <= 1'b1;
            pass_enable_reg <= 1'b1;
          end else begin
            count <= count + 16'd1;
          end
        end

        ON: begin
          if (!power_on) begin
            current <= STOPPING;
            count <= 16'd0;
            pass_enable_reg <= 1'b0;
          end
        end

        STOPPING: begin
          if (!part_idle) begin
            count <= 16'd0;
          end else if (count == IDLE_CYCLES) begin
            current <= ISOLATE;
            isolate_step <= 1'b0;
            iso_reg <= 1'b1;
            part_on_reg <= 1'b0;
          end else begin
            count <= count + 16'd1;
          end
        end

        ISOLATE: begin
          if (!isolate_step) begin
            isolate_step <= 1'b1;
            part_rst_n_reg <= 1'b0;
          end else begin
            current <= OFF;
            count <= 16'd0;
            isolate_step <= 1'b0;
            pwr_req_reg <= 1'b0;
          end
        end

        default: begin
          current <= OFF;
          count <= 16'd0;
          isolate_step <= 1'b0;
          pwr_req_reg <= 1'b0;
          iso_reg <= 1'b1;
          part_rst_n_reg <= 1'b0;
          part_on_reg <= 1'b0;
          pass_enable_reg <= 1'b0;
        end
      endcase
    end
  end

  // Test mode overrides
  assign pwr_req = pwr_req_reg | test_mode;
  assign iso = iso_reg & ~test_mode;
  assign part_rst_n = test_mode ? rst_n : part_rst_n_reg;

  assign pass_enable = pass_enable_reg;
  assign part_on = part_on_reg;
  assign pwr_good_sync = good;
  assign state = current;

endmodule
