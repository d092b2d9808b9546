// Per-mip span check and minimum of three texture coordinates on one axis
module dms_tile_span (
  input  logic [15:0] coord0,
  input  logic [15:0] coord1,
  input  logic [15:0] coord2,
  output logic [8:0]  fits,
  output logic [15:0] minimum
);

  // For a pair (a, b) and mip m we need (a >> m) - (b >> m), which equals
  // ((a - b) >>> m) + 1 exactly when the low m bits of a are below those of b, i.e. when
  // the subtractor has no carry into bit m. One subtractor per pair therefore serves
  // all nine mips, and its sign tells which direction of the pair to test.
  logic [2:0]  negative;
  logic [8:0]  carries [3];
  logic [8:0]  pair_fits [3];

  for (genvar pair = 0; pair < 3; pair++) begin : g_pair
    logic [15:0] first;
    logic [15:0] second;
    logic [16:0] diff;

    if (pair == 0) begin : g_01
      assign first = coord0;
      assign second = coord1;
    end else if (pair == 1) begin : g_12
      assign first = coord1;
      assign second = coord2;
    end else begin : g_20
      assign first = coord2;
      assign second = coord0;
    end

    dms_prefix_sklansky #(
      .WIDTH(17)
    ) u_subtract (
      .a({1'b0, first}),
      .b(~{1'b0, second}),
      .cin(1'b1),
      .sum(diff)
    );

    assign negative[pair] = diff[16];
    assign carries[pair] = diff[8:0] ^ first[8:0] ^ ~second[8:0];

    for (genvar mip = 0; mip < 9; mip++) begin : g_mip
      logic above_zero;
      logic above_ones;
      logic high_zero;
      logic high_ones;
      logic low_zero;
      logic low_ones;
      assign above_zero = ~(|diff[16:mip+5]);
      assign above_ones = &diff[16:mip+5];
      assign high_zero = above_zero & ~diff[mip+4];
      assign high_ones = above_ones & diff[mip+4];
      assign low_zero = ~(|diff[mip+3:mip]);
      assign low_ones = &diff[mip+3:mip];
      // span <= 16: shifted difference at most 15, or exactly 16 with no borrow
      assign pair_fits[pair][mip] = diff[16]
          ? (high_ones | (above_ones & ~diff[mip+4] & low_ones & ~carries[pair][mip]))
          : (high_zero | (above_zero & diff[mip+4] & low_zero & carries[pair][mip]));
    end
  end

  assign fits = pair_fits[0] & pair_fits[1] & pair_fits[2];

  // minimum from the pair signs
  assign minimum = negative[0] ? (negative[2] ? coord2 : coord0) : (negative[1] ? coord1 : coord2);

endmodule
