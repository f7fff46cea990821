module tic_estimator_dft (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sample_valid,
  input  logic               sample_first,
  input  logic               sample_last,
  input  logic signed [11:0] sample,
  input  logic [8:0]         phase,
  output logic               sum_ready,
  output logic signed [20:0] sum,
  output logic               bin_ready,
  output logic signed [23:0] real_shifted,
  output logic signed [23:0] imag_shifted
);

  // twiddle lookup
  logic [14:0] cos_magnitude;
  logic        cos_negative;
  logic [14:0] sin_magnitude;
  logic        sin_negative;

  tic_estimator_twiddle u_twiddle (
    .phase         (phase),
    .cos_magnitude (cos_magnitude),
    .cos_negative  (cos_negative),
    .sin_magnitude (sin_magnitude),
    .sin_negative  (sin_negative)
  );

  // the sign of each term is moved onto the sample, so the weights stay
  // unsigned, and the imaginary part takes -sin
  logic signed [12:0] sample_wide;
  logic signed [12:0] sample_negated;

  assign sample_wide = 13'(sample);
  assign sample_negated = -sample_wide;

  logic               lookup_valid;
  logic               lookup_first;
  logic               lookup_last;
  logic signed [12:0] real_sample;
  logic signed [12:0] imag_sample;
  logic [14:0]        real_weight;
  logic [14:0]        imag_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      sum_ready <= 1'b0;
    end else begin
      lookup_valid <= sample_valid;
      sum_ready <= sample_valid && sample_last;
    end
  end

  always_ff @(posedge clk) begin
    lookup_first <= sample_first;
    lookup_last <= sample_last;
    real_sample <= cos_negative ? sample_negated : sample_wide;
    imag_sample <= sin_negative ? sample_wide : sample_negated;
    real_weight <= cos_magnitude;
    imag_weight <= sin_magnitude;
  end

  // sample sum
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      if (sample_first) begin
        sum <= 21'(sample);
      end else begin
        sum <= sum + 21'(sample);
      end
    end
  end

  // products in two halves of the weight
  logic signed [19:0] real_high;
  logic signed [19:0] real_low;
  logic signed [19:0] imag_high;
  logic signed [19:0] imag_low;
  logic               product_valid;
  logic               product_first;
  logic               product_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= lookup_first;
    product_last <= lookup_last;
    real_high <= real_sample * $signed({1'b0, real_weight[14:8]});
    real_low <= real_sample * $signed({1'b0, real_weight[7:0]});
    imag_high <= imag_sample * $signed({1'b0, imag_weight[14:8]});
    imag_low <= imag_sample * $signed({1'b0, imag_weight[7:0]});
  end

  // products combined, zero outside the stream so that the sums need no enable
  logic signed [27:0] real_product;
  logic signed [27:0] imag_product;
  logic               term_valid;
  logic               term_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_last <= product_last;
    real_product <= product_valid ? (28'(real_high) <<< 8) + 28'(real_low) : 28'sd0;
    imag_product <= product_valid ? (28'(imag_high) <<< 8) + 28'(imag_low) : 28'sd0;
  end

  // Each sum is held as a lower and an upper half, and the carry out of the
  // lower half reaches the upper half one cycle later to halve the carry chain.
  localparam int LOWER = 18;
  localparam int UPPER = 36 - LOWER;

  // Each quarter of a sum has its own restart flag to keep the fanout off the
  // carry chain. The copies sit in separate kept blocks, because synthesis
  // merges equal flops that share a block, even with keep on the signal.
  logic [3:0] real_restart;
  logic [3:0] imag_restart;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_restart
    (* keep *) always_ff @(posedge clk) begin
      real_restart[quarter] <= product_valid && product_first;
    end

    (* keep *) always_ff @(posedge clk) begin
      imag_restart[quarter] <= product_valid && product_first;
    end
  end

  logic [35:0] real_clear;
  logic [35:0] imag_clear;

  assign real_clear = {{9{real_restart[3]}}, {9{real_restart[2]}}, {9{real_restart[1]}}, {9{real_restart[0]}}};
  assign imag_clear = {{9{imag_restart[3]}}, {9{imag_restart[2]}}, {9{imag_restart[1]}}, {9{imag_restart[0]}}};

  // accumulation
  logic [LOWER-1:0]        real_lower;
  logic [LOWER-1:0]        imag_lower;
  logic                    real_carry;
  logic                    imag_carry;
  logic signed [UPPER-1:0] real_upper;
  logic signed [UPPER-1:0] imag_upper;

  // The carry enters the upper adder below its lowest bit, against a one
  // there, so that it rides the carry chain of a single adder.
  logic [UPPER:0] real_upper_sum;
  logic [UPPER:0] imag_upper_sum;

  assign real_upper_sum = {real_upper & ~real_clear[35:LOWER], 1'b1}
                        + {UPPER'($signed(real_product[27:LOWER])), real_carry && !real_restart[2]};
  assign imag_upper_sum = {imag_upper & ~imag_clear[35:LOWER], 1'b1}
                        + {UPPER'($signed(imag_product[27:LOWER])), imag_carry && !imag_restart[2]};

  always_ff @(posedge clk) begin
    {real_carry, real_lower} <= {1'b0, real_lower & ~real_clear[LOWER-1:0]} + {1'b0, real_product[LOWER-1:0]};
    {imag_carry, imag_lower} <= {1'b0, imag_lower & ~imag_clear[LOWER-1:0]} + {1'b0, imag_product[LOWER-1:0]};
    real_upper <= real_upper_sum[UPPER:1];
    imag_upper <= imag_upper_sum[UPPER:1];
  end

  // The parts are copied one cycle after the last term, when the last carry
  // is still pending and the next bin may already have restarted the sums.
  // The carry is added to the copy a cycle later, so that the carry flops
  // see only plain copies and stay beside their adders.
  logic                    bin_pending;
  logic                    copy_pending;
  logic signed [UPPER-1:0] real_upper_copy;
  logic signed [UPPER-1:0] imag_upper_copy;
  logic                    real_carry_copy;
  logic                    imag_carry_copy;
  logic [LOWER-13:0]       real_lower_copy;
  logic [LOWER-13:0]       imag_lower_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_pending <= 1'b0;
      copy_pending <= 1'b0;
      bin_ready <= 1'b0;
    end else begin
      bin_pending <= term_valid && term_last;
      copy_pending <= bin_pending;
      bin_ready <= copy_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_pending) begin
      real_upper_copy <= real_upper;
      imag_upper_copy <= imag_upper;
      real_carry_copy <= real_carry;
      imag_carry_copy <= imag_carry;
      real_lower_copy <= real_lower[LOWER-1:12];
      imag_lower_copy <= imag_lower[LOWER-1:12];
    end
  end

  always_ff @(posedge clk) begin
    if (copy_pending) begin
      real_shifted <= {real_upper_copy + UPPER'(real_carry_copy), real_lower_copy};
      imag_shifted <= {imag_upper_copy + UPPER'(imag_carry_copy), imag_lower_copy};
    end
  end

endmodule
