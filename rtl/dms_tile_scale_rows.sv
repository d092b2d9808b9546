// Height times height scale, carry-save
module dms_tile_scale_rows (
  input  logic [15:0]     height,
  input  logic [7:0]      scale_negative,
  input  logic [7:0]      scale_double,
  input  logic [7:0]      scale_single,
  output logic [2*37-1:0] reduced
);

  // 37 bits leave room for the bias added at bit 16 in the next stage.
  localparam int WIDTH = 37;

  logic [9*WIDTH-1:0] rows;
  logic [WIDTH-1:0]   offset;

  dms_tile_booth_rows #(
    .MCAND_WIDTH(16),
    .MCAND_SIGNED(1'b0),
    .DIGITS(8),
    .WIDTH(WIDTH)
  ) u_rows (
    .multiplicand(height),
    .digit_negative(scale_negative),
    .digit_double(scale_double),
    .digit_single(scale_single),
    .rows(rows),
    .offset(offset)
  );

  dms_tile_csa #(
    .ROWS(10),
    .WIDTH(WIDTH)
  ) u_tree (
    .rows({offset, rows}),
    .reduced(reduced)
  );

endmodule
