// Bilinear filter partial products of one corner
module dms_tile_bilinear_rows (
  input  logic [63:0]   taps,
  input  logic [19:0]   weight_negative,
  input  logic [19:0]   weight_double,
  input  logic [19:0]   weight_single,
  output logic [4*24-1:0] reduced
);

  // Four 16-bit texels times their 9-bit weights (0..256, sum 256) as Booth rows, plus
  // 128 for rounding at bit 8; the tree stops at four rows to split the stage.
  localparam int WIDTH = 24;
  localparam int ROWS_PER_TAP = 6;

  logic [4*ROWS_PER_TAP*WIDTH-1:0] rows;
  logic [WIDTH-1:0]                offsets [4];
  logic [WIDTH-1:0]                constant_row;

  for (genvar tap = 0; tap < 4; tap++) begin : g_tap
    dms_tile_booth_rows #(
      .MCAND_WIDTH(16),
      .MCAND_SIGNED(1'b0),
      .DIGITS(5),
      .WIDTH(WIDTH)
    ) u_rows (
      .multiplicand(taps[16*tap +: 16]),
      .digit_negative(weight_negative[5*tap +: 5]),
      .digit_double(weight_double[5*tap +: 5]),
      .digit_single(weight_single[5*tap +: 5]),
      .rows(rows[tap*ROWS_PER_TAP*WIDTH +: ROWS_PER_TAP*WIDTH]),
      .offset(offsets[tap])
    );
  end

  assign constant_row = offsets[0] + offsets[1] + offsets[2] + offsets[3] + WIDTH'(128);

  dms_tile_csa #(
    .ROWS(4*ROWS_PER_TAP+1),
    .WIDTH(WIDTH),
    .OUT_ROWS(4)
  ) u_tree (
    .rows({constant_row, rows}),
    .reduced(reduced)
  );

endmodule
