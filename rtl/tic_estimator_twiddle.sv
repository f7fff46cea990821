module tic_estimator_twiddle (
  input  logic [8:0]  phase,
  output logic [14:0] cos_magnitude,
  output logic        cos_negative,
  output logic [14:0] sin_magnitude,
  output logic        sin_negative
);

  localparam int ENTRIES = 129;

  // quarter wave, entry m is floor(32767 * cos(2*pi*m/512) + 0.5)
  function automatic logic [15*ENTRIES-1:0] quarter_table();
    logic [15*ENTRIES-1:0] values;
    for (int m = 0; m < ENTRIES; m++) begin
      values[15*m +: 15] = 15'(int'($floor(32767.0 * $cos(2.0 * 3.141592653589793 * m / 512.0) + 0.5)));
    end
    return values;
  endfunction

  // the same table read backwards, entry m is entry 128 - m of the quarter wave
  function automatic logic [15*ENTRIES-1:0] reverse_table(input logic [15*ENTRIES-1:0] values);
    logic [15*ENTRIES-1:0] reversed;
    for (int m = 0; m < ENTRIES; m++) begin
      reversed[15*m +: 15] = values[15*(ENTRIES-1-m) +: 15];
    end
    return reversed;
  endfunction

  localparam logic [15*ENTRIES-1:0] QUARTER = quarter_table();
  localparam logic [15*ENTRIES-1:0] REVERSED = reverse_table(QUARTER);

  // sin(m) is cos(m - 128), so one address serves both, the sine from the far end
  logic [6:0] index;
  logic [7:0] address;

  assign index = phase[6:0];
  assign address = phase[7] ? 8'd128 - {1'b0, index} : {1'b0, index};
  assign cos_negative = phase[8] ^ phase[7];
  assign sin_negative = phase[8];

  assign cos_magnitude = QUARTER[15*address +: 15];
  assign sin_magnitude = REVERSED[15*address +: 15];

endmodule
