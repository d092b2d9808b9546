// Lane result port: round-robin of the lane's tiles into one registered stream.
// A tile registers res_ready at its pin, so a ready given in one cycle takes
// whatever the tile shows as valid in the next. We grant one tile per cycle,
// and only while the two-entry queue behind the output register will have room
// for every beat granted. The output register and the queue form the pin
// register slice, and res_ready reaches only its enables and the grant.

module dms_lane_results #(
  parameter int TILES = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [TILES-1:0]     tile_res_valid,
  output logic [TILES-1:0]     tile_res_ready,
  input  logic [216*TILES-1:0] tile_res_data,

  output logic                 res_valid,
  input  logic                 res_ready,
  output logic [215:0]         res_data,

  output logic [TILES-1:0]     res_fire
);

  localparam int DEPTH = 2;

  // beat taken from the tiles
  logic [TILES-1:0] grant_q;
  logic [TILES-1:0] grant_seen_q;
  logic [TILES-1:0] take;
  logic             in_valid;
  logic [215:0]     in_data;

  assign take = tile_res_valid & grant_seen_q;
  assign in_valid = |take;
  assign res_fire = take;
  assign tile_res_ready = grant_q;

  always_comb begin
    in_data = '0;
    for (int t = 0; t < TILES; t++) begin
      if (grant_seen_q[t]) begin
        in_data = tile_res_data[216*t +: 216];
      end
    end
  end

  // output register and queue
  logic         out_valid_q;
  logic [215:0] out_data_q;
  logic         out_free;
  logic [215:0] queue_data [DEPTH];
  logic         write_ptr_q;
  logic         read_ptr_q;
  logic [1:0]   count_q;
  logic [1:0]   count_next;
  logic         queue_empty;
  logic         bypass;
  logic         push;
  logic         pop;
  logic         out_load;
  logic         out_clk;

  assign out_free = !out_valid_q || res_ready;
  assign queue_empty = count_q == 2'd0;
  assign bypass = out_free && queue_empty && in_valid;
  assign pop = out_free && !queue_empty;
  assign push = in_valid && !bypass;
  assign out_load = pop || bypass;
  assign count_next = count_q + {1'b0, push} - {1'b0, pop};

  for (genvar i = 0; i < DEPTH; i++) begin : entry
    logic         entry_clk;
    logic [215:0] data_q;

    dms_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_ptr_q == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= in_data;
    end

    assign queue_data[i] = data_q;
  end

  dms_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (pop) begin
      out_data_q <= queue_data[read_ptr_q];
    end else begin
      out_data_q <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (out_free) begin
        out_valid_q <= out_load;
      end
      write_ptr_q <= write_ptr_q ^ push;
      read_ptr_q <= read_ptr_q ^ pop;
      count_q <= count_next;
    end
  end

  assign res_valid = out_valid_q;
  assign res_data = out_data_q;

  // grant
  // Room after this edge must cover the beat already granted and the one
  // about to be granted.
  logic             permit;
  logic [TILES-1:0] last_q;
  logic [TILES-1:0] above_last;
  logic [TILES-1:0] after_last;
  logic [TILES-1:0] grant_next;
  logic [2:0]       claim;

  assign claim = {1'b0, count_next} + {2'b00, |grant_q};
  assign permit = claim <= 3'(DEPTH - 1);

  // first valid tile after the last one granted, lowest set bit by x & -x
  assign above_last = ~((last_q << 1) - 1'b1);
  assign after_last = tile_res_valid & above_last;
  assign grant_next = (after_last != '0) ? (after_last & (~after_last + 1'b1))
                                         : (tile_res_valid & (~tile_res_valid + 1'b1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      grant_seen_q <= '0;
      last_q <= '0;
    end else begin
      grant_q <= permit ? grant_next : '0;
      grant_seen_q <= grant_q;
      if (permit && (grant_next != '0)) begin
        last_q <= grant_next;
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && (count_q == 2'(DEPTH))));
      assert ((grant_q & (grant_q - 1'b1)) == '0);
    end
  end

endmodule
