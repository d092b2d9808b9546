// Result entries of the tile and its result port
//
// A hit writes its three displaced corners into one entry in three consecutive cycles
// and the entry is offered as soon as the last corner is in. res_ready is registered
// at the pin, so it describes the cycle before: when it is high, whatever res_valid
// shows in the current cycle is taken, and the next entry can be loaded behind it.
// Entries leave in any order; the lowest complete entry goes first.
module dms_tile_results (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [1:0]   write_corner,
  input  logic [59:0]  write_position,
  input  logic         write_saturated,
  input  logic [28:0]  write_ray,
  input  logic [3:0]   write_mip,
  input  logic         ready,
  output logic         res_valid,
  output logic [215:0] res_data
);

  localparam int ENTRIES = 11;

  logic [ENTRIES-1:0] allocated_q;
  logic [ENTRIES-1:0] complete_q;
  logic [ENTRIES-1:0] current_q;
  logic [ENTRIES-1:0] offer_q;
  logic [ENTRIES-1:0] free_pick;
  logic [ENTRIES-1:0] write_slot;
  logic [ENTRIES-1:0] taken;
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] offer_pick;
  logic               first_corner;
  logic               last_corner;
  logic               res_valid_q;
  logic [215:0]       res_data_q;
  logic [215:0]       offer_data;
  logic [215:0]       entry_data [ENTRIES];
  logic               output_clk;

  // lowest free entry
  always_comb begin
    free_pick = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!allocated_q[entry]) begin
        free_pick = '0;
        free_pick[entry] = 1'b1;
      end
    end
  end

  assign first_corner = write_valid & (write_corner == 2'd0);
  assign last_corner = write_valid & (write_corner == 2'd2);
  assign write_slot = first_corner ? free_pick : current_q;

  // storage, one gated group per corner
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [28:0] ray_q;
    logic [3:0]  mip_q;

    for (genvar corner = 0; corner < 3; corner++) begin : g_corner
      logic        corner_clk;
      logic [59:0] position_q;
      logic        saturated_q;

      dms_clock_gate u_gate (
        .clk(clk),
        .enable(write_valid & (write_corner == 2'(corner)) & write_slot[entry]),
        .test_enable(scan_en),
        .gated_clk(corner_clk)
      );

      always_ff @(posedge corner_clk) begin
        position_q <= write_position;
        saturated_q <= write_saturated;
      end

      if (corner == 0) begin : g_header
        always_ff @(posedge corner_clk) begin
          ray_q <= write_ray;
          mip_q <= write_mip;
        end
      end
    end

    assign entry_data[entry] = {g_corner[2].saturated_q, g_corner[1].saturated_q, g_corner[0].saturated_q,
        mip_q, ray_q, g_corner[2].position_q, g_corner[1].position_q, g_corner[0].position_q};
  end

  // entry state
  assign taken = offer_q & {ENTRIES{res_valid_q & ready}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated_q <= '0;
      complete_q <= '0;
      current_q <= '0;
    end else begin
      allocated_q <= (allocated_q | (free_pick & {ENTRIES{first_corner}})) & ~taken;
      complete_q <= (complete_q | (current_q & {ENTRIES{last_corner}})) & ~taken;
      if (first_corner) begin
        current_q <= free_pick;
      end
    end
  end

  // next offer: an entry taken this cycle is gone, any other complete one may show
  assign eligible = complete_q & ~taken;

  always_comb begin
    offer_pick = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (eligible[entry]) begin
        offer_pick = '0;
        offer_pick[entry] = 1'b1;
      end
    end
  end

  always_comb begin
    offer_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      offer_data = offer_data | ({216{offer_pick[entry]}} & entry_data[entry]);
    end
  end

  // result port register
  dms_clock_gate u_output_gate (
    .clk(clk),
    .enable(|eligible),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data_q <= offer_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
      offer_q <= '0;
    end else begin
      res_valid_q <= |eligible;
      offer_q <= offer_pick;
    end
  end

  assign res_valid = res_valid_q;
  assign res_data = res_data_q;

endmodule
