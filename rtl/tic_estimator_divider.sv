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

  logic [26:0] remainder;
  logic [24:0] divisor_held;
  logic [4:0]  step;
  logic        running;
  logic        first_step;

  // the first step only compares, any quotient of 2^16 or more shows there
  logic [26:0] partial;
  logic [27:0] trial;
  logic        fits;

  assign partial = first_step ? remainder : {remainder[25:0], quotient[15]};
  assign trial = {1'b0, partial} - {3'b000, divisor_held};
  assign fits = !trial[27];

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= 5'd0;
      first_step <= 1'b0;
      ready <= 1'b0;
    end else begin
      first_step <= load;
      ready <= running && (step == 5'd16);
      if (load) begin
        running <= 1'b1;
        step <= 5'd0;
      end else if (running) begin
        step <= step + 5'd1;
        if (step == 5'd16) begin
          running <= 1'b0;
        end
      end
    end
  end

  // restoring division, numerator bits enter as quotient bits leave
  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= {2'b00, numerator_high};
      divisor_held <= divisor;
      quotient <= numerator_low;
      overflow <= 1'b0;
    end else if (running) begin
      if (first_step) begin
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
