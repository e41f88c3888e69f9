// Lane pair SEC-DED code

package bank_secded_pkg;

  // Data columns are the 56 weight-3 bytes in ascending order, then 8'h1F rotated left by 0 to 7.
  // Every check bit then covers exactly 26 data bits. Check bit i has column 1 << i.
  localparam logic [511:0] CHECK_ROWS = {
    64'hF8FF_FFF8_0000_0000,
    64'h7CFC_0007_FFF0_0000,
    64'h3E83_E007_C00F_FC00,
    64'h1F42_1E04_3C0F_03F0,
    64'h8F21_11C2_2388_E38E,
    64'hC710_8931_1264_9A6D,
    64'hE308_44A8_8952_555B,
    64'hF104_2258_44B1_2CB7
  };

endpackage
