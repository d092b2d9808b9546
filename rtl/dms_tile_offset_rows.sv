// Normal component times displacement distance, carry-save
module dms_tile_offset_rows (
  input  logic [20:0]     distance,
  input  logic [11:0]     normal,
  output logic [2*34-1:0] reduced
);

  localparam int WIDTH = 34;

  logic [5:0]         digit_negative;
  logic [5:0]         digit_double;
  logic [5:0]         digit_single;
  logic [7*WIDTH-1:0] rows;
  logic [WIDTH-1:0]   offset;

  dms_tile_booth_digits #(
    .DIGITS(6)
  ) u_digits (
    .multiplier(normal),
    .digit_negative(digit_negative),
    .digit_double(digit_double),
    .digit_single(digit_single)
  );

  dms_tile_booth_rows #(
    .MCAND_WIDTH(21),
    .MCAND_SIGNED(1'b1),
    .DIGITS(6),
    .WIDTH(WIDTH)
  ) u_rows (
    .multiplicand(distance),
    .digit_negative(digit_negative),
    .digit_double(digit_double),
    .digit_single(digit_single),
    .rows(rows),
    .offset(offset)
  );

  dms_tile_csa #(
    .ROWS(8),
    .WIDTH(WIDTH)
  ) u_tree (
    .rows({offset, rows}),
    .reduced(reduced)
  );

endmodule
