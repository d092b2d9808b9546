// Texture coordinate of corner 1 or 2 from the first corner's sum
module dms_tile_tex_corner (
  input  logic [2*21-1:0] reduced,
  input  logic [15:0]     step_plus,
  input  logic [15:0]     step_minus,
  input  logic [2:0]      step_shift,
  output logic [15:0]     coord
);

  // The corner adds (step_plus - step_minus) << step_shift to the first corner's
  // carry-save sum; the two's complement +1 of the minus row rides on the carry in.
  localparam int WIDTH = 21;

  logic [4*WIDTH-1:0] rows;
  logic [2*WIDTH-1:0] pair;

  assign rows[2*WIDTH-1:0] = reduced;
  assign rows[2*WIDTH +: WIDTH] = WIDTH'(step_plus) << step_shift;
  assign rows[3*WIDTH +: WIDTH] = ~(WIDTH'(step_minus) << step_shift);

  dms_tile_csa #(
    .ROWS(4),
    .WIDTH(WIDTH)
  ) u_tree (
    .rows(rows),
    .reduced(pair)
  );

  dms_tile_round #(
    .WIDTH(WIDTH),
    .SHIFT(5)
  ) u_round (
    .reduced(pair),
    .cin(1'b1),
    .value(coord)
  );

endmodule
