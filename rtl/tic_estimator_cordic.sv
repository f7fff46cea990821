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

  logic signed [25:0] x;
  logic signed [25:0] y;
  logic [3:0]         step;
  logic               running;
  logic               rotate;

  // pre-rotation into the right half plane
  logic left_half;

  assign left_half = x_start[23];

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

  // two cycles per iteration, the shifted operands are registered before the add
  logic signed [25:0] x_shifted;
  logic signed [25:0] y_shifted;
  logic               y_negative;

  always_ff @(posedge clk) begin
    x_shifted <= x >>> step;
    y_shifted <= y >>> step;
    y_negative <= y[25];
  end

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      rotate <= 1'b0;
      step <= 4'd0;
      ready <= 1'b0;
    end else begin
      ready <= rotate && (step == 4'd15);
      if (load) begin
        running <= 1'b1;
        rotate <= 1'b0;
        step <= 4'd0;
      end else if (running) begin
        rotate <= !rotate;
        if (rotate) begin
          step <= step + 4'd1;
          if (step == 4'd15) begin
            running <= 1'b0;
          end
        end
      end
    end
  end

  // vectoring iterations
  always_ff @(posedge clk) begin
    if (load) begin
      if (left_half) begin
        x <= -26'(x_start);
        y <= -26'(y_start);
        angle <= 16'd32768;
      end else begin
        x <= 26'(x_start);
        y <= 26'(y_start);
        angle <= 16'd0;
      end
    end else if (rotate) begin
      if (y_negative) begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        angle <= angle - arctangent;
      end else begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        angle <= angle + arctangent;
      end
    end
  end

  assign magnitude = x[24:0];

endmodule
