module tic_estimator_pack (
  input  logic        clk,
  input  logic [11:0] even_sample,
  input  logic [11:0] odd_sample,
  input  logic        odd_select,
  output logic [47:0] write_word
);

  logic [11:0] even_history [4];
  logic [11:0] odd_history [5];

  always_ff @(posedge clk) begin
    even_history[0] <= even_sample;
    odd_history[0] <= odd_sample;
    for (int age = 1; age < 4; age++) begin
      even_history[age] <= even_history[age-1];
    end
    for (int age = 1; age < 5; age++) begin
      odd_history[age] <= odd_history[age-1];
    end
  end

  // the odd lane is written a cycle after the even lane, so its word sits one place further down
  assign write_word = odd_select
    ? {odd_history[1], odd_history[2], odd_history[3], odd_history[4]}
    : {even_history[0], even_history[1], even_history[2], even_history[3]};

endmodule
