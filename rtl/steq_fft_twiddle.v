// Twiddle factors in Q1.14 by position m in a 64-sample run
//
// Position m takes w = exp(-j 2 pi e / 64) with e = (m mod 16) * (0, 2, 1, 3)[m / 16],
// rounded part by part. We keep its real part and the difference and sum of its parts,
// which the three-product rotator needs.
module steq_fft_twiddle (
  input [5:0] position,
  output reg signed [15:0] factor_re,
  output reg signed [15:0] factor_difference,
  output reg signed [15:0] factor_sum
);

  always @(*) begin
    case (position)
      6'd17, 6'd34: begin
        factor_re = 16'sd16069;
        factor_difference = -16'sd19265;
        factor_sum = 16'sd12873;
      end
      6'd18, 6'd36: begin
        factor_re = 16'sd15137;
        factor_difference = -16'sd21407;
        factor_sum = 16'sd8867;
      end
      6'd19, 6'd38, 6'd50: begin
        factor_re = 16'sd13623;
        factor_difference = -16'sd22725;
        factor_sum = 16'sd4521;
      end
      6'd20, 6'd40: begin
        factor_re = 16'sd11585;
        factor_difference = -16'sd23170;
        factor_sum = 16'sd0;
      end
      6'd21, 6'd42: begin
        factor_re = 16'sd9102;
        factor_difference = -16'sd22725;
        factor_sum = -16'sd4521;
      end
      6'd22, 6'd44, 6'd52: begin
        factor_re = 16'sd6270;
        factor_difference = -16'sd21407;
        factor_sum = -16'sd8867;
      end
      6'd23, 6'd46: begin
        factor_re = 16'sd3196;
        factor_difference = -16'sd19265;
        factor_sum = -16'sd12873;
      end
      6'd24: begin
        factor_re = 16'sd0;
        factor_difference = -16'sd16384;
        factor_sum = -16'sd16384;
      end
      6'd25, 6'd54: begin
        factor_re = -16'sd3196;
        factor_difference = -16'sd12873;
        factor_sum = -16'sd19265;
      end
      6'd26: begin
        factor_re = -16'sd6270;
        factor_difference = -16'sd8867;
        factor_sum = -16'sd21407;
      end
      6'd27: begin
        factor_re = -16'sd9102;
        factor_difference = -16'sd4521;
        factor_sum = -16'sd22725;
      end
      6'd28, 6'd56: begin
        factor_re = -16'sd11585;
        factor_difference = 16'sd0;
        factor_sum = -16'sd23170;
      end
      6'd29: begin
        factor_re = -16'sd13623;
        factor_difference = 16'sd4521;
        factor_sum = -16'sd22725;
      end
      6'd30: begin
        factor_re = -16'sd15137;
        factor_difference = 16'sd8867;
        factor_sum = -16'sd21407;
      end
      6'd31, 6'd58: begin
        factor_re = -16'sd16069;
        factor_difference = 16'sd12873;
        factor_sum = -16'sd19265;
      end
      6'd33: begin
        factor_re = 16'sd16305;
        factor_difference = -16'sd17911;
        factor_sum = 16'sd14699;
      end
      6'd35, 6'd49: begin
        factor_re = 16'sd15679;
        factor_difference = -16'sd20435;
        factor_sum = 16'sd10923;
      end
      6'd37: begin
        factor_re = 16'sd14449;
        factor_difference = -16'sd22172;
        factor_sum = 16'sd6726;
      end
      6'd39: begin
        factor_re = 16'sd12665;
        factor_difference = -16'sd23059;
        factor_sum = 16'sd2271;
      end
      6'd41, 6'd51: begin
        factor_re = 16'sd10394;
        factor_difference = -16'sd23059;
        factor_sum = -16'sd2271;
      end
      6'd43: begin
        factor_re = 16'sd7723;
        factor_difference = -16'sd22172;
        factor_sum = -16'sd6726;
      end
      6'd45: begin
        factor_re = 16'sd4756;
        factor_difference = -16'sd20435;
        factor_sum = -16'sd10923;
      end
      6'd47, 6'd53: begin
        factor_re = 16'sd1606;
        factor_difference = -16'sd17911;
        factor_sum = -16'sd14699;
      end
      6'd55: begin
        factor_re = -16'sd7723;
        factor_difference = -16'sd6726;
        factor_sum = -16'sd22172;
      end
      6'd57: begin
        factor_re = -16'sd14449;
        factor_difference = 16'sd6726;
        factor_sum = -16'sd22172;
      end
      6'd59: begin
        factor_re = -16'sd16305;
        factor_difference = 16'sd17911;
        factor_sum = -16'sd14699;
      end
      6'd60: begin
        factor_re = -16'sd15137;
        factor_difference = 16'sd21407;
        factor_sum = -16'sd8867;
      end
      6'd61: begin
        factor_re = -16'sd12665;
        factor_difference = 16'sd23059;
        factor_sum = -16'sd2271;
      end
      6'd62: begin
        factor_re = -16'sd9102;
        factor_difference = 16'sd22725;
        factor_sum = 16'sd4521;
      end
      6'd63: begin
        factor_re = -16'sd4756;
        factor_difference = 16'sd20435;
        factor_sum = 16'sd10923;
      end
      default: begin
        factor_re = 16'sd16384;
        factor_difference = -16'sd16384;
        factor_sum = 16'sd16384;
      end
    endcase
  end

endmodule
