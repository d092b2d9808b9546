// Weighted sum of the three texture coordinates at one corner
module dms_tile_tex_sum (
  input  logic [15:0]   coord0,
  input  logic [15:0]   coord1,
  input  logic [15:0]   coord2,
  input  logic [5:0]    weight0,
  input  logic [5:0]    weight1,
  input  logic [5:0]    weight2,
  output logic [2*21-1:0] reduced
);

  // Weights never exceed 32, so bit 5 is set only when bits 0 to 4 are clear and the
  // x32 term shares the x16 row. The +16 is the half for rounding at bit 5.
  localparam int WIDTH = 21;

  logic [15:0]         coords [3];
  logic [5:0]          weights [3];
  logic [16*WIDTH-1:0] rows;

  assign coords[0] = coord0;
  assign coords[1] = coord1;
  assign coords[2] = coord2;
  assign weights[0] = weight0;
  assign weights[1] = weight1;
  assign weights[2] = weight2;

  for (genvar term = 0; term < 3; term++) begin : g_term
    for (genvar position = 0; position < 4; position++) begin : g_bit
      assign rows[(5*term+position)*WIDTH +: WIDTH] =
          WIDTH'({16{weights[term][position]}} & coords[term]) << position;
    end
    assign rows[(5*term+4)*WIDTH +: WIDTH] = weights[term][5] ? (WIDTH'(coords[term]) << 5)
        : (WIDTH'({16{weights[term][4]}} & coords[term]) << 4);
  end
  assign rows[15*WIDTH +: WIDTH] = WIDTH'(16);

  dms_tile_csa #(
    .ROWS(16),
    .WIDTH(WIDTH)
  ) u_tree (
    .rows(rows),
    .reduced(reduced)
  );

endmodule
