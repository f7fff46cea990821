module tic_estimator_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [24:0] numerator_high,
  input  logic [15:0] numerator_low,
  input  logic [24:0] divisor,
  output logic        ready,
  output logic        overflow,
  output logic [15:0] quotient
);

  localparam int LOW_BITS = 14;

  logic [26:0] remainder;
  logic [24:0] divisor_held;
  logic [4:0]  step;
  logic [1:0]  phase;
  logic        running;

  // Every step takes three cycles, the low and the high half of the trial
  // subtraction and then the choice, so that no borrow runs through more
  // than 14 bits in a cycle. The first step only compares, any quotient of
  // 2^16 or more shows there.
  localparam logic [1:0] LOW = 2'd0;
  localparam logic [1:0] HIGH = 2'd1;
  localparam logic [1:0] CHOOSE = 2'd2;

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= 5'd0;
      phase <= LOW;
      ready <= 1'b0;
    end else begin
      ready <= running && (phase == CHOOSE) && (step == 5'd16);
      if (load) begin
        running <= 1'b1;
        step <= 5'd0;
        phase <= LOW;
      end else if (running) begin
        if (phase == CHOOSE) begin
          phase <= LOW;
          step <= step + 5'd1;
          if (step == 5'd16) begin
            running <= 1'b0;
          end
        end else begin
          phase <= phase + 2'd1;
        end
      end
    end
  end

  // trial subtraction, numerator bits enter as quotient bits leave
  logic [26:0]         partial;
  logic [LOW_BITS:0]   low_trial;
  logic [27-LOW_BITS:0] high_trial;
  logic [LOW_BITS-1:0] low_difference;
  logic                low_borrow;
  logic [27:0]         trial;

  assign partial = (step == 5'd0) ? remainder : {remainder[25:0], quotient[15]};
  assign low_trial = {1'b0, partial[LOW_BITS-1:0]} - {1'b0, divisor_held[LOW_BITS-1:0]};
  assign high_trial = {1'b0, partial[26:LOW_BITS]} - {3'b000, divisor_held[24:LOW_BITS]} - (28-LOW_BITS)'(low_borrow);

  always_ff @(posedge clk) begin
    if (running && phase == LOW) begin
      low_difference <= low_trial[LOW_BITS-1:0];
      low_borrow <= low_trial[LOW_BITS];
    end
    if (running && phase == HIGH) begin
      trial <= {high_trial, low_difference};
    end
  end

  // restoring choice
  logic fits;

  assign fits = !trial[27];

  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= {2'b00, numerator_high};
      divisor_held <= divisor;
      quotient <= numerator_low;
      overflow <= 1'b0;
    end else if (running && phase == CHOOSE) begin
      if (step == 5'd0) begin
        overflow <= fits;
      end else begin
        quotient <= {quotient[14:0], fits};
        if (fits) begin
          remainder <= trial[26:0];
        end else begin
          remainder <= partial;
        end
      end
    end
  end

endmodule
