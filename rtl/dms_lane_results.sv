// Lane result port: round-robin of the lane's tiles into one registered stream.
// A tile registers res_ready at its pin, so a ready given in one cycle takes
// whatever the tile shows as valid in the next. The beat taken goes through a
// plain stage near the tiles into a queue and the output register at the pins.
// res_ready reaches no clock-gate enable, since the gates are clocked well ahead
// of the registers they feed: the stage is written into the free entry at the
// queue's tail whether or not it also goes straight to the pins, and the pin
// register takes a plain hold multiplexer on res_ready. The grant sits near the tiles
// and counts every beat from its take until its transfer at the pins has come
// back through a register, so it never grants past the room at the pins.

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

  // Five beats are in flight between a grant and its returned transfer at full
  // rate, so the queue and the output register hold five.
  localparam int DEPTH = 4;
  localparam int ROOM = DEPTH + 1;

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

  // stage toward the pins
  logic         stage_valid_q;
  logic [215:0] stage_data_q;
  logic         stage_clk;

  // The stage's gate opens on the registered grant alone, not on the tiles'
  // valid outputs: those come late from the tiles' clock insertion and their
  // output paths, and the gate is clocked ahead of the stage it feeds. A grant
  // whose tile shows no valid beat loads data that nothing reads, since
  // stage_valid_q stays low and the queue and pins take the stage only when
  // it is set.
  logic stage_load;
  assign stage_load = |grant_seen_q;

  dms_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data_q <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= in_valid;
    end
  end

  // queue and output register at the pins
  logic         res_valid_pin_q;
  logic [215:0] res_pin_q;
  logic         res_sent_q;
  logic         pin_free;
  logic [215:0] queue_data [DEPTH];
  logic [1:0]   write_ptr_q;
  logic [1:0]   read_ptr_q;
  logic [2:0]   count_q;
  logic         queue_empty;
  logic         bypass;
  logic         push;
  logic         pop;
  logic         pin_load;
  logic         pin_clk;

  assign pin_free = !res_valid_pin_q || res_ready;
  assign queue_empty = count_q == 3'd0;
  assign bypass = pin_free && queue_empty && stage_valid_q;
  assign pop = pin_free && !queue_empty;
  assign push = stage_valid_q && !bypass;
  assign pin_load = pop || bypass;

  // A beat in the stage always finds the tail entry free: it either goes to
  // the pins with the queue empty or is pushed, and no push meets a full queue.
  for (genvar i = 0; i < DEPTH; i++) begin : entry
    logic         entry_clk;
    logic [215:0] data_q;

    dms_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid_q && (write_ptr_q == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= stage_data_q;
    end

    assign queue_data[i] = data_q;
  end

  // The gate opens whenever a beat is waiting, from registers only; a held
  // beat at the pins keeps its value through the multiplexer.
  dms_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (stage_valid_q || !queue_empty),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  // The beat for the pins, the queue's head or else the stage, is one wire a
  // bit from the queue to the pin register. It is kept as a net through
  // synthesis, so that res_ready's logic stays in the hold multiplexer at the
  // register and out of the queue's select.
  (* keep *) logic [215:0] pin_next;
  assign pin_next = queue_empty ? stage_data_q : queue_data[read_ptr_q];

  always_ff @(posedge pin_clk) begin
    if (pin_free) begin
      res_pin_q <= pin_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_pin_q <= 1'b0;
      res_sent_q <= 1'b0;
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (pin_free) begin
        res_valid_pin_q <= pin_load;
      end
      res_sent_q <= res_valid_pin_q && res_ready;
      write_ptr_q <= write_ptr_q + {1'b0, push};
      read_ptr_q <= read_ptr_q + {1'b0, pop};
      count_q <= count_q + {2'b00, push} - {2'b00, pop};
    end
  end

  assign res_valid = res_valid_pin_q;
  assign res_data = res_pin_q;

  // grant
  // Beats held count from the take to the registered transfer, and the room
  // must also cover the beat already granted and the one about to be granted.
  logic [2:0]       held_q;
  logic [2:0]       held_next;
  logic             permit;
  logic [TILES-1:0] last_q;
  logic [TILES-1:0] above_last;
  logic [TILES-1:0] after_last;
  logic [TILES-1:0] grant_next;
  logic [3:0]       claim;

  assign held_next = held_q + {2'b00, in_valid} - {2'b00, res_sent_q};
  assign claim = {1'b0, held_next} + {3'b000, |grant_q};
  assign permit = claim <= 4'(ROOM - 1);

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
      held_q <= '0;
    end else begin
      grant_q <= permit ? grant_next : '0;
      grant_seen_q <= grant_q;
      held_q <= held_next;
      if (permit && (grant_next != '0)) begin
        last_q <= grant_next;
      end
    end
  end

  // A gate-level run starts from random register values, so the checks
  // wait for eight reset edges, which only a real reset gives.
  int unsigned check_reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n && (check_reset_edges < 8)) begin
      check_reset_edges <= check_reset_edges + 1;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && (check_reset_edges >= 8)) begin
      assert (!(push && (count_q == 3'(DEPTH))));
      assert (!(stage_valid_q && (count_q == 3'(DEPTH))));
      assert (held_q <= 3'(ROOM));
      assert ((grant_q & (grant_q - 1'b1)) == '0);
    end
  end

endmodule
