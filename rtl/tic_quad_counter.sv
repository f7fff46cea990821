module tic_quad_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        count_event,
  output logic [15:0] count
);

  // The clear is decoded from the request late in the cycle, so the counted
  // value is kept as its own net and the clear selects only at the end.
  (* keep *) logic [15:0] counted;

  assign counted = (count_event && count != 16'hffff) ? count + 16'd1 : count;

  // a clear in the cycle of an event keeps that event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= {15'd0, count_event};
    end else begin
      count <= counted;
    end
  end

endmodule
