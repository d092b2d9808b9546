// Byte address of the cached tile's first block, in 32-byte units
module dms_tile_tag (
  input  logic [34:0] texture_base,
  input  logic [20:0] mip_offset,
  input  logic [3:0]  mip_width,
  input  logic [9:0]  block_x,
  input  logic [1:0]  remainder_x,
  input  logic [9:0]  block_y,
  input  logic [1:0]  remainder_y,
  output logic [34:0] tag
);

  // tag = base + mip offset + (by - ry) * W/4 + (bx - rx). The mip offset only has
  // bits above the block index, and bx, rx stay below W/4, so every term except the
  // base and the remainder is an OR; one 3:2 row and a Han-Carlson adder finish it
  // (the remainder goes in as its one's complement with the +1 on the carry in).
  logic [34:0] position;
  logic [34:0] remainder;
  logic [3:0]  row_shift;
  logic [3*35-1:0] rows;
  logic [2*35-1:0] pair;

  assign row_shift = mip_width - 4'd2;
  assign position = 35'(mip_offset) | (35'(block_y) << row_shift) | 35'(block_x);
  assign remainder = (35'(remainder_y) << row_shift) | 35'(remainder_x);

  assign rows = {~remainder, position, texture_base};

  dms_tile_csa #(
    .ROWS(3),
    .WIDTH(35)
  ) u_tree (
    .rows(rows),
    .reduced(pair)
  );

  dms_prefix_han_carlson #(
    .WIDTH(35)
  ) u_adder (
    .a(pair[34:0]),
    .b(pair[69:35]),
    .cin(1'b1),
    .sum(tag)
  );

endmodule
