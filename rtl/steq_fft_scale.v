// FFT output scaling, floor of a quarter, saturated to 16 bits
module steq_fft_scale (
  input signed [19:0] value,
  output [15:0] scaled
);

  wire signed [17:0] quarter;
  wire fits;

  assign quarter = value[19:2];
  assign fits = (quarter[17:15] == 3'b000) | (quarter[17:15] == 3'b111);
  assign scaled = fits ? quarter[15:0] : {quarter[17], {15{~quarter[17]}}};

endmodule
