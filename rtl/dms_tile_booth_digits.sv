// Radix-4 Booth recoding of a multiplier
module dms_tile_booth_digits #(
  parameter int DIGITS = 8
) (
  input  logic [2*DIGITS-1:0] multiplier,
  output logic [DIGITS-1:0]   digit_negative,
  output logic [DIGITS-1:0]   digit_double,
  output logic [DIGITS-1:0]   digit_single
);

  // The top bit of the multiplier is its sign; an unsigned multiplier is passed in
  // with a zero on top.
  logic [2*DIGITS:0] window;

  assign window = {multiplier, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic high;
    logic middle;
    logic low;
    assign high = window[2*digit+2];
    assign middle = window[2*digit+1];
    assign low = window[2*digit];
    assign digit_negative[digit] = high;
    assign digit_single[digit] = middle ^ low;
    assign digit_double[digit] = (high & ~middle & ~low) | (~high & middle & low);
  end

endmodule
