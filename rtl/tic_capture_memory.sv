module tic_capture_memory (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  output logic [47:0] read_data
);

  logic [47:0] macro_data;
  logic [47:0] write_held;

  // A_DIN needs about 1.0 ns of hold at the slow corner, more than the
  // block's skew limit lets the macro's clock lead by. The word passes a
  // latch that is open while the clock is low and shut while it is high, so
  // the macro takes the same word at the same edge and A_DIN holds for half
  // a cycle after it.
  always_latch begin
    if (!clk) begin
      write_held = write_data;
    end
  end

  // bist port unused, every write is a full word
  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_held),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  // nothing may sit between the macro pins and this register, because the
  // clock-to-output of the macro uses most of the cycle at the slow corner
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
