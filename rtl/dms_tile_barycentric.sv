// Barycentric weights of a micro-triangle's first corner
module dms_tile_barycentric (
  input  logic [2:0] level_field,
  input  logic [9:0] index,
  output logic [2:0] level,
  output logic [4:0] weight_one,
  output logic [4:0] weight_two,
  output logic       inverted
);

  // Every split keeps the first corner of an upright child at its parent's first corner
  // plus a step of 16 >> split along e1-e0 (child 1), e2-e0 (child 2) or both (child 3);
  // an inverted triangle takes the same steps negated, and child 3 flips the
  // orientation. So weight one and weight two are signed sums of distinct powers of
  // two, and the other two corners follow as +-(32 >> level) steps in the next stage.
  logic [9:0] aligned;
  logic [4:0] flip_before;
  logic [4:0] plus_one;
  logic [4:0] minus_one;
  logic [4:0] plus_two;
  logic [4:0] minus_two;

  // levels 6 and 7 act as 5
  assign level = (level_field > 3'd5) ? 3'd5 : level_field;

  // first split at the top, unused pairs become child 0
  assign aligned = index << (2 * (3'd5 - level));

  for (genvar split = 0; split < 5; split++) begin : g_split
    logic [1:0] child;
    logic       along_one;
    logic       along_two;
    assign child = aligned[9-2*split -: 2];
    assign along_one = child[0];
    assign along_two = child[1];
    if (split == 0) begin : g_first
      assign flip_before[split] = 1'b0;
    end else begin : g_next
      assign flip_before[split] = flip_before[split-1] ^ (&aligned[11-2*split -: 2]);
    end
    assign plus_one[4-split] = along_one & ~flip_before[split];
    assign minus_one[4-split] = along_one & flip_before[split];
    assign plus_two[4-split] = along_two & ~flip_before[split];
    assign minus_two[4-split] = along_two & flip_before[split];
  end

  assign inverted = flip_before[4] ^ (&aligned[1:0]);
  assign weight_one = plus_one - minus_one;
  assign weight_two = plus_two - minus_two;

endmodule
