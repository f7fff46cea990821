module tic_estimator_result (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pass_start,
  input  logic               write_pass,
  input  logic [12:0]        tone,
  input  logic [15:0]        magnitude_min,
  input  logic               sum_ready,
  input  logic signed [20:0] sum,
  input  logic               bin_ready,
  input  logic signed [23:0] real_shifted,
  input  logic signed [23:0] imag_shifted,
  output logic [4:2]         cause_set,
  output logic               pass_done,
  output logic               cfg_req,
  output logic [1:0]         cfg_quad,
  output logic [5:0]         cfg_addr,
  output logic [15:0]        cfg_wdata
);

  typedef enum logic [2:0] {
    IDLE,
    VECTOR,
    GAIN_LOAD,
    GAIN_DIVIDE,
    SKEW_LOAD,
    SKEW_DIVIDE,
    NEXT
  } state_t;

  state_t state;

  logic [3:0]  adc;
  logic [15:0] nominal;
  logic [15:0] offset;
  logic [24:0] reference_magnitude;
  logic [15:0] reference_angle;

  // magnitude and phase
  logic        cordic_ready;
  logic [24:0] magnitude;
  logic [15:0] angle;

  tic_estimator_cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (bin_ready),
    .x_start   (real_shifted),
    .y_start   (imag_shifted),
    .ready     (cordic_ready),
    .magnitude (magnitude),
    .angle     (angle)
  );

  logic magnitude_low;

  assign magnitude_low = magnitude[24:8] < {1'b0, magnitude_min};

  // offset from the mean
  logic signed [20:0] sum_rounded;

  assign sum_rounded = sum + 21'sd256;

  always_ff @(posedge clk) begin
    if (sum_ready) begin
      offset <= 16'(sum_rounded >>> 9);
    end
  end

  // phase difference to sub-ADC 0 less the nominal step
  logic [15:0] phase_error;
  logic [15:0] phase_size;

  assign phase_error = angle - reference_angle - nominal;
  assign phase_size = phase_error[15] ? -phase_error : phase_error;

  // numerators, gain M0 * 2^15 + Mi / 2 and skew 4096 * |DP| + K / 2
  logic [25:0] gain_upper;
  logic [24:0] numerator_high;
  logic [15:0] numerator_low;
  logic [24:0] divisor;

  assign gain_upper = {1'b0, reference_magnitude} + {17'd0, magnitude[24:16]};

  logic        gain_load;

  assign gain_load = (state == GAIN_LOAD);
  assign numerator_high = gain_load ? gain_upper[25:1] : {13'd0, phase_size[15:4]};
  assign numerator_low = gain_load ? {gain_upper[0], magnitude[15:1]} : {phase_size[3:0], tone[12:1]};

  assign divisor = (state == SKEW_LOAD) ? {12'd0, tone} : magnitude;

  logic        divider_load;
  logic        divider_ready;
  logic        divider_overflow;
  logic [15:0] quotient;

  assign divider_load = (state == GAIN_LOAD) || (state == SKEW_LOAD);

  tic_estimator_divider u_divider (
    .clk            (clk),
    .rst_n          (rst_n),
    .load           (divider_load),
    .numerator_high (numerator_high),
    .numerator_low  (numerator_low),
    .divisor        (divisor),
    .ready          (divider_ready),
    .overflow       (divider_overflow),
    .quotient       (quotient)
  );

  logic skew_wide;

  assign skew_wide = divider_overflow || quotient[15];

  // sequence per sub-ADC
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      adc <= 4'd0;
      nominal <= 16'd0;
      cause_set <= 3'd0;
      pass_done <= 1'b0;
      cfg_req <= 1'b0;
      cfg_quad <= 2'd0;
      cfg_addr <= 6'd0;
      cfg_wdata <= 16'd0;
      reference_magnitude <= 25'd0;
      reference_angle <= 16'd0;
    end else begin
      cause_set <= 3'd0;
      pass_done <= 1'b0;
      cfg_req <= 1'b0;
      if (pass_start) begin
        state <= IDLE;
        adc <= 4'd0;
        nominal <= 16'd0;
      end else begin
        case (state)
          IDLE: begin
            if (bin_ready) begin
              state <= VECTOR;
            end
          end
          VECTOR: begin
            if (cordic_ready) begin
              if (adc == 4'd0) begin
                reference_magnitude <= magnitude;
                reference_angle <= angle;
              end
              cfg_req <= write_pass;
              cfg_quad <= adc[3:2];
              cfg_addr <= {1'b0, adc[1:0], 3'd0};
              cfg_wdata <= offset;
              // a magnitude below the threshold is never divided by, the skew is still checked
              if (magnitude_low) begin
                cause_set[2] <= !write_pass;
                state <= SKEW_LOAD;
              end else begin
                state <= GAIN_LOAD;
              end
            end
          end
          GAIN_LOAD: begin
            state <= GAIN_DIVIDE;
          end
          GAIN_DIVIDE: begin
            if (divider_ready) begin
              cause_set[3] <= !write_pass && divider_overflow;
              cfg_req <= write_pass;
              cfg_addr <= {1'b0, adc[1:0], 3'd1};
              cfg_wdata <= quotient;
              state <= SKEW_LOAD;
            end
          end
          SKEW_LOAD: begin
            state <= SKEW_DIVIDE;
          end
          SKEW_DIVIDE: begin
            if (divider_ready) begin
              cause_set[4] <= !write_pass && skew_wide;
              cfg_req <= write_pass;
              cfg_addr <= {1'b0, adc[1:0], 3'd2};
              cfg_wdata <= phase_error[15] ? -quotient : quotient;
              state <= NEXT;
            end
          end
          default: begin
            adc <= adc + 4'd1;
            nominal <= nominal + {tone, 3'd0};
            pass_done <= (adc == 4'd15);
            state <= IDLE;
          end
        endcase
      end
    end
  end

endmodule
