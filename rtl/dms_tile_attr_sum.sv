// Interpolation tree of one position or normal component
module dms_tile_attr_sum #(
  parameter int BASE_WIDTH = 20
) (
  input  logic [BASE_WIDTH-1:0]     base,
  input  logic [BASE_WIDTH:0]       diff_one,
  input  logic [BASE_WIDTH:0]       diff_two,
  input  logic [5:0]                weight_one,
  input  logic [5:0]                weight_two,
  output logic [2*(BASE_WIDTH+5)-1:0] reduced
);

  // 32*A0 + w1*(A1-A0) + w2*(A2-A0) + 16. Signed rows keep an inverted sign bit and
  // their -2^msb goes into the constant row; the x16/x32 row needs no such bit because
  // its sign lands just above the word.
  localparam int WIDTH = BASE_WIDTH + 5;
  localparam int DIFF_WIDTH = BASE_WIDTH + 1;

  function automatic logic [WIDTH-1:0] sign_offset();
    logic [WIDTH-1:0] total;
    logic [WIDTH-1:0] one;
    one = 1;
    total = WIDTH'(16) - (one << (WIDTH - 1));
    for (int term = 0; term < 2; term++) begin
      for (int position = 0; position < 4; position++) begin
        total = total - (one << (position + DIFF_WIDTH - 1));
      end
    end
    return total;
  endfunction

  logic [BASE_WIDTH:0] diffs [2];
  logic [5:0]          weights [2];
  logic [12*WIDTH-1:0] rows;

  assign diffs[0] = diff_one;
  assign diffs[1] = diff_two;
  assign weights[0] = weight_one;
  assign weights[1] = weight_two;

  // 32 * A0
  assign rows[0 +: WIDTH] = {~base[BASE_WIDTH-1], base[BASE_WIDTH-2:0], 5'b00000};

  for (genvar term = 0; term < 2; term++) begin : g_term
    for (genvar position = 0; position < 4; position++) begin : g_bit
      logic [DIFF_WIDTH-1:0] chosen;
      assign chosen = {DIFF_WIDTH{weights[term][position]}} & diffs[term];
      assign rows[(1+5*term+position)*WIDTH +: WIDTH] =
          WIDTH'({~chosen[DIFF_WIDTH-1], chosen[DIFF_WIDTH-2:0]}) << position;
    end
    assign rows[(5+5*term)*WIDTH +: WIDTH] = weights[term][5] ? {diffs[term][DIFF_WIDTH-2:0], 5'b00000}
        : {{DIFF_WIDTH{weights[term][4]}} & diffs[term], 4'b0000};
  end

  assign rows[11*WIDTH +: WIDTH] = sign_offset();

  dms_tile_csa #(
    .ROWS(12),
    .WIDTH(WIDTH)
  ) u_tree (
    .rows(rows),
    .reduced(reduced)
  );

endmodule
