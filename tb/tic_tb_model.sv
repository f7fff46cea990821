package tic_tb_model;

  localparam int LANES = 16;
  localparam int TAPS = tic_pkg::TAPS;
  localparam int HALF = (TAPS - 1) / 2;

  // sub-ADC i in bits 16i+15:16i, as in the vector files
  typedef logic [16*LANES-1:0] slot_t;

  // sub-ADC i in bits 13i+12:13i, as on dsp_data
  typedef logic [13*LANES-1:0] word_t;

  // sub-ADC i in bits 48i+47:48i as {offset, gain, skew}
  typedef logic [48*LANES-1:0] coef_set_t;

  function automatic int derivative_tap(int k);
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

  function automatic longint saturate(longint value, int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high) return high;
    if (value < -high - 1) return -high - 1;
    return value;
  endfunction

  function automatic int sample_of(logic [15:0] field);
    return int'($signed(field[11:0]));
  endfunction

  function automatic bit over_range_of(logic [15:0] field);
    return field[13];
  endfunction

  function automatic bit parity_error_of(logic [15:0] field);
    return ^field[13:0];
  endfunction

  function automatic int offset_of(coef_set_t set, int lane);
    return int'($signed(set[48*lane+32 +: 16]));
  endfunction

  function automatic int gain_of(coef_set_t set, int lane);
    return int'(set[48*lane+16 +: 16]);
  endfunction

  function automatic int skew_of(coef_set_t set, int lane);
    return int'($signed(set[48*lane +: 16]));
  endfunction

  function automatic int trim(int sample, int offset, int gain);
    longint product;
    product = longint'(sample - offset) * longint'(gain);
    return int'(saturate((product + (longint'(1) <<< 14)) >>> 15, 14));
  endfunction

  function automatic int farrow(int trimmed, int skew, longint derivative);
    longint sum;
    sum = (longint'(trimmed) <<< 23) - longint'(skew) * derivative + (longint'(1) <<< 22);
    return int'(saturate(sum >>> 23, 13));
  endfunction

  // every sample is trimmed with the set of its own slot, also where a neighbour reads it
  function automatic word_t correct(slot_t earlier, slot_t own, slot_t later,
                                    coef_set_t set_earlier, coef_set_t set_own, coef_set_t set_later);
    int trimmed [3*LANES];
    word_t result;
    for (int lane = 0; lane < LANES; lane++) begin
      trimmed[lane] = trim(sample_of(earlier[16*lane +: 16]), offset_of(set_earlier, lane), gain_of(set_earlier, lane));
      trimmed[LANES+lane] = trim(sample_of(own[16*lane +: 16]), offset_of(set_own, lane), gain_of(set_own, lane));
      trimmed[2*LANES+lane] = trim(sample_of(later[16*lane +: 16]), offset_of(set_later, lane), gain_of(set_later, lane));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      longint derivative;
      int y;
      derivative = 0;
      for (int k = 1; k <= HALF; k++)
        derivative += longint'(derivative_tap(k)) * (trimmed[LANES+lane+k] - trimmed[LANES+lane-k]);
      if (over_range_of(own[16*lane +: 16]))
        y = sample_of(own[16*lane +: 16]) < 0 ? -4096 : 4095;
      else
        y = farrow(trimmed[LANES+lane], skew_of(set_own, lane), derivative);
      result[13*lane +: 13] = y[12:0];
    end
    return result;
  endfunction

  // expected files hold each 13-bit result zero-extended to 16 bits
  function automatic word_t from_file(slot_t line);
    word_t result;
    for (int lane = 0; lane < LANES; lane++)
      result[13*lane +: 13] = line[16*lane +: 13];
    return result;
  endfunction

  function automatic bit file_line_clean(slot_t line);
    for (int lane = 0; lane < LANES; lane++)
      if (line[16*lane+13 +: 3] != 3'b000) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string lanes_differing(word_t seen, word_t expected);
    string text;
    text = "";
    for (int lane = 0; lane < LANES; lane++)
      if (seen[13*lane +: 13] != expected[13*lane +: 13])
        text = {text, $sformatf(" %0d:%0d/%0d", lane, $signed(seen[13*lane +: 13]), $signed(expected[13*lane +: 13]))};
    return text;
  endfunction

endpackage
