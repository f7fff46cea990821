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

  logic signed [DIFFERENCE_BITS-1:0] difference;
  logic [ROWS-1:0][PRODUCT_BITS-1:0] rows;
  logic [PRODUCT_BITS-1:0]           tree_sum;
  logic [PRODUCT_BITS-1:0]           tree_carry;
  logic [PRODUCT_BITS-1:0]           stage_sum;
  logic [PRODUCT_BITS-1:0]           stage_carry;
  logic [PRODUCT_BITS-1:0]           total;
  logic signed [17:0]                scaled;

  // subtract offset
  assign difference = DIFFERENCE_BITS'(signed'(sample)) - DIFFERENCE_BITS'(signed'(offset));

  // partial products over the unsigned gain, plus the rounding constant
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_row
    logic [PRODUCT_BITS-1:0] shifted;

    assign shifted = PRODUCT_BITS'(difference) << bit_index;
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

  always_ff @(posedge clk) begin
    stage_sum <= tree_sum;
    stage_carry <= tree_carry;
  end

  // final add, shift by 15, saturate to 14 bits
  assign total = stage_sum + stage_carry;
  assign scaled = 18'(signed'(total) >>> 15);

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
