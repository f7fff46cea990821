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

  // derivative coefficients scaled by 256, tap k of TAPS
  function automatic int derivative_tap(input int k);
    int code;
    code = TAPS * 10 + k;
    case (code)
      51: return 170;
      52: return -21;
      71: return 192;
      72: return -38;
      73: return 4;
      91: return 204;
      92: return -51;
      93: return 10;
      94: return -1;
      default: return 0;
    endcase
  endfunction

endpackage
