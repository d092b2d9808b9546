// Sklansky parallel-prefix adder
module dms_prefix_sklansky #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             cin,
  output logic [WIDTH-1:0] sum
);

  // Sklansky reaches log2(WIDTH) levels with a single wiring track per level, so it
  // suits the narrow adders that sit inside one group of bit slices; its growing
  // fanout is left to buffering.
  function automatic int ceil_log2(input int count);
    int result;
    result = 0;
    while ((1 << result) < count) begin
      result = result + 1;
    end
    return result;
  endfunction

  localparam int LEVELS = (WIDTH > 1) ? ceil_log2(WIDTH) : 1;

  logic [WIDTH-1:0] generate_level [LEVELS+1];
  logic [WIDTH-1:0] propagate_level [LEVELS+1];
  logic [WIDTH-1:0] carry;

  // bit generate and propagate
  assign generate_level[0] = a & b;
  assign propagate_level[0] = a ^ b;

  // prefix tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar position = 0; position < WIDTH; position++) begin : g_bit
      if (((position >> level) & 1) == 1) begin : g_node
        localparam int PARTNER = ((position >> (level + 1)) << (level + 1)) + (1 << level) - 1;
        assign generate_level[level+1][position] = generate_level[level][position]
            | (propagate_level[level][position] & generate_level[level][PARTNER]);
        assign propagate_level[level+1][position] = propagate_level[level][position]
            & propagate_level[level][PARTNER];
      end else begin : g_pass
        assign generate_level[level+1][position] = generate_level[level][position];
        assign propagate_level[level+1][position] = propagate_level[level][position];
      end
    end
  end

  // late carry in
  assign carry[0] = cin;
  for (genvar position = 0; position < WIDTH - 1; position++) begin : g_carry
    assign carry[position+1] = generate_level[LEVELS][position]
        | (propagate_level[LEVELS][position] & cin);
  end

  assign sum = propagate_level[0] ^ carry;

endmodule
