module tic_output (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic [3:0][51:0] out_data,
  input  logic [3:0]       out_valid,
  input  logic             output_enable,
  output logic [207:0]     dsp_data,
  output logic             dsp_valid
);

  logic [3:0][51:0] retimed_data;
  logic [3:0]       retimed_valid;

  // retiming stage
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      retimed_data <= '0;
      retimed_valid <= 4'd0;
    end else begin
      retimed_data <= out_data;
      retimed_valid <= out_valid;
    end
  end

  // output register
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      dsp_data <= '0;
      dsp_valid <= 1'b0;
    end else begin
      dsp_data <= retimed_data;
      dsp_valid <= (&retimed_valid) & output_enable;
    end
  end

endmodule
