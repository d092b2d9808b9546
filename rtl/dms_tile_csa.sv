// Carry-save reduction tree of full adders
module dms_tile_csa #(
  parameter int ROWS     = 3,
  parameter int WIDTH    = 8,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS*WIDTH-1:0]     rows,
  output logic [OUT_ROWS*WIDTH-1:0] reduced
);

  // Each level compresses groups of three rows into two (Wallace order) and hands the
  // result to the next level; carries out of the top bit are dropped (modulo 2^WIDTH).
  localparam int GROUPS = ROWS / 3;
  localparam int NEXT_ROWS = ROWS - GROUPS;

  if (ROWS <= OUT_ROWS) begin : g_done
    assign reduced[ROWS*WIDTH-1:0] = rows;
    if (ROWS < OUT_ROWS) begin : g_fill
      assign reduced[OUT_ROWS*WIDTH-1:ROWS*WIDTH] = '0;
    end
  end else begin : g_level
    logic [NEXT_ROWS*WIDTH-1:0] next_rows;

    for (genvar group = 0; group < GROUPS; group++) begin : g_adder
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      assign first = rows[(3*group)*WIDTH +: WIDTH];
      assign second = rows[(3*group+1)*WIDTH +: WIDTH];
      assign third = rows[(3*group+2)*WIDTH +: WIDTH];
      assign next_rows[(2*group)*WIDTH +: WIDTH] = first ^ second ^ third;
      assign next_rows[(2*group+1)*WIDTH +: WIDTH] = {
          (first[WIDTH-2:0] & second[WIDTH-2:0])
        | (first[WIDTH-2:0] & third[WIDTH-2:0])
        | (second[WIDTH-2:0] & third[WIDTH-2:0]),
          1'b0};
    end

    if (ROWS > 3 * GROUPS) begin : g_pass
      assign next_rows[NEXT_ROWS*WIDTH-1:(2*GROUPS)*WIDTH] = rows[ROWS*WIDTH-1:(3*GROUPS)*WIDTH];
    end

    dms_tile_csa #(
      .ROWS(NEXT_ROWS),
      .WIDTH(WIDTH),
      .OUT_ROWS(OUT_ROWS)
    ) u_next (
      .rows(next_rows),
      .reduced(reduced)
    );
  end

endmodule
