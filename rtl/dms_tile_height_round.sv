// Filtered height from the bilinear partial sums
module dms_tile_height_round (
  input  logic [4*24-1:0] partial,
  output logic [15:0]     height
);

  logic [2*24-1:0] pair;

  dms_tile_csa #(
    .ROWS(4),
    .WIDTH(24)
  ) u_tree (
    .rows(partial),
    .reduced(pair)
  );

  dms_tile_round #(
    .WIDTH(24),
    .SHIFT(8)
  ) u_round (
    .reduced(pair),
    .cin(1'b0),
    .value(height)
  );

endmodule
