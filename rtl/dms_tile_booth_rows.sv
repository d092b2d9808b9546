// Radix-4 Booth partial-product rows
module dms_tile_booth_rows #(
  parameter int MCAND_WIDTH  = 16,
  parameter bit MCAND_SIGNED = 1'b0,
  parameter int DIGITS       = 8,
  parameter int WIDTH        = 32
) (
  input  logic [MCAND_WIDTH-1:0]      multiplicand,
  input  logic [DIGITS-1:0]           digit_negative,
  input  logic [DIGITS-1:0]           digit_double,
  input  logic [DIGITS-1:0]           digit_single,
  output logic [(DIGITS+1)*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]            offset
);

  // Row j is 0, +-X or +-2X at weight 4^j. A negative row is the one's complement,
  // and its +1 goes into the last (correction) row. Each row keeps its sign bit
  // inverted and the -2^msb that this leaves behind is folded into the constant
  // offset, so no row is sign-extended across the tree.
  localparam int ROW_WIDTH = MCAND_SIGNED ? MCAND_WIDTH + 1 : MCAND_WIDTH + 2;

  function automatic logic [WIDTH-1:0] sign_offset();
    logic [WIDTH-1:0] total;
    logic [WIDTH-1:0] one;
    total = '0;
    one = 1;
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (2 * digit + ROW_WIDTH - 1 < WIDTH) begin
        total = total - (one << (2 * digit + ROW_WIDTH - 1));
      end
    end
    return total;
  endfunction

  logic [ROW_WIDTH-1:0] single_value;
  logic [ROW_WIDTH-1:0] double_value;
  logic [WIDTH-1:0]     correction;

  // multiplicand and its double
  if (MCAND_SIGNED) begin : g_signed
    assign single_value = {multiplicand[MCAND_WIDTH-1], multiplicand};
    assign double_value = {multiplicand, 1'b0};
  end else begin : g_unsigned
    assign single_value = {2'b00, multiplicand};
    assign double_value = {1'b0, multiplicand, 1'b0};
  end

  // one row per digit
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
    localparam int SHIFT = 2 * digit;
    localparam int KEEP = (SHIFT + ROW_WIDTH <= WIDTH) ? ROW_WIDTH : WIDTH - SHIFT;
    logic [KEEP-1:0] chosen;
    assign chosen = (({KEEP{digit_single[digit]}} & single_value[KEEP-1:0])
        | ({KEEP{digit_double[digit]}} & double_value[KEEP-1:0]))
        ^ {KEEP{digit_negative[digit]}};
    if (KEEP == ROW_WIDTH) begin : g_full
      if (SHIFT + ROW_WIDTH < WIDTH) begin : g_high
        assign rows[digit*WIDTH+SHIFT+ROW_WIDTH +: WIDTH-SHIFT-ROW_WIDTH] = '0;
      end
      assign rows[digit*WIDTH+SHIFT+ROW_WIDTH-1] = ~chosen[ROW_WIDTH-1];
      assign rows[digit*WIDTH+SHIFT +: ROW_WIDTH-1] = chosen[ROW_WIDTH-2:0];
    end else begin : g_cut
      assign rows[digit*WIDTH+SHIFT +: KEEP] = chosen;
    end
    if (SHIFT > 0) begin : g_low
      assign rows[digit*WIDTH +: SHIFT] = '0;
    end
  end

  // +1 of every negative row
  for (genvar position = 0; position < WIDTH; position++) begin : g_correction
    if ((position % 2 == 0) && (position / 2 < DIGITS)) begin : g_digit
      assign correction[position] = digit_negative[position/2];
    end else begin : g_zero
      assign correction[position] = 1'b0;
    end
  end
  assign rows[DIGITS*WIDTH +: WIDTH] = correction;

  assign offset = sign_offset();

endmodule
