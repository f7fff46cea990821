module tic_quad_trim
  import tic_pkg::*;
(
  input  logic                   clk,
  input  logic [SAMPLE_BITS-1:0] sample,
  input  logic [15:0]            offset,
  input  logic [15:0]            gain,
  output logic [TRIM_BITS-1:0]   trimmed
);

  localparam int DIFFERENCE_BITS = 17;
  localparam int PRODUCT_BITS = 33;
  localparam int ROWS = 17;
  localparam int SHIFT = 15;
  localparam int UPPER_BITS = PRODUCT_BITS - SHIFT;

  logic signed [DIFFERENCE_BITS-1:0] difference;
  logic [ROWS-1:0][PRODUCT_BITS-1:0] rows;
  logic [PRODUCT_BITS-1:0]           tree_sum;
  logic [PRODUCT_BITS-1:0]           tree_carry;
  logic [SHIFT:0]                    lower_total;
  logic [UPPER_BITS-1:0]             upper_sum;
  logic [UPPER_BITS-1:0]             upper_carry;
  logic                              lower_carry;
  logic signed [UPPER_BITS-1:0]      scaled;

  // subtract offset
  always_ff @(posedge clk) begin
    difference <= DIFFERENCE_BITS'(signed'(sample)) - DIFFERENCE_BITS'(signed'(offset));
  end

  // partial products over the unsigned gain, plus the rounding constant
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_row
    logic [PRODUCT_BITS-1:0] shifted;

    assign shifted = PRODUCT_BITS'(signed'(difference)) << bit_index;
    assign rows[bit_index] = gain[bit_index] ? shifted : '0;
  end

  assign rows[16] = PRODUCT_BITS'(1) << 14;

  tic_quad_csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (PRODUCT_BITS)
  ) u_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  // bits below the shift only matter through their carry
  assign lower_total = {1'b0, tree_sum[SHIFT-1:0]} + {1'b0, tree_carry[SHIFT-1:0]};

  always_ff @(posedge clk) begin
    upper_sum <= tree_sum[PRODUCT_BITS-1:SHIFT];
    upper_carry <= tree_carry[PRODUCT_BITS-1:SHIFT];
    lower_carry <= lower_total[SHIFT];
  end

  // upper add, saturate to 14 bits
  assign scaled = upper_sum + upper_carry + UPPER_BITS'(lower_carry);

  always_ff @(posedge clk) begin
    if (scaled > 18'sd8191) begin
      trimmed <= 14'h1fff;
    end else if (scaled < -18'sd8192) begin
      trimmed <= 14'h2000;
    end else begin
      trimmed <= scaled[13:0];
    end
  end

endmodule
