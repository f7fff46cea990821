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

  // The samples carry no reset, since dsp_data means nothing while dsp_valid
  // is low. A reset on them would be a net to more than 400 flops.
  always_ff @(posedge clk_core) begin
    retimed_data <= out_data;
    dsp_data <= retimed_data;
  end

  // valid
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      retimed_valid <= 4'd0;
      dsp_valid <= 1'b0;
    end else begin
      retimed_valid <= out_valid;
      dsp_valid <= (&retimed_valid) & output_enable;
    end
  end

endmodule
