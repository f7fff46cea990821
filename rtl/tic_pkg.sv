package tic_pkg;

  // derivative fir length, 5 to 9
  localparam int TAPS = 7;
  localparam int HALF = (TAPS - 1) / 2;

  localparam int SAMPLE_BITS = 12;
  localparam int SLOT_BITS = 14;
  localparam int TRIM_BITS = 14;
  localparam int OUT_BITS = 13;
  localparam int LINK_BITS = TRIM_BITS * HALF + 1;

  localparam int BUFFER_DEPTH = 16;
  localparam int FRAME_SLOTS = 32;

  localparam logic [15:0] GAIN_ONE = 16'h8000;

  // derivative coefficients scaled by 256, tap k at index k-1
  function automatic int derivative_tap(input int k);
    int table5 [2];
    int table7 [3];
    int table9 [4];
    table5 = '{170, -21};
    table7 = '{192, -38, 4};
    table9 = '{204, -51, 10, -1};
    case (TAPS)
      5: return table5[k-1];
      7: return table7[k-1];
      default: return table9[k-1];
    endcase
  endfunction

endpackage
