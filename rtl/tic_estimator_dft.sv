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

  // Each sum is held in three 12-bit parts, and the carry out of each part
  // reaches the next part one cycle later, so that no carry chain is longer
  // than 12 bits. Two 18-bit halves left a ripple carry of 36 gates that
  // missed setup where placement spread the adder along the band.
  localparam int PART = 12;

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

  // terms sign-extended to the width of the sums
  logic [35:0] real_term;
  logic [35:0] imag_term;

  assign real_term = 36'($signed(real_product));
  assign imag_term = 36'($signed(imag_product));

  // accumulation: lower, middle and upper parts with their pending carries
  logic [PART-1:0] real_lower;
  logic [PART-1:0] imag_lower;
  logic [PART-1:0] real_middle;
  logic [PART-1:0] imag_middle;
  logic [PART-1:0] real_upper;
  logic [PART-1:0] imag_upper;
  logic            real_lower_carry;
  logic            imag_lower_carry;
  logic            real_middle_carry;
  logic            imag_middle_carry;

  // A carry enters the next adder below its lowest bit, against a one there,
  // so that it rides the carry chain of a single adder. A restart drops the
  // carry that the previous bin left pending.
  logic [PART+1:0] real_middle_sum;
  logic [PART+1:0] imag_middle_sum;
  logic [PART:0]   real_upper_sum;
  logic [PART:0]   imag_upper_sum;

  assign real_middle_sum = {1'b0, real_middle & ~real_clear[23:12], 1'b1}
                         + {1'b0, real_term[23:12], real_lower_carry && !real_restart[1]};
  assign imag_middle_sum = {1'b0, imag_middle & ~imag_clear[23:12], 1'b1}
                         + {1'b0, imag_term[23:12], imag_lower_carry && !imag_restart[1]};
  assign real_upper_sum = {real_upper & ~real_clear[35:24], 1'b1}
                        + {real_term[35:24], real_middle_carry && !real_restart[2]};
  assign imag_upper_sum = {imag_upper & ~imag_clear[35:24], 1'b1}
                        + {imag_term[35:24], imag_middle_carry && !imag_restart[2]};

  always_ff @(posedge clk) begin
    {real_lower_carry, real_lower} <= {1'b0, real_lower & ~real_clear[11:0]} + {1'b0, real_term[11:0]};
    {imag_lower_carry, imag_lower} <= {1'b0, imag_lower & ~imag_clear[11:0]} + {1'b0, imag_term[11:0]};
    {real_middle_carry, real_middle} <= real_middle_sum[PART+1:1];
    {imag_middle_carry, imag_middle} <= imag_middle_sum[PART+1:1];
    real_upper <= real_upper_sum[PART:1];
    imag_upper <= imag_upper_sum[PART:1];
  end

  // The parts are copied one cycle after the last term, when the last carries
  // are still pending and the next bin may already have restarted the sums.
  // The lower carry is added to the middle part as it is copied, and the
  // middle carries to the upper part a cycle later, so that the carry flops
  // see only plain copies and stay beside their adders. The lower part lies
  // below the shifted result and is not copied.
  logic                    bin_pending;
  logic                    copy_pending;
  logic [PART-1:0]         real_upper_copy;
  logic [PART-1:0]         imag_upper_copy;
  logic [PART:0]           real_middle_copy;
  logic [PART:0]           imag_middle_copy;
  logic                    real_carry_copy;
  logic                    imag_carry_copy;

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
      real_middle_copy <= {1'b0, real_middle} + (PART + 1)'(real_lower_carry);
      imag_middle_copy <= {1'b0, imag_middle} + (PART + 1)'(imag_lower_carry);
      real_carry_copy <= real_middle_carry;
      imag_carry_copy <= imag_middle_carry;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_pending) begin
      real_shifted <= {real_upper_copy + PART'(real_carry_copy) + PART'(real_middle_copy[PART]),
                       real_middle_copy[PART-1:0]};
      imag_shifted <= {imag_upper_copy + PART'(imag_carry_copy) + PART'(imag_middle_copy[PART]),
                       imag_middle_copy[PART-1:0]};
    end
  end

endmodule
