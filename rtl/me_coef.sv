// Luma interpolation taps

// Taps of ITU-T H.266, clause 8.5.6.3.2 (luma sample interpolation filtering
// process). Tap k of a phase sits in taps[63-8k -: 8], so each line below reads
// in the order of the standard's table. A filter set of 3 selects the normal set.
module me_coef (
  input  logic [1:0]  fset,
  input  logic [3:0]  phase,
  output logic [63:0] taps
);

  always_comb begin
    case ({fset, phase})
      // normal set
      6'h00: taps = {8'sd0, 8'sd0, 8'sd0, 8'sd64, 8'sd0, 8'sd0, 8'sd0, 8'sd0};
      6'h01: taps = {8'sd0, 8'sd1, -8'sd3, 8'sd63, 8'sd4, -8'sd2, 8'sd1, 8'sd0};
      6'h02: taps = {-8'sd1, 8'sd2, -8'sd5, 8'sd62, 8'sd8, -8'sd3, 8'sd1, 8'sd0};
      6'h03: taps = {-8'sd1, 8'sd3, -8'sd8, 8'sd60, 8'sd13, -8'sd4, 8'sd1, 8'sd0};
      6'h04: taps = {-8'sd1, 8'sd4, -8'sd10, 8'sd58, 8'sd17, -8'sd5, 8'sd1, 8'sd0};
      6'h05: taps = {-8'sd1, 8'sd4, -8'sd11, 8'sd52, 8'sd26, -8'sd8, 8'sd3, -8'sd1};
      6'h06: taps = {-8'sd1, 8'sd3, -8'sd9, 8'sd47, 8'sd31, -8'sd10, 8'sd4, -8'sd1};
      6'h07: taps = {-8'sd1, 8'sd4, -8'sd11, 8'sd45, 8'sd34, -8'sd10, 8'sd4, -8'sd1};
      6'h08: taps = {-8'sd1, 8'sd4, -8'sd11, 8'sd40, 8'sd40, -8'sd11, 8'sd4, -8'sd1};
      6'h09: taps = {-8'sd1, 8'sd4, -8'sd10, 8'sd34, 8'sd45, -8'sd11, 8'sd4, -8'sd1};
      6'h0a: taps = {-8'sd1, 8'sd4, -8'sd10, 8'sd31, 8'sd47, -8'sd9, 8'sd3, -8'sd1};
      6'h0b: taps = {-8'sd1, 8'sd3, -8'sd8, 8'sd26, 8'sd52, -8'sd11, 8'sd4, -8'sd1};
      6'h0c: taps = {8'sd0, 8'sd1, -8'sd5, 8'sd17, 8'sd58, -8'sd10, 8'sd4, -8'sd1};
      6'h0d: taps = {8'sd0, 8'sd1, -8'sd4, 8'sd13, 8'sd60, -8'sd8, 8'sd3, -8'sd1};
      6'h0e: taps = {8'sd0, 8'sd1, -8'sd3, 8'sd8, 8'sd62, -8'sd5, 8'sd2, -8'sd1};
      6'h0f: taps = {8'sd0, 8'sd1, -8'sd2, 8'sd4, 8'sd63, -8'sd3, 8'sd1, 8'sd0};

      // 1.5x set
      6'h10: taps = {-8'sd1, -8'sd5, 8'sd17, 8'sd42, 8'sd17, -8'sd5, -8'sd1, 8'sd0};
      6'h11: taps = {8'sd0, -8'sd5, 8'sd15, 8'sd41, 8'sd19, -8'sd5, -8'sd1, 8'sd0};
      6'h12: taps = {8'sd0, -8'sd5, 8'sd13, 8'sd40, 8'sd21, -8'sd4, -8'sd1, 8'sd0};
      6'h13: taps = {8'sd0, -8'sd5, 8'sd11, 8'sd39, 8'sd24, -8'sd4, -8'sd2, 8'sd1};
      6'h14: taps = {8'sd0, -8'sd5, 8'sd9, 8'sd38, 8'sd26, -8'sd3, -8'sd2, 8'sd1};
      6'h15: taps = {8'sd0, -8'sd5, 8'sd7, 8'sd38, 8'sd28, -8'sd2, -8'sd3, 8'sd1};
      6'h16: taps = {8'sd1, -8'sd5, 8'sd5, 8'sd36, 8'sd30, -8'sd1, -8'sd3, 8'sd1};
      6'h17: taps = {8'sd1, -8'sd4, 8'sd3, 8'sd35, 8'sd32, 8'sd0, -8'sd4, 8'sd1};
      6'h18: taps = {8'sd1, -8'sd4, 8'sd2, 8'sd33, 8'sd33, 8'sd2, -8'sd4, 8'sd1};
      6'h19: taps = {8'sd1, -8'sd4, 8'sd0, 8'sd32, 8'sd35, 8'sd3, -8'sd4, 8'sd1};
      6'h1a: taps = {8'sd1, -8'sd3, -8'sd1, 8'sd30, 8'sd36, 8'sd5, -8'sd5, 8'sd1};
      6'h1b: taps = {8'sd1, -8'sd3, -8'sd2, 8'sd28, 8'sd38, 8'sd7, -8'sd5, 8'sd0};
      6'h1c: taps = {8'sd1, -8'sd2, -8'sd3, 8'sd26, 8'sd38, 8'sd9, -8'sd5, 8'sd0};
      6'h1d: taps = {8'sd1, -8'sd2, -8'sd4, 8'sd24, 8'sd39, 8'sd11, -8'sd5, 8'sd0};
      6'h1e: taps = {8'sd0, -8'sd1, -8'sd4, 8'sd21, 8'sd40, 8'sd13, -8'sd5, 8'sd0};
      6'h1f: taps = {8'sd0, -8'sd1, -8'sd5, 8'sd19, 8'sd41, 8'sd15, -8'sd5, 8'sd0};

      // 2x set
      6'h20: taps = {-8'sd4, 8'sd2, 8'sd20, 8'sd28, 8'sd20, 8'sd2, -8'sd4, 8'sd0};
      6'h21: taps = {-8'sd4, 8'sd0, 8'sd19, 8'sd29, 8'sd21, 8'sd5, -8'sd4, -8'sd2};
      6'h22: taps = {-8'sd4, -8'sd1, 8'sd18, 8'sd29, 8'sd22, 8'sd6, -8'sd4, -8'sd2};
      6'h23: taps = {-8'sd4, -8'sd1, 8'sd16, 8'sd29, 8'sd23, 8'sd7, -8'sd4, -8'sd2};
      6'h24: taps = {-8'sd4, -8'sd1, 8'sd16, 8'sd28, 8'sd24, 8'sd7, -8'sd4, -8'sd2};
      6'h25: taps = {-8'sd4, -8'sd1, 8'sd14, 8'sd28, 8'sd25, 8'sd8, -8'sd4, -8'sd2};
      6'h26: taps = {-8'sd3, -8'sd3, 8'sd14, 8'sd27, 8'sd26, 8'sd9, -8'sd3, -8'sd3};
      6'h27: taps = {-8'sd3, -8'sd1, 8'sd12, 8'sd28, 8'sd25, 8'sd10, -8'sd4, -8'sd3};
      6'h28: taps = {-8'sd3, -8'sd3, 8'sd11, 8'sd27, 8'sd27, 8'sd11, -8'sd3, -8'sd3};
      6'h29: taps = {-8'sd3, -8'sd4, 8'sd10, 8'sd25, 8'sd28, 8'sd12, -8'sd1, -8'sd3};
      6'h2a: taps = {-8'sd3, -8'sd3, 8'sd9, 8'sd26, 8'sd27, 8'sd14, -8'sd3, -8'sd3};
      6'h2b: taps = {-8'sd2, -8'sd4, 8'sd8, 8'sd25, 8'sd28, 8'sd14, -8'sd1, -8'sd4};
      6'h2c: taps = {-8'sd2, -8'sd4, 8'sd7, 8'sd24, 8'sd28, 8'sd16, -8'sd1, -8'sd4};
      6'h2d: taps = {-8'sd2, -8'sd4, 8'sd7, 8'sd23, 8'sd29, 8'sd16, -8'sd1, -8'sd4};
      6'h2e: taps = {-8'sd2, -8'sd4, 8'sd6, 8'sd22, 8'sd29, 8'sd18, -8'sd1, -8'sd4};
      6'h2f: taps = {-8'sd2, -8'sd4, 8'sd5, 8'sd21, 8'sd29, 8'sd19, 8'sd0, -8'sd4};

      // reserved set value, taken as the normal set
      6'h30: taps = {8'sd0, 8'sd0, 8'sd0, 8'sd64, 8'sd0, 8'sd0, 8'sd0, 8'sd0};
      6'h31: taps = {8'sd0, 8'sd1, -8'sd3, 8'sd63, 8'sd4, -8'sd2, 8'sd1, 8'sd0};
      6'h32: taps = {-8'sd1, 8'sd2, -8'sd5, 8'sd62, 8'sd8, -8'sd3, 8'sd1, 8'sd0};
      6'h33: taps = {-8'sd1, 8'sd3, -8'sd8, 8'sd60, 8'sd13, -8'sd4, 8'sd1, 8'sd0};
      6'h34: taps = {-8'sd1, 8'sd4, -8'sd10, 8'sd58, 8'sd17, -8'sd5, 8'sd1, 8'sd0};
      6'h35: taps = {-8'sd1, 8'sd4, -8'sd11, 8'sd52, 8'sd26, -8'sd8, 8'sd3, -8'sd1};
      6'h36: taps = {-8'sd1, 8'sd3, -8'sd9, 8'sd47, 8'sd31, -8'sd10, 8'sd4, -8'sd1};
      6'h37: taps = {-8'sd1, 8'sd4, -8'sd11, 8'sd45, 8'sd34, -8'sd10, 8'sd4, -8'sd1};
      6'h38: taps = {-8'sd1, 8'sd4, -8'sd11, 8'sd40, 8'sd40, -8'sd11, 8'sd4, -8'sd1};
      6'h39: taps = {-8'sd1, 8'sd4, -8'sd10, 8'sd34, 8'sd45, -8'sd11, 8'sd4, -8'sd1};
      6'h3a: taps = {-8'sd1, 8'sd4, -8'sd10, 8'sd31, 8'sd47, -8'sd9, 8'sd3, -8'sd1};
      6'h3b: taps = {-8'sd1, 8'sd3, -8'sd8, 8'sd26, 8'sd52, -8'sd11, 8'sd4, -8'sd1};
      6'h3c: taps = {8'sd0, 8'sd1, -8'sd5, 8'sd17, 8'sd58, -8'sd10, 8'sd4, -8'sd1};
      6'h3d: taps = {8'sd0, 8'sd1, -8'sd4, 8'sd13, 8'sd60, -8'sd8, 8'sd3, -8'sd1};
      6'h3e: taps = {8'sd0, 8'sd1, -8'sd3, 8'sd8, 8'sd62, -8'sd5, 8'sd2, -8'sd1};
      default: taps = {8'sd0, 8'sd1, -8'sd2, 8'sd4, 8'sd63, -8'sd3, 8'sd1, 8'sd0};
    endcase
  end

endmodule
