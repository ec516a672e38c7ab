// Error link: forwarding and packet decode
//
// Every word from err_in leaves on err_out two cycles later, and an
// enumeration header leaves with its address incremented. We decode the words
// from the same input register: frame words go to the error store, register
// writes to the registers, syncs to the block sequencer, and the four words of
// a tap write are replayed to one partition in four consecutive cycles. After
// reset nothing is forwarded or decoded until a word with sop arrives.
module steq_link (
  input clk,
  input rst_n,
  input err_in_valid,
  input err_in_sop,
  input [31:0] err_in_data,
  output err_out_valid,
  output err_out_sop,
  output [31:0] err_out_data,
  input window_valid,
  input window_parity,
  input bist_active,
  output [5:0] node_addr,
  output sync_valid,
  output sync_parity,
  output reg_wr_valid,
  output [7:0] reg_wr_addr,
  output [31:0] reg_wr_data,
  output header_seen,
  output frame_start,
  output frame_parity,
  output header_discarded,
  output frame_word_valid,
  output [31:0] frame_word_data,
  output [3:0] tap_wr_valid,
  output [1:0] tap_wr_antenna,
  output [8:0] tap_wr_index,
  output [31:0] tap_wr_data
);

  localparam [3:0] TYPE_FRAME = 4'd1;
  localparam [3:0] TYPE_REGISTER = 4'd2;
  localparam [3:0] TYPE_TAP = 4'd3;
  localparam [3:0] TYPE_ENUMERATE = 4'd4;
  localparam [3:0] TYPE_SYNC = 4'd5;
  localparam [5:0] BROADCAST = 6'd63;
  localparam [5:0] RESET_ADDRESS = 6'd62;

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] FRAME = 2'd1;
  localparam [1:0] REGISTER = 2'd2;
  localparam [1:0] TAP = 2'd3;

  reg in_valid;
  reg in_sop;
  reg [31:0] in_data;
  reg out_valid;
  reg out_sop;
  reg [31:0] out_data;
  reg live;
  reg [5:0] address;
  reg [1:0] state;
  reg [8:0] frame_index;
  reg [7:0] register_addr;
  reg [1:0] tap_part;
  reg [8:0] tap_index;
  reg [1:0] tap_count;
  reg [31:0] tap_word [0:3];
  reg issue_active;
  reg [1:0] issue_count;
  reg [1:0] issue_part;
  reg [8:0] issue_index;
  reg write_valid;
  reg [7:0] write_addr;
  reg [31:0] write_data;
  reg header_pulse;
  reg frame_accept;
  reg frame_accept_parity;
  reg frame_discard;
  reg word_valid;
  reg [31:0] word_data;
  reg [3:0] tap_valid;
  reg [1:0] tap_antenna;
  reg [8:0] tap_out_index;
  reg [31:0] tap_data;

  wire taken;
  wire header;
  wire payload;
  wire [3:0] header_type;
  wire [5:0] header_addr;
  wire addressed;
  wire accepted;
  wire [31:0] forward_data;

  // Input register
  // The pin registers have no reset, so the first word after reset is taken
  // in the cycle after the synchronized reset releases.
  always @(posedge clk) begin
    in_valid <= err_in_valid;
    in_sop <= err_in_sop;
    in_data <= err_in_data;
  end

  // Word qualification
  always @(posedge clk) begin
    if (!rst_n) begin
      live <= 1'b0;
    end else if (in_valid && in_sop) begin
      live <= 1'b1;
    end
  end

  assign taken = in_valid & (live | in_sop);
  assign header = taken & in_sop;
  assign payload = taken & ~in_sop;
  assign header_type = in_data[31:28];
  assign header_addr = in_data[27:22];
  assign addressed = (header_addr == address) | (header_addr == BROADCAST);
  assign accepted = window_valid & (in_data[0] == window_parity) & ~bist_active;

  // Forwarding
  assign forward_data = (in_sop && header_type == TYPE_ENUMERATE) ? {in_data[31:28], header_addr + 6'd1, in_data[21:0]} : in_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= taken;
    end
  end

  always @(posedge clk) begin
    out_sop <= in_sop;
    out_data <= forward_data;
  end

  assign err_out_valid = out_valid;
  assign err_out_sop = out_sop;
  assign err_out_data = out_data;

  // Node address
  always @(posedge clk) begin
    if (!rst_n) begin
      address <= RESET_ADDRESS;
    end else if (header && header_type == TYPE_ENUMERATE) begin
      address <= header_addr;
    end
  end

  assign node_addr = address;

  // Packet state
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (header) begin
      case (header_type)
        TYPE_FRAME: state <= accepted ? FRAME : IDLE;
        TYPE_REGISTER: state <= addressed ? REGISTER : IDLE;
        TYPE_TAP: state <= addressed ? TAP : IDLE;
        default: state <= IDLE;
      endcase
    end else if (payload) begin
      case (state)
        FRAME: state <= (frame_index == 9'd511) ? IDLE : FRAME;
        TAP: state <= (tap_count == 2'd3) ? IDLE : TAP;
        default: state <= IDLE;
      endcase
    end
  end

  // The word counters are reset although every header clears them, so that
  // a netlist simulation does not carry an unknown count into the first
  // packet.
  always @(posedge clk) begin
    if (!rst_n) begin
      frame_index <= 9'd0;
      tap_count <= 2'd0;
    end else if (header) begin
      frame_index <= 9'd0;
      tap_count <= 2'd0;
    end else if (payload) begin
      frame_index <= frame_index + 9'd1;
      tap_count <= tap_count + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (header) begin
      register_addr <= in_data[7:0];
      tap_part <= in_data[10:9];
      tap_index <= in_data[8:0];
    end
  end

  // Sync
  // The sequencer judges the sync in this cycle, so that its distance from
  // sample_first is counted from the same kind of input register.
  assign sync_valid = header & (header_type == TYPE_SYNC) & addressed;
  assign sync_parity = in_data[0];

  // Decoded outputs
  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      header_pulse <= 1'b0;
      frame_accept <= 1'b0;
      frame_discard <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      write_valid <= payload & (state == REGISTER);
      header_pulse <= header;
      frame_accept <= header & (header_type == TYPE_FRAME) & accepted;
      frame_discard <= header & (header_type == TYPE_FRAME) & ~accepted;
      word_valid <= payload & (state == FRAME) & ~bist_active;
    end
  end

  always @(posedge clk) begin
    write_addr <= register_addr;
    write_data <= in_data;
    frame_accept_parity <= in_data[0];
    word_data <= in_data;
  end

  assign reg_wr_valid = write_valid;
  assign reg_wr_addr = write_addr;
  assign reg_wr_data = write_data;
  assign header_seen = header_pulse;
  assign frame_start = frame_accept;
  assign frame_parity = frame_accept_parity;
  assign header_discarded = frame_discard;
  assign frame_word_valid = word_valid;
  assign frame_word_data = word_data;

  // Tap-write words
  always @(posedge clk) begin
    if (payload && state == TAP) begin
      tap_word[tap_count] <= in_data;
    end
  end

  // Tap-write replay
  // The partition takes the four antennas in consecutive cycles, so we replay
  // them once the last word is in. The next packet's words overwrite each
  // buffer word only after it has been sent.
  always @(posedge clk) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
    end else if (payload && state == TAP && tap_count == 2'd3) begin
      issue_active <= 1'b1;
    end else if (issue_count == 2'd3) begin
      issue_active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (payload && state == TAP && tap_count == 2'd3) begin
      issue_count <= 2'd0;
      issue_part <= tap_part;
      issue_index <= tap_index;
    end else if (issue_active) begin
      issue_count <= issue_count + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || !issue_active) begin
      tap_valid <= 4'd0;
    end else begin
      tap_valid <= 4'd1 << issue_part;
    end
  end

  always @(posedge clk) begin
    tap_antenna <= issue_count;
    tap_out_index <= issue_index;
    tap_data <= tap_word[issue_count];
  end

  assign tap_wr_valid = tap_valid;
  assign tap_wr_antenna = tap_antenna;
  assign tap_wr_index = tap_out_index;
  assign tap_wr_data = tap_data;

endmodule
