module tic_exchange
  import tic_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_n,
  input  logic [3:0][LINK_BITS-1:0] xw_out,
  input  logic [3:0][LINK_BITS-1:0] xe_out,
  output logic [3:0][LINK_BITS-1:0] xw_in,
  output logic [3:0][LINK_BITS-1:0] xe_in
);

  localparam int VALID = LINK_BITS - 1;

  logic [2:0][VALID-1:0] east_link;
  logic [2:0][VALID-1:0] west_link;
  logic [VALID-1:0]      wrap_first;
  logic [VALID-1:0]      wrap_second;
  logic [2:0]            east_valid;
  logic [2:0]            west_valid;
  logic                  wrap_first_valid;
  logic                  wrap_second_valid;

  // neighbour links, one stage each way
  always_ff @(posedge clk_core) begin
    for (int q = 0; q < 3; q++) begin
      east_link[q] <= xe_out[q][VALID-1:0];
      west_link[q] <= xw_out[q+1][VALID-1:0];
    end
  end

  // Quad 0 needs the east lanes of quad 3 from the previous slot, so that link
  // has two stages. Quad 3 needs the west lanes of quad 0 from the next slot,
  // which is on the output of quad 0 in the cycle it is needed, so that link
  // has none and crosses the die in one cycle.
  always_ff @(posedge clk_core) begin
    wrap_first <= xe_out[3][VALID-1:0];
    wrap_second <= wrap_first;
  end

  // only the valid bits are reset, the samples mean nothing without them
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      east_valid <= 3'd0;
      west_valid <= 3'd0;
      wrap_first_valid <= 1'b0;
      wrap_second_valid <= 1'b0;
    end else begin
      for (int q = 0; q < 3; q++) begin
        east_valid[q] <= xe_out[q][VALID];
        west_valid[q] <= xw_out[q+1][VALID];
      end
      wrap_first_valid <= xe_out[3][VALID];
      wrap_second_valid <= wrap_first_valid;
    end
  end

  assign xw_in[0] = {wrap_second_valid, wrap_second};
  assign xe_in[3] = xw_out[0];

  for (genvar q = 0; q < 3; q++) begin : g_link
    assign xw_in[q+1] = {east_valid[q], east_link[q]};
    assign xe_in[q] = {west_valid[q], west_link[q]};
  end

endmodule
