// Carry-save pair to integer, rounded to nearest even
module dms_tile_round #(
  parameter int WIDTH = 25,
  parameter int SHIFT = 5
) (
  input  logic [2*WIDTH-1:0]     reduced,
  input  logic                   cin,
  output logic [WIDTH-SHIFT-1:0] value
);

  // The tree has already added half an lsb (2^(SHIFT-1)), so truncation rounds half
  // up; when the dropped bits are all zero the true value sat exactly on the half and
  // clearing the lsb turns the result to the even neighbour.
  logic [WIDTH-1:0] total;

  dms_prefix_sklansky #(
    .WIDTH(WIDTH)
  ) u_adder (
    .a(reduced[WIDTH-1:0]),
    .b(reduced[2*WIDTH-1:WIDTH]),
    .cin(cin),
    .sum(total)
  );

  assign value = {total[WIDTH-1:SHIFT+1], total[SHIFT] & (|total[SHIFT-1:0])};

endmodule
