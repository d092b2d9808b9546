// Displaced position component with saturation
module dms_tile_displace (
  input  logic [2*34-1:0] product,
  input  logic [19:0]     position,
  output logic [19:0]     displaced,
  output logic            saturated
);

  // P + RNE(N*d, 11) = floor((N*d + P*2^11 + 2^10 - 1 + q0) / 2^11), q0 being bit 11
  // of N*d alone; same scheme as the distance stage.
  logic [33:0]     product_low;
  logic [33:0]     product_high;
  logic            low_carry;
  logic            quotient_lsb;
  logic [3*34-1:0] rows;
  logic [2*34-1:0] pair;
  logic            round_carry;
  logic [22:0]     total;

  assign product_low = product[33:0];
  assign product_high = product[67:34];

  dms_prefix_carry #(
    .WIDTH(11)
  ) u_product_carry (
    .a(product_low[10:0]),
    .b(product_high[10:0]),
    .cin(1'b0),
    .cout(low_carry)
  );

  assign quotient_lsb = product_low[11] ^ product_high[11] ^ low_carry;

  assign rows = {{{3{position[19]}}, position, 11'h3ff}, product_high, product_low};

  dms_tile_csa #(
    .ROWS(3),
    .WIDTH(34)
  ) u_tree (
    .rows(rows),
    .reduced(pair)
  );

  dms_prefix_carry #(
    .WIDTH(11)
  ) u_round_carry (
    .a(pair[10:0]),
    .b(pair[44:34]),
    .cin(quotient_lsb),
    .cout(round_carry)
  );

  dms_prefix_sklansky #(
    .WIDTH(23)
  ) u_adder (
    .a(pair[33:11]),
    .b(pair[67:45]),
    .cin(round_carry),
    .sum(total)
  );

  // clamp to the 20-bit range
  assign saturated = ~((&total[22:19]) | ~(|total[22:19]));
  assign displaced = saturated ? {total[22], {19{~total[22]}}} : total[19:0];

endmodule
