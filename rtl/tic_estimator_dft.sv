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
  logic               real_restart;
  logic               imag_restart;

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

  // one restart flag for each sum, kept apart so that neither has to reach both
  (* keep *) always_ff @(posedge clk) begin
    real_restart <= product_valid && product_first;
  end

  (* keep *) always_ff @(posedge clk) begin
    imag_restart <= product_valid && product_first;
  end

  // accumulation
  logic signed [35:0] real_part;
  logic signed [35:0] imag_part;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_ready <= 1'b0;
    end else begin
      bin_ready <= term_valid && term_last;
    end
  end

  always_ff @(posedge clk) begin
    real_part <= (real_restart ? 36'sd0 : real_part) + 36'(real_product);
    imag_part <= (imag_restart ? 36'sd0 : imag_part) + 36'(imag_product);
  end

  assign real_shifted = real_part[35:12];
  assign imag_shifted = imag_part[35:12];

endmodule
