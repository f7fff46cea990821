module tic_estimator_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic signed [23:0] x_start,
  input  logic signed [23:0] y_start,
  output logic               ready,
  output logic [24:0]        magnitude,
  output logic [15:0]        angle
);

  localparam int LOW_BITS = 13;

  logic signed [25:0] x;
  logic signed [25:0] y;
  logic [4:0]         iteration;
  logic [3:0]         step;
  logic [1:0]         phase;
  logic               running;

  // Iteration 0 is the pre-rotation into the right half plane, iterations 1
  // to 16 are the vectoring steps 0 to 15. Each takes three cycles: the
  // operands are formed, then the low and the high half of both sums are
  // added, so that no carry runs through more than 13 bits in a cycle.
  localparam logic [1:0] FORM = 2'd0;
  localparam logic [1:0] LOW = 2'd1;
  localparam logic [1:0] HIGH = 2'd2;

  assign step = iteration[3:0] - 4'd1;

  // arctangent of 2^-step in units of 2*pi/65536
  logic [15:0] arctangent;

  always_comb begin
    case (step)
      4'd0:    arctangent = 16'd8192;
      4'd1:    arctangent = 16'd4836;
      4'd2:    arctangent = 16'd2555;
      4'd3:    arctangent = 16'd1297;
      4'd4:    arctangent = 16'd651;
      4'd5:    arctangent = 16'd326;
      4'd6:    arctangent = 16'd163;
      4'd7:    arctangent = 16'd81;
      4'd8:    arctangent = 16'd41;
      4'd9:    arctangent = 16'd20;
      4'd10:   arctangent = 16'd10;
      4'd11:   arctangent = 16'd5;
      4'd12:   arctangent = 16'd3;
      4'd13:   arctangent = 16'd1;
      4'd14:   arctangent = 16'd1;
      default: arctangent = 16'd0;
    endcase
  end

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      iteration <= 5'd0;
      phase <= FORM;
      ready <= 1'b0;
    end else begin
      ready <= running && (phase == HIGH) && (iteration == 5'd16);
      if (load) begin
        running <= 1'b1;
        iteration <= 5'd0;
        phase <= FORM;
      end else if (running) begin
        if (phase == HIGH) begin
          phase <= FORM;
          iteration <= iteration + 5'd1;
          if (iteration == 5'd16) begin
            running <= 1'b0;
          end
        end else begin
          phase <= phase + 2'd1;
        end
      end
    end
  end

  // Operands. A subtraction adds the inverted operand with a carry in, and
  // the pre-rotation adds the inverted value to zero when X is negative.
  logic               left_half;
  logic               clear_base;
  logic signed [25:0] x_addend;
  logic signed [25:0] y_addend;
  logic               x_carry;
  logic               y_carry;
  logic               x_low_carry;
  logic               y_low_carry;
  logic               y_negative;

  assign y_negative = y[25];

  always_ff @(posedge clk) begin
    if (load) begin
      left_half <= x_start[23];
    end

    if (running && phase == FORM) begin
      if (iteration == 5'd0) begin
        clear_base <= 1'b1;
        x_addend <= left_half ? ~x : x;
        y_addend <= left_half ? ~y : y;
        x_carry <= left_half;
        y_carry <= left_half;
      end else begin
        clear_base <= 1'b0;
        x_addend <= y_negative ? ~(y >>> step) : (y >>> step);
        y_addend <= y_negative ? (x >>> step) : ~(x >>> step);
        x_carry <= y_negative;
        y_carry <= !y_negative;
      end
    end
  end

  // sums in two halves
  logic [LOW_BITS:0]          x_low_sum;
  logic [LOW_BITS:0]          y_low_sum;
  logic [25-LOW_BITS:0]       x_high_sum;
  logic [25-LOW_BITS:0]       y_high_sum;
  logic [LOW_BITS-1:0]        x_low_base;
  logic [LOW_BITS-1:0]        y_low_base;
  logic [25-LOW_BITS:0]       x_high_base;
  logic [25-LOW_BITS:0]       y_high_base;

  assign x_low_base = clear_base ? '0 : x[LOW_BITS-1:0];
  assign y_low_base = clear_base ? '0 : y[LOW_BITS-1:0];
  assign x_high_base = clear_base ? '0 : x[25:LOW_BITS];
  assign y_high_base = clear_base ? '0 : y[25:LOW_BITS];

  assign x_low_sum = {1'b0, x_low_base} + {1'b0, x_addend[LOW_BITS-1:0]} + (LOW_BITS+1)'(x_carry);
  assign y_low_sum = {1'b0, y_low_base} + {1'b0, y_addend[LOW_BITS-1:0]} + (LOW_BITS+1)'(y_carry);
  assign x_high_sum = x_high_base + x_addend[25:LOW_BITS] + (26-LOW_BITS)'(x_low_carry);
  assign y_high_sum = y_high_base + y_addend[25:LOW_BITS] + (26-LOW_BITS)'(y_low_carry);

  // The low half is written a cycle before the high half. Nothing reads X or
  // Y between the two, since the operands were formed before either.
  logic [LOW_BITS-1:0] x_low_result;
  logic [LOW_BITS-1:0] y_low_result;

  always_ff @(posedge clk) begin
    if (load) begin
      x <= 26'(x_start);
      y <= 26'(y_start);
    end else if (running && phase == LOW) begin
      x_low_result <= x_low_sum[LOW_BITS-1:0];
      y_low_result <= y_low_sum[LOW_BITS-1:0];
      x_low_carry <= x_low_sum[LOW_BITS];
      y_low_carry <= y_low_sum[LOW_BITS];
    end else if (running && phase == HIGH) begin
      x <= {x_high_sum, x_low_result};
      y <= {y_high_sum, y_low_result};
    end
  end

  // angle
  always_ff @(posedge clk) begin
    if (load) begin
      angle <= x_start[23] ? 16'd32768 : 16'd0;
    end else if (running && phase == FORM && iteration != 5'd0) begin
      if (y_negative) begin
        angle <= angle - arctangent;
      end else begin
        angle <= angle + arctangent;
      end
    end
  end

  assign magnitude = x[24:0];

endmodule
