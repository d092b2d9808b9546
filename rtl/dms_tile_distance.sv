// Displacement distance: rounded scaled height plus bias
module dms_tile_distance (
  input  logic [2*37-1:0] product,
  input  logic [19:0]     bias,
  output logic [20:0]     distance
);

  // RNE(x, 16) = floor((x + 2^15 - 1 + x[16]) / 2^16), with x[16] the lsb of the
  // truncated quotient. That bit comes from the product pair alone, so it is formed
  // next to the 3:2 row that adds the bias and 2^15 - 1, and enters as a carry in.
  // Only the carry out of the low 16 bits is needed, so the full adder covers 21 bits.
  logic [36:0]     product_low;
  logic [36:0]     product_high;
  logic            low_carry;
  logic            quotient_lsb;
  logic [3*37-1:0] rows;
  logic [2*37-1:0] pair;
  logic            round_carry;

  assign product_low = product[36:0];
  assign product_high = product[73:37];

  dms_prefix_carry #(
    .WIDTH(16)
  ) u_product_carry (
    .a(product_low[15:0]),
    .b(product_high[15:0]),
    .cin(1'b0),
    .cout(low_carry)
  );

  assign quotient_lsb = product_low[16] ^ product_high[16] ^ low_carry;

  assign rows = {{bias[19], bias, 16'h7fff}, product_high, product_low};

  dms_tile_csa #(
    .ROWS(3),
    .WIDTH(37)
  ) u_tree (
    .rows(rows),
    .reduced(pair)
  );

  dms_prefix_carry #(
    .WIDTH(16)
  ) u_round_carry (
    .a(pair[15:0]),
    .b(pair[52:37]),
    .cin(quotient_lsb),
    .cout(round_carry)
  );

  dms_prefix_sklansky #(
    .WIDTH(21)
  ) u_adder (
    .a(pair[36:16]),
    .b(pair[73:53]),
    .cin(round_carry),
    .sum(distance)
  );

endmodule
