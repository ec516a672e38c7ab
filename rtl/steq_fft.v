// Streaming 64-point FFT, radix-2^2 single-path delay feedback, one sample a cycle
//
// A run is four 64-sample windows in consecutive cycles, marked by in_start on its first
// sample. Three stage pairs (64, 16 and 4 points) follow each other, and every butterfly
// and rotator finds its place in the run from one free-running counter, so the delay
// lines flush by themselves after the last window. Bins leave in bit-reversed order, and
// we pack bins k and k+32, which leave one after the other, into one output word.
module steq_fft (
  input clk,
  input rst_n,
  input in_valid,
  input in_start,
  input [23:0] in_data,
  output reg out_valid,
  output reg [6:0] out_index,
  output reg [63:0] out_data,
  output running
);

  // Cycles from the input register to each stage's input
  localparam [8:0] AT_BF2II_1 = 9'd33;
  localparam [8:0] AT_ROTATE_1 = 9'd50;
  localparam [8:0] AT_BF2I_2 = 9'd54;
  localparam [8:0] AT_BF2II_2 = 9'd63;
  localparam [8:0] AT_ROTATE_2 = 9'd68;
  localparam [8:0] AT_BF2I_3 = 9'd71;
  localparam [8:0] AT_BF2II_3 = 9'd74;
  localparam [8:0] AT_OUTPUT = 9'd76;
  localparam [8:0] LAST_OUTPUT = 9'd331;

  reg [8:0] elapsed;
  reg busy;

  reg [5:0] position_bf2ii_1;
  reg [5:0] position_rotate_1;
  reg [5:0] position_bf2i_2;
  reg [5:0] position_bf2ii_2;
  reg [3:0] position_rotate_2;
  reg [5:0] position_bf2i_3;
  reg [5:0] position_bf2ii_3;
  reg [7:0] position_output;

  reg signed [11:0] x_re;
  reg signed [11:0] x_im;

  wire [5:0] phase;

  wire signed [12:0] a1_re;
  wire signed [12:0] a1_im;
  wire signed [13:0] b1_re;
  wire signed [13:0] b1_im;
  wire signed [14:0] c1_re;
  wire signed [14:0] c1_im;

  wire signed [15:0] a2_re;
  wire signed [15:0] a2_im;
  wire signed [16:0] b2_re;
  wire signed [16:0] b2_im;
  wire signed [17:0] c2_re;
  wire signed [17:0] c2_im;

  wire signed [18:0] a3_re;
  wire signed [18:0] a3_im;
  wire signed [19:0] b3_re;
  wire signed [19:0] b3_im;

  wire [15:0] bin_re;
  wire [15:0] bin_im;
  reg [31:0] even_bin;

  // Run position
  always @(posedge clk) begin
    if (!rst_n) begin
      elapsed <= 9'd0;
      busy <= 1'b0;
    end else begin
      if (in_start) begin
        elapsed <= 9'd0;
      end else begin
        elapsed <= elapsed + 9'd1;
      end
      if (in_start) begin
        busy <= 1'b1;
      end else if (elapsed == LAST_OUTPUT) begin
        busy <= 1'b0;
      end
    end
  end

  assign phase = elapsed[5:0];
  assign running = busy;

  // Stage positions, registered one cycle ahead to keep the wide selects off the counter.
  // They are wrong for one cycle after in_start, when no stage but the first holds the run.
  // keep: synthesis would merge registers of equal next state (other bits or
  // other instances), which leaves the RTL's copies without a partner in the
  // netlist for the register-by-register comparison with the RTL.
  (* keep *)
  always @(posedge clk) begin
    if (!rst_n) begin
      position_bf2ii_1 <= 6'd0;
      position_rotate_1 <= 6'd0;
      position_bf2i_2 <= 6'd0;
      position_bf2ii_2 <= 6'd0;
      position_rotate_2 <= 4'd0;
      position_bf2i_3 <= 6'd0;
      position_bf2ii_3 <= 6'd0;
      position_output <= 8'd0;
    end else begin
      position_bf2ii_1 <= phase + 6'd1 - AT_BF2II_1[5:0];
      position_rotate_1 <= phase + 6'd1 - AT_ROTATE_1[5:0];
      position_bf2i_2 <= phase + 6'd1 - AT_BF2I_2[5:0];
      position_bf2ii_2 <= phase + 6'd1 - AT_BF2II_2[5:0];
      position_rotate_2 <= phase[3:0] + 4'd1 - AT_ROTATE_2[3:0];
      position_bf2i_3 <= phase + 6'd1 - AT_BF2I_3[5:0];
      position_bf2ii_3 <= phase + 6'd1 - AT_BF2II_3[5:0];
      position_output <= elapsed[7:0] + 8'd1 - AT_OUTPUT[7:0];
    end
  end

  // Input register, held at zero between runs so the pipeline settles
  always @(posedge clk) begin
    x_re <= in_valid ? in_data[23:12] : 12'd0;
    x_im <= in_valid ? in_data[11:0] : 12'd0;
  end

  // 64-point stage pair
  steq_fft_bf2i #(
    .WIDTH(12),
    .DEPTH(32)
  ) u_bf2i_1 (
    .clk(clk),
    .combine(phase[5]),
    .in_re(x_re),
    .in_im(x_im),
    .out_re(a1_re),
    .out_im(a1_im)
  );

  steq_fft_bf2ii #(
    .WIDTH(13),
    .DEPTH(16)
  ) u_bf2ii_1 (
    .clk(clk),
    .combine(position_bf2ii_1[4]),
    .rotate(position_bf2ii_1[5] & position_bf2ii_1[4]),
    .in_re(a1_re),
    .in_im(a1_im),
    .out_re(b1_re),
    .out_im(b1_im)
  );

  steq_fft_rotate #(
    .WIDTH(14)
  ) u_rotate_1 (
    .clk(clk),
    .position(position_rotate_1),
    .in_re(b1_re),
    .in_im(b1_im),
    .out_re(c1_re),
    .out_im(c1_im)
  );

  // 16-point stage pair
  steq_fft_bf2i #(
    .WIDTH(15),
    .DEPTH(8)
  ) u_bf2i_2 (
    .clk(clk),
    .combine(position_bf2i_2[3]),
    .in_re(c1_re),
    .in_im(c1_im),
    .out_re(a2_re),
    .out_im(a2_im)
  );

  steq_fft_bf2ii #(
    .WIDTH(16),
    .DEPTH(4)
  ) u_bf2ii_2 (
    .clk(clk),
    .combine(position_bf2ii_2[2]),
    .rotate(position_bf2ii_2[3] & position_bf2ii_2[2]),
    .in_re(a2_re),
    .in_im(a2_im),
    .out_re(b2_re),
    .out_im(b2_im)
  );

  steq_fft_rotate_fixed #(
    .WIDTH(17)
  ) u_rotate_2 (
    .clk(clk),
    .position(position_rotate_2),
    .in_re(b2_re),
    .in_im(b2_im),
    .out_re(c2_re),
    .out_im(c2_im)
  );

  // 4-point stage pair
  steq_fft_bf2i #(
    .WIDTH(18),
    .DEPTH(2)
  ) u_bf2i_3 (
    .clk(clk),
    .combine(position_bf2i_3[1]),
    .in_re(c2_re),
    .in_im(c2_im),
    .out_re(a3_re),
    .out_im(a3_im)
  );

  steq_fft_bf2ii #(
    .WIDTH(19),
    .DEPTH(1)
  ) u_bf2ii_3 (
    .clk(clk),
    .combine(position_bf2ii_3[0]),
    .rotate(position_bf2ii_3[1] & position_bf2ii_3[0]),
    .in_re(a3_re),
    .in_im(a3_im),
    .out_re(b3_re),
    .out_im(b3_im)
  );

  // Divide by 4 and saturate
  steq_fft_scale u_scale_re (
    .value(b3_re),
    .scaled(bin_re)
  );

  steq_fft_scale u_scale_im (
    .value(b3_im),
    .scaled(bin_im)
  );

  // Pair bins k and k+32
  always @(posedge clk) begin
    if (!position_output[0]) begin
      even_bin <= {bin_re, bin_im};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= busy & (elapsed >= AT_OUTPUT) & position_output[0];
    end
  end

  always @(posedge clk) begin
    if (position_output[0]) begin
      out_index <= position_output[7:1];
      out_data <= {bin_re, bin_im, even_bin};
    end
  end

endmodule
