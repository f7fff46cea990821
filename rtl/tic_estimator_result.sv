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

  typedef enum logic [3:0] {
    IDLE,
    VECTOR,
    SETTLE,
    GAIN_LOAD,
    GAIN_DIVIDE,
    SKEW_LOAD,
    SKEW_DIVIDE,
    SKEW_WRITE,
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

  // offset from the mean
  logic signed [20:0] sum_rounded;

  assign sum_rounded = sum + 21'sd256;

  always_ff @(posedge clk) begin
    if (sum_ready) begin
      offset <= 16'(sum_rounded >>> 9);
    end
  end

  // The divider operands are formed by registered stages that run all the
  // time. The sequence waits in SETTLE until the last of them has passed the
  // magnitude, the angle and the reference taken in VECTOR.
  localparam int SETTLE_CYCLES = 4;

  logic        magnitude_low;
  logic [15:0] phase_difference;
  logic [15:0] phase_error;
  logic [15:0] phase_size;
  logic        phase_negative;
  logic [13:0] gain_low;
  logic [25:0] gain_upper;

  always_ff @(posedge clk) begin
    magnitude_low <= magnitude[24:8] < {1'b0, magnitude_min};

    // phase difference to sub-ADC 0 less the nominal step
    phase_difference <= angle - reference_angle;
    phase_error <= phase_difference - nominal;
    phase_size <= phase_error[15] ? -phase_error : phase_error;
    phase_negative <= phase_error[15];

    // gain numerator M0 * 2^15 + Mi / 2, in two halves
    gain_low <= {1'b0, reference_magnitude[12:0]} + {5'd0, magnitude[24:16]};
    gain_upper <= {13'(reference_magnitude[24:13]) + 13'(gain_low[13]), gain_low[12:0]};
  end

  // numerators, gain M0 * 2^15 + Mi / 2 and skew 4096 * |DP| + K / 2
  logic        gain_operands;
  logic [24:0] numerator_high;
  logic [15:0] numerator_low;
  logic [24:0] divisor;

  assign numerator_high = gain_operands ? gain_upper[25:1] : {13'd0, phase_size[15:4]};
  assign numerator_low = gain_operands ? {gain_upper[0], magnitude[15:1]} : {phase_size[3:0], tone[12:1]};
  assign divisor = gain_operands ? magnitude : {12'd0, tone};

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

  // skew with the sign of the phase, registered from the quotient as it stands
  logic        skew_wide;
  logic [15:0] skew_value;

  always_ff @(posedge clk) begin
    skew_wide <= divider_overflow || quotient[15];
    skew_value <= phase_negative ? -quotient : quotient;
  end

  // sequence per sub-ADC
  logic [2:0] settle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      cause_set <= 3'd0;
      pass_done <= 1'b0;
      cfg_req <= 1'b0;
    end else begin
      cause_set <= 3'd0;
      pass_done <= 1'b0;
      cfg_req <= 1'b0;
      if (pass_start) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (bin_ready) begin
              state <= VECTOR;
            end
          end
          VECTOR: begin
            if (cordic_ready) begin
              cfg_req <= write_pass;
              state <= SETTLE;
            end
          end
          SETTLE: begin
            if (settle_count == 3'd0) begin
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
              state <= SKEW_LOAD;
            end
          end
          SKEW_LOAD: begin
            state <= SKEW_DIVIDE;
          end
          SKEW_DIVIDE: begin
            if (divider_ready) begin
              state <= SKEW_WRITE;
            end
          end
          SKEW_WRITE: begin
            cause_set[4] <= !write_pass && skew_wide;
            cfg_req <= write_pass;
            state <= NEXT;
          end
          default: begin
            pass_done <= (adc == 4'd15);
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // datapath of the sequence, no reset needed
  always_ff @(posedge clk) begin
    if (pass_start) begin
      adc <= 4'd0;
      nominal <= 16'd0;
    end else begin
      case (state)
        VECTOR: begin
          if (cordic_ready) begin
            if (adc == 4'd0) begin
              reference_magnitude <= magnitude;
              reference_angle <= angle;
            end
            cfg_quad <= adc[3:2];
            cfg_addr <= {1'b0, adc[1:0], 3'd0};
            cfg_wdata <= offset;
            settle_count <= 3'(SETTLE_CYCLES - 1);
          end
        end
        SETTLE: begin
          settle_count <= settle_count - 3'd1;
          gain_operands <= !magnitude_low;
        end
        GAIN_DIVIDE: begin
          if (divider_ready) begin
            cfg_addr <= {1'b0, adc[1:0], 3'd1};
            cfg_wdata <= quotient;
            gain_operands <= 1'b0;
          end
        end
        SKEW_WRITE: begin
          cfg_addr <= {1'b0, adc[1:0], 3'd2};
          cfg_wdata <= skew_value;
        end
        NEXT: begin
          adc <= adc + 4'd1;
          nominal <= nominal + {tone, 3'd0};
        end
        default: begin
        end
      endcase
    end
  end

endmodule
