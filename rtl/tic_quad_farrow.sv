module tic_quad_farrow
  import tic_pkg::*;
(
  input  logic                                clk,
  input  logic [2*HALF:0][TRIM_BITS-1:0]      window,
  input  logic [15:0]                         skew,
  input  logic                                over_range,
  input  logic                                negative,
  output logic [OUT_BITS-1:0]                 corrected
);

  localparam int DIFFERENCE_BITS = TRIM_BITS + 1;
  localparam int TAP_BITS = 8;
  localparam int DERIVATIVE_BITS = DIFFERENCE_BITS + TAP_BITS + 1;
  localparam int PRODUCT_BITS = DERIVATIVE_BITS + 17;
  localparam int DIGITS = 8;
  localparam int PRODUCT_ROWS = DIGITS + 1;
  localparam int SCALE = 23;
  localparam int UPPER_BITS = PRODUCT_BITS - SCALE;

  function automatic int tap_magnitude(input int k);
    return derivative_tap(k) < 0 ? -derivative_tap(k) : derivative_tap(k);
  endfunction

  // set bits of the tap magnitudes ahead of bit b of tap k
  function automatic int bits_before(input int k, input int b);
    int count;
    int magnitude;
    count = 0;
    for (int tap = 1; tap <= k && tap <= HALF; tap++) begin
      magnitude = tap_magnitude(tap);
      for (int bit_index = 0; bit_index < TAP_BITS; bit_index++) begin
        if ((tap < k || bit_index < b) && magnitude[bit_index]) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic int magnitude_total();
    int total;
    total = 0;
    for (int k = 1; k <= HALF; k++) begin
      total += tap_magnitude(k);
    end
    return total;
  endfunction

  localparam int TAP_TERMS = bits_before(HALF + 1, 0);
  localparam int DERIVATIVE_ROWS = 2 * TAP_TERMS + 1;

  logic [DERIVATIVE_ROWS-1:0][DERIVATIVE_BITS-1:0] derivative_rows;
  logic [DERIVATIVE_BITS-1:0]                      derivative_sum;
  logic [DERIVATIVE_BITS-1:0]                      derivative_carry;
  logic [DERIVATIVE_BITS-1:0]                      held_sum;
  logic [DERIVATIVE_BITS-1:0]                      held_carry;
  logic [DERIVATIVE_BITS-1:0]                      negated_derivative;
  logic [PRODUCT_BITS-1:0]                         multiplicand;
  logic [1:0][TRIM_BITS-1:0]                       centre;
  logic [16:0]                                     skew_bits;
  logic [DIGITS-1:0]                               digit_one;
  logic [DIGITS-1:0]                               digit_two;
  logic [DIGITS-1:0]                               digit_negative;
  logic [PRODUCT_ROWS-1:0][PRODUCT_BITS-1:0]       product_rows;
  logic [PRODUCT_BITS-1:0]                         constant_row;
  logic [PRODUCT_BITS-1:0]                         product_sum;
  logic [PRODUCT_BITS-1:0]                         product_carry;
  logic [SCALE:0]                                  lower_total;
  logic [UPPER_BITS-1:0]                           upper_sum;
  logic [UPPER_BITS-1:0]                           upper_carry;
  logic                                            lower_carry;
  logic signed [UPPER_BITS-1:0]                    result;
  logic [2:0]                                      over_range_delay;
  logic [2:0]                                      negative_delay;

  // negated derivative in carry-save form, two rows per set tap bit
  // each difference a - b enters as a + ~b + 1, and the ones of all rows are
  // collected in the last row
  for (genvar k = 1; k <= HALF; k++) begin : g_tap
    localparam logic [TAP_BITS-1:0] MAGNITUDE = TAP_BITS'(tap_magnitude(k));
    localparam bit NEGATIVE_TAP = derivative_tap(k) < 0;

    logic [DERIVATIVE_BITS-1:0] minuend;
    logic [DERIVATIVE_BITS-1:0] subtrahend;

    assign minuend = DERIVATIVE_BITS'(signed'(NEGATIVE_TAP ? window[HALF+k] : window[HALF-k]));
    assign subtrahend = DERIVATIVE_BITS'(signed'(NEGATIVE_TAP ? window[HALF-k] : window[HALF+k]));

    for (genvar bit_index = 0; bit_index < TAP_BITS; bit_index++) begin : g_bit
      if (MAGNITUDE[bit_index]) begin : g_term
        localparam int ROW = 2 * bits_before(k, bit_index);

        assign derivative_rows[ROW] = minuend << bit_index;
        assign derivative_rows[ROW+1] = ~subtrahend << bit_index;
      end
    end
  end

  assign derivative_rows[DERIVATIVE_ROWS-1] = DERIVATIVE_BITS'(magnitude_total());

  tic_quad_csa_tree #(
    .ROWS  (DERIVATIVE_ROWS),
    .WIDTH (DERIVATIVE_BITS)
  ) u_derivative_tree (
    .rows  (derivative_rows),
    .sum   (derivative_sum),
    .carry (derivative_carry)
  );

  always_ff @(posedge clk) begin
    held_sum <= derivative_sum;
    held_carry <= derivative_carry;
    centre[0] <= window[HALF];
  end

  // derivative add
  always_ff @(posedge clk) begin
    negated_derivative <= held_sum + held_carry;
    centre[1] <= centre[0];
  end

  // radix-4 booth digits of the skew, encoded as the slot reaches the
  // product
  // The skew register is loaded one cycle ahead of the product stage, so the
  // digits follow it in every cycle and need no reset of their own.
  assign skew_bits = {skew, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0] group_bits;

    assign group_bits = skew_bits[2*digit+2:2*digit];

    always_ff @(posedge clk) begin
      digit_one[digit] <= group_bits[1] ^ group_bits[0];
      digit_two[digit] <= (group_bits == 3'b100) || (group_bits == 3'b011);
      digit_negative[digit] <= group_bits[2] && !(group_bits[1] && group_bits[0]);
    end
  end

  // skew product
  assign multiplicand = PRODUCT_BITS'(signed'(negated_derivative));

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
    logic [PRODUCT_BITS-1:0] magnitude;

    assign magnitude = digit_one[digit] ? multiplicand : (digit_two[digit] ? multiplicand << 1 : '0);
    assign product_rows[digit] = (digit_negative[digit] ? ~magnitude : magnitude) << (2 * digit);
  end

  // sample, rounding constant and the plus one of every negative digit share
  // one row because their bits do not overlap
  always_comb begin
    constant_row = PRODUCT_BITS'(signed'(centre[1])) << SCALE;
    constant_row[SCALE-1] = 1'b1;
    for (int digit = 0; digit < DIGITS; digit++) begin
      constant_row[2*digit] = digit_negative[digit];
    end
  end

  assign product_rows[DIGITS] = constant_row;

  tic_quad_csa_tree #(
    .ROWS  (PRODUCT_ROWS),
    .WIDTH (PRODUCT_BITS)
  ) u_product_tree (
    .rows  (product_rows),
    .sum   (product_sum),
    .carry (product_carry)
  );

  // bits below the scale only matter through their carry
  assign lower_total = {1'b0, product_sum[SCALE-1:0]} + {1'b0, product_carry[SCALE-1:0]};

  always_ff @(posedge clk) begin
    upper_sum <= product_sum[PRODUCT_BITS-1:SCALE];
    upper_carry <= product_carry[PRODUCT_BITS-1:SCALE];
    lower_carry <= lower_total[SCALE];
    over_range_delay <= {over_range_delay[1:0], over_range};
    negative_delay <= {negative_delay[1:0], negative};
  end

  // upper add, saturate to 13 bits, over-range
  assign result = upper_sum + upper_carry + UPPER_BITS'(lower_carry);

  always_ff @(posedge clk) begin
    if (over_range_delay[2]) begin
      corrected <= negative_delay[2] ? 13'h1000 : 13'h0fff;
    end else if (result > 4095) begin
      corrected <= 13'h0fff;
    end else if (result < -4096) begin
      corrected <= 13'h1000;
    end else begin
      corrected <= result[OUT_BITS-1:0];
    end
  end

endmodule
