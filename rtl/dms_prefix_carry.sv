// Carry out of a two-operand sum, binary prefix tree
module dms_prefix_carry #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             cin,
  output logic             cout
);

  // Only the group generate of the whole word is needed, so this is the up-sweep of a
  // Brent-Kung network: log2(WIDTH) levels, fanout one and WIDTH-1 cells.
  function automatic int ceil_log2(input int count);
    int result;
    result = 0;
    while ((1 << result) < count) begin
      result = result + 1;
    end
    return result;
  endfunction

  localparam int LEVELS = (WIDTH > 1) ? ceil_log2(WIDTH) : 1;
  localparam int LEAVES = 1 << LEVELS;

  logic [LEAVES-1:0] generate_level [LEVELS+1];
  logic [LEAVES-1:0] propagate_level [LEVELS+1];

  // bit generate and propagate, padded with neutral cells
  for (genvar position = 0; position < LEAVES; position++) begin : g_leaf
    if (position < WIDTH) begin : g_bit
      assign generate_level[0][position] = a[position] & b[position];
      assign propagate_level[0][position] = a[position] ^ b[position];
    end else begin : g_pad
      assign generate_level[0][position] = 1'b0;
      assign propagate_level[0][position] = 1'b1;
    end
  end

  // up-sweep
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar node = 0; node < (LEAVES >> (level + 1)); node++) begin : g_node
      assign generate_level[level+1][node] = generate_level[level][2*node+1]
          | (propagate_level[level][2*node+1] & generate_level[level][2*node]);
      assign propagate_level[level+1][node] = propagate_level[level][2*node+1]
          & propagate_level[level][2*node];
    end
    for (genvar node = (LEAVES >> (level + 1)); node < LEAVES; node++) begin : g_idle
      assign generate_level[level+1][node] = 1'b0;
      assign propagate_level[level+1][node] = 1'b0;
    end
  end

  assign cout = generate_level[LEVELS][0] | (propagate_level[LEVELS][0] & cin);

endmodule
