module tic_quad_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        count_event,
  output logic [15:0] count
);

  // a clear in the cycle of an event keeps that event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= {15'd0, count_event};
    end else if (count_event && count != 16'hffff) begin
      count <= count + 16'd1;
    end
  end

endmodule
