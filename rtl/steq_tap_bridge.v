// Clock-domain side of the test access port
//
// Requests from the TAP arrive as toggles through synchronizers, and the data
// that goes with them is held still on the tck side until the toggle has been
// seen, so it is sampled here only on a toggle. Read data goes back the same
// way. We accept requests only while the synchronized trst_n is high.
module steq_tap_bridge (
  input clk,
  input rst_n,
  input trst_n,
  input read_toggle,
  input [7:0] read_address,
  input bist_toggle,
  output reg_rd_req,
  output [7:0] reg_rd_addr,
  input [31:0] reg_rd_data,
  output bist_start,
  output read_done_toggle,
  output [31:0] read_data
);

  wire trst_ok;
  wire read_toggle_sync;
  wire bist_toggle_sync;
  wire read_event;
  wire bist_event;

  reg read_toggle_seen;
  reg bist_toggle_seen;
  reg read_req;
  reg read_pending;
  reg [7:0] read_address_reg;
  reg [31:0] read_data_reg;
  reg done_toggle;
  reg start_reg;

  // The core reset leaves this synchronizer alone, because it also clears
  // the read-done toggle. A core reset that moved the toggle would make the
  // TAP copy a cleared word over REG_DATA.
  steq_sync u_trst_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(trst_n),
    .q(trst_ok)
  );

  // The toggles take one stage more than trst_n, so that the toggle reset
  // by an asserted trst_n reaches us only after trst_ok has fallen. This
  // holds for any trst_n pulse of at least four clk cycles.
  steq_sync #(
    .STAGES(3)
  ) u_read_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(read_toggle),
    .q(read_toggle_sync)
  );

  steq_sync #(
    .STAGES(3)
  ) u_bist_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(bist_toggle),
    .q(bist_toggle_sync)
  );

  // Toggle edges
  // We let the seen toggles follow their synchronizers through every reset,
  // so that a reset on either side raises no request.
  always @(posedge clk) begin
    read_toggle_seen <= read_toggle_sync;
    bist_toggle_seen <= bist_toggle_sync;
  end

  assign read_event = (read_toggle_sync ^ read_toggle_seen) & trst_ok;
  assign bist_event = (bist_toggle_sync ^ bist_toggle_seen) & trst_ok;

  // Register read
  always @(posedge clk) begin
    if (!rst_n) begin
      read_req <= 1'b0;
      read_pending <= 1'b0;
      start_reg <= 1'b0;
    end else begin
      read_req <= read_event;
      read_pending <= read_req;
      start_reg <= bist_event;
    end
  end

  always @(posedge clk) begin
    if (read_event) begin
      read_address_reg <= read_address;
    end
  end

  // The read-done toggle belongs to the TAP, so trst_n clears it with the
  // TAP's own toggles. The read data has no reset, because the TAP may copy
  // it once more as its reset begins, and that copy must be the last word.
  always @(posedge clk) begin
    if (!trst_ok) begin
      done_toggle <= 1'b0;
    end else if (read_pending) begin
      done_toggle <= ~done_toggle;
    end
  end

  always @(posedge clk) begin
    if (read_pending) begin
      read_data_reg <= reg_rd_data;
    end
  end

  assign reg_rd_req = read_req;
  assign reg_rd_addr = read_address_reg;
  assign bist_start = start_reg;
  assign read_done_toggle = done_toggle;
  assign read_data = read_data_reg;

endmodule
