// Han-Carlson parallel-prefix adder
module dms_prefix_han_carlson #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             cin,
  output logic [WIDTH-1:0] sum
);

  // Han-Carlson runs Kogge-Stone on the odd bits and fills the even bits in one last
  // level: log2(WIDTH)+1 levels at fanout two with half the Kogge-Stone tracks, which
  // keeps the wide adders off the scarce cross-slice tracks.
  function automatic int ceil_log2(input int count);
    int result;
    result = 0;
    while ((1 << result) < count) begin
      result = result + 1;
    end
    return result;
  endfunction

  localparam int SPANS = (WIDTH > 2) ? ceil_log2(WIDTH) : 1;

  logic [WIDTH-1:0] generate_level [SPANS+1];
  logic [WIDTH-1:0] propagate_level [SPANS+1];
  logic [WIDTH-2:0] generate_prefix;
  logic [WIDTH-2:0] propagate_prefix;
  logic [WIDTH-1:0] carry;

  // bit generate and propagate
  assign generate_level[0] = a & b;
  assign propagate_level[0] = a ^ b;

  // odd bits: pair with the even neighbour, then Kogge-Stone spans 2, 4, 8, ...
  for (genvar level = 0; level < SPANS; level++) begin : g_level
    for (genvar position = 0; position < WIDTH; position++) begin : g_bit
      localparam int DISTANCE = (level == 0) ? 1 : (1 << level);
      if ((position % 2 == 1) && (position >= DISTANCE)) begin : g_node
        assign generate_level[level+1][position] = generate_level[level][position]
            | (propagate_level[level][position] & generate_level[level][position-DISTANCE]);
        assign propagate_level[level+1][position] = propagate_level[level][position]
            & propagate_level[level][position-DISTANCE];
      end else begin : g_pass
        assign generate_level[level+1][position] = generate_level[level][position];
        assign propagate_level[level+1][position] = propagate_level[level][position];
      end
    end
  end

  // even bits from their odd neighbour
  for (genvar position = 0; position < WIDTH - 1; position++) begin : g_even
    if ((position % 2 == 0) && (position > 0)) begin : g_node
      assign generate_prefix[position] = generate_level[SPANS][position]
          | (propagate_level[SPANS][position] & generate_level[SPANS][position-1]);
      assign propagate_prefix[position] = propagate_level[SPANS][position]
          & propagate_level[SPANS][position-1];
    end else begin : g_pass
      assign generate_prefix[position] = generate_level[SPANS][position];
      assign propagate_prefix[position] = propagate_level[SPANS][position];
    end
  end

  // late carry in
  assign carry[0] = cin;
  for (genvar position = 0; position < WIDTH - 1; position++) begin : g_carry
    assign carry[position+1] = generate_prefix[position] | (propagate_prefix[position] & cin);
  end

  assign sum = propagate_level[0] ^ carry;

endmodule
