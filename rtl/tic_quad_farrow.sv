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
  localparam int DERIVATIVE_ROWS = HALF * TAP_BITS;
  localparam int DERIVATIVE_BITS = DIFFERENCE_BITS + TAP_BITS + 1;
  localparam int PRODUCT_BITS = DERIVATIVE_BITS + 17;
  localparam int DIGITS = 8;
  localparam int PRODUCT_ROWS = DIGITS + 1;
  localparam int SCALE = 23;

  logic [DERIVATIVE_ROWS-1:0][DERIVATIVE_BITS-1:0] derivative_rows;
  logic [DERIVATIVE_BITS-1:0]                      derivative_sum;
  logic [DERIVATIVE_BITS-1:0]                      derivative_carry;
  logic [DERIVATIVE_BITS-1:0]                      held_sum;
  logic [DERIVATIVE_BITS-1:0]                      held_carry;
  logic [DERIVATIVE_BITS-1:0]                      negated_derivative;
  logic [PRODUCT_BITS-1:0]                         multiplicand;
  logic [TRIM_BITS-1:0]                            centre;
  logic [16:0]                                     skew_bits;
  logic [DIGITS-1:0]                               digit_negative;
  logic [PRODUCT_ROWS-1:0][PRODUCT_BITS-1:0]       product_rows;
  logic [PRODUCT_BITS-1:0]                         constant_row;
  logic [PRODUCT_BITS-1:0]                         product_sum;
  logic [PRODUCT_BITS-1:0]                         product_carry;
  logic [PRODUCT_BITS-1:0]                         stage_sum;
  logic [PRODUCT_BITS-1:0]                         stage_carry;
  logic [PRODUCT_BITS-1:0]                         total;
  logic signed [PRODUCT_BITS-SCALE-1:0]            result;
  logic [1:0]                                      over_range_delay;
  logic [1:0]                                      negative_delay;

  // negated derivative, one row per tap bit
  // derivative_tap is used as data rather than in a parameter because icarus
  // cannot fold its table at elaboration, synthesis removes the zero rows
  for (genvar k = 1; k <= HALF; k++) begin : g_tap
    logic signed [DIFFERENCE_BITS-1:0] difference;
    logic [TAP_BITS-1:0]               magnitude;
    logic                              negative_tap;

    assign negative_tap = derivative_tap(k) < 0;
    assign magnitude = TAP_BITS'(negative_tap ? -derivative_tap(k) : derivative_tap(k));
    assign difference = negative_tap
                      ? DIFFERENCE_BITS'(signed'(window[HALF+k])) - DIFFERENCE_BITS'(signed'(window[HALF-k]))
                      : DIFFERENCE_BITS'(signed'(window[HALF-k])) - DIFFERENCE_BITS'(signed'(window[HALF+k]));

    for (genvar bit_index = 0; bit_index < TAP_BITS; bit_index++) begin : g_bit
      assign derivative_rows[(k-1)*TAP_BITS+bit_index] = magnitude[bit_index] ? DERIVATIVE_BITS'(difference) << bit_index : '0;
    end
  end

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
    centre <= window[HALF];
  end

  // skew product, radix-4 booth digits of the skew
  assign negated_derivative = held_sum + held_carry;
  assign multiplicand = PRODUCT_BITS'(signed'(negated_derivative));
  assign skew_bits = {skew, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]              group_bits;
    logic                    one;
    logic                    two;
    logic [PRODUCT_BITS-1:0] magnitude;

    assign group_bits = skew_bits[2*digit+2:2*digit];
    assign one = group_bits[1] ^ group_bits[0];
    assign two = (group_bits == 3'b100) || (group_bits == 3'b011);
    assign digit_negative[digit] = group_bits[2] && !(group_bits[1] && group_bits[0]);
    assign magnitude = one ? multiplicand : (two ? multiplicand << 1 : '0);
    assign product_rows[digit] = (digit_negative[digit] ? ~magnitude : magnitude) << (2 * digit);
  end

  // sample, rounding constant and the plus one of every negative digit share
  // one row because their bits do not overlap
  always_comb begin
    constant_row = PRODUCT_BITS'(signed'(centre)) << SCALE;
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

  always_ff @(posedge clk) begin
    stage_sum <= product_sum;
    stage_carry <= product_carry;
    over_range_delay <= {over_range_delay[0], over_range};
    negative_delay <= {negative_delay[0], negative};
  end

  // sum, round, saturate to 13 bits, over-range
  assign total = stage_sum + stage_carry;
  assign result = (PRODUCT_BITS - SCALE)'(signed'(total) >>> SCALE);

  always_ff @(posedge clk) begin
    if (over_range_delay[1]) begin
      corrected <= negative_delay[1] ? 13'h1000 : 13'h0fff;
    end else if (result > 4095) begin
      corrected <= 13'h0fff;
    end else if (result < -4096) begin
      corrected <= 13'h1000;
    end else begin
      corrected <= result[OUT_BITS-1:0];
    end
  end

endmodule
