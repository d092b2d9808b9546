// Cuenca-DMS control top: four lanes of front end, texel cache and result
// port, each with its tiles, one AXI read manager and the register file.
// The triangle stream is taken at the pins into a two-entry buffer, and its
// head leaves through a register to the lane that tri_lane names whenever
// that lane has a credit. Beat 0 of every record also marks the lane's hit
// queue in the cycle it leaves the pin register, which fixes the order of
// the record against that lane's hits.

module dms_top #(
  parameter int TILES_PER_LANE = 3
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           cfg_clk,
  input  logic           cfg_rst_n,

  input  logic [3:0]     hit_valid,
  output logic [3:0]     hit_ready,
  input  logic [191:0]   hit_data,

  input  logic           tri_valid,
  output logic           tri_ready,
  input  logic [1:0]     tri_lane,
  input  logic [5:0]     tri_slot,
  input  logic [1:0]     tri_beat,
  input  logic [127:0]   tri_data,

  output logic [3:0]     res_valid,
  input  logic [3:0]     res_ready,
  output logic [863:0]   res_data,

  output logic           axi_arvalid,
  input  logic           axi_arready,
  output logic [39:0]    axi_araddr,
  output logic [1:0]     axi_arid,
  output logic [7:0]     axi_arlen,
  output logic [2:0]     axi_arsize,
  output logic [1:0]     axi_arburst,
  input  logic           axi_rvalid,
  output logic           axi_rready,
  input  logic [255:0]   axi_rdata,
  input  logic [1:0]     axi_rid,
  input  logic [1:0]     axi_rresp,
  input  logic           axi_rlast,

  input  logic           reg_req,
  output logic           reg_ack,
  input  logic           reg_write,
  input  logic [7:0]     reg_addr,
  input  logic [31:0]    reg_wdata,
  output logic [31:0]    reg_rdata,

  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out,
  // test_mode is held low in function and only steers the test flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic           test_mode
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int TILES = TILES_PER_LANE;

  // resets
  logic rst_sync_n;
  logic cfg_rst_sync_n;

  dms_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (rst_sync_n)
  );

  dms_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .rst_out_n (cfg_rst_sync_n)
  );

  // triangle stream pin registers
  logic         tri_ready_q;
  logic         tri_ready_seen_q;
  logic         tri_pin_valid_q;
  logic [1:0]   tri_pin_lane_q;
  logic [5:0]   tri_pin_slot_q;
  logic [1:0]   tri_pin_beat_q;
  logic [127:0] tri_pin_data_q;
  logic         tri_taken;
  logic         tri_pin_clk;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tri_pin_valid_q <= 1'b0;
      tri_ready_seen_q <= 1'b0;
    end else begin
      tri_pin_valid_q <= tri_valid;
      tri_ready_seen_q <= tri_ready_q;
    end
  end

  dms_clock_gate u_tri_pin_gate (
    .clk         (clk),
    .enable      (tri_ready_q),
    .test_enable (scan_en),
    .gated_clk   (tri_pin_clk)
  );

  always_ff @(posedge tri_pin_clk) begin
    tri_pin_lane_q <= tri_lane;
    tri_pin_slot_q <= tri_slot;
    tri_pin_beat_q <= tri_beat;
    tri_pin_data_q <= tri_data;
  end

  assign tri_taken = tri_pin_valid_q && tri_ready_seen_q;
  assign tri_ready = tri_ready_q;

  // two-entry triangle buffer
  logic [137:0] tri_pin_word;
  logic [137:0] tri_buffer [2];
  logic         tri_write_q;
  logic         tri_read_q;
  logic [1:0]   tri_count_q;
  logic [1:0]   tri_count_next;
  logic         tri_head_valid;
  logic [137:0] tri_head;
  logic [1:0]   tri_head_lane;
  logic [3:0]   tri_credit;
  logic         tri_send;
  logic         tri_push;
  logic         tri_pop;

  assign tri_pin_word = {tri_pin_lane_q, tri_pin_slot_q, tri_pin_beat_q, tri_pin_data_q};
  assign tri_head_valid = (tri_count_q != 2'd0) || tri_taken;
  assign tri_head = (tri_count_q != 2'd0) ? tri_buffer[tri_read_q] : tri_pin_word;
  assign tri_head_lane = tri_head[137:136];
  assign tri_send = tri_head_valid && tri_credit[tri_head_lane];
  assign tri_pop = tri_send && (tri_count_q != 2'd0);
  assign tri_push = tri_taken && !(tri_send && (tri_count_q == 2'd0));
  assign tri_count_next = tri_count_q + {1'b0, tri_push} - {1'b0, tri_pop};

  for (genvar i = 0; i < 2; i++) begin : tri_entry
    logic         entry_clk;
    logic [137:0] word_q;

    dms_clock_gate u_gate (
      .clk         (clk),
      .enable      (tri_push && (tri_write_q == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= tri_pin_word;
    end

    assign tri_buffer[i] = word_q;
  end

  // Ready is high only if the buffer can take the beat in the pin register,
  // the beat on the pins now and one more, assuming nothing leaves.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tri_write_q <= 1'b0;
      tri_read_q <= 1'b0;
      tri_count_q <= '0;
      tri_ready_q <= 1'b0;
    end else begin
      tri_write_q <= tri_write_q ^ tri_push;
      tri_read_q <= tri_read_q ^ tri_pop;
      tri_count_q <= tri_count_next;
      tri_ready_q <= ({1'b0, tri_count_next} + {2'b00, tri_ready_q}) <= 3'd1;
    end
  end

  // beats toward the lanes
  // The lane fronts sit up to the die width away from the pins, so nothing
  // from a lane reaches the buffer logic in the same cycle. A beat leaves
  // through a register, and each lane has one credit for its own beat input
  // register. The credit comes back through a register on each side.
  logic [3:0]   lane_tri_credit;
  logic [3:0]   tri_credit_seen_q;
  logic [3:0]   tri_credit_q;
  logic [3:0]   tri_send_lane;
  logic [3:0]   tri_out_valid_q;
  logic [135:0] tri_out_word_q;
  logic         tri_out_clk;

  assign tri_credit = tri_credit_q | tri_credit_seen_q;

  for (genvar k = 0; k < 4; k++) begin : tri_select
    assign tri_send_lane[k] = tri_send && (tri_head_lane == 2'(k));
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tri_credit_seen_q <= '0;
      tri_credit_q <= '1;
      tri_out_valid_q <= '0;
    end else begin
      tri_credit_seen_q <= lane_tri_credit;
      tri_credit_q <= tri_credit & ~tri_send_lane;
      tri_out_valid_q <= tri_send_lane;
    end
  end

  dms_clock_gate u_tri_out_gate (
    .clk         (clk),
    .enable      (tri_send),
    .test_enable (scan_en),
    .gated_clk   (tri_out_clk)
  );

  always_ff @(posedge tri_out_clk) begin
    tri_out_word_q <= tri_head[135:0];
  end

  // A gate-level run starts from random register values, so the checks
  // wait for eight reset edges, which only a real reset gives.
  int unsigned check_reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_sync_n && (check_reset_edges < 8)) begin
      check_reset_edges <= check_reset_edges + 1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_sync_n && (check_reset_edges >= 8)) begin
      assert ((tri_credit_q & tri_credit_seen_q) == '0);
    end
  end

  // core side wiring between units
  logic [3:0]    invalidate_busy;
  logic [3:0]    fill_busy;
  logic [3:0]    hit_event;
  logic [3:0]    miss_event;
  logic          invalidate;
  logic          err_event;
  logic [3:0]    fill_req_valid;
  logic [3:0]    fill_req_ready;
  logic [139:0]  fill_req_addr;
  logic [15:0]   fill_req_lw;
  logic [3:0]    fill_beat_valid;
  logic [1023:0] fill_beat_data;
  logic [3:0]    fill_beat_credit;

  // scan chains
  // Chains 0 to 14 run in clk through the tiles' chains, and the flow stitches
  // the top's own clk registers into them. With three tiles per lane:
  //   chain 4k+c (k = 0 to 2, c = 0 to 3): chain c of tiles 0, 1 and 2 of lane k
  //   chain 12+j (j = 0 to 2): chains 0 to 3 of tile j of lane 3
  // (lane 3's tile chains are cut into three runs in tile order). Chain 15 passes
  // through no tile and holds only the cfg_clk registers. Every chain has one
  // stage on each side of its pin registers, so that the pin registers can sit
  // at the south edge.
  logic [14:0] scan_in_q;
  logic [14:0] scan_head_q;
  logic [14:0] scan_tail;
  logic [14:0] scan_tail_q;
  logic [14:0] scan_out_q;
  logic        cfg_scan_in_q;
  logic        cfg_scan_out_q;

  always_ff @(posedge clk) begin
    scan_in_q <= scan_in[14:0];
    scan_head_q <= scan_in_q;
    scan_tail_q <= scan_tail;
    scan_out_q <= scan_tail_q;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_scan_in_q <= scan_in[15];
    cfg_scan_out_q <= cfg_scan_in_q;
  end

  assign scan_out = {cfg_scan_out_q, scan_out_q};

  // lanes
  for (genvar k = 0; k < 4; k++) begin : lane
    logic                   lane_rst_n_q;
    logic                   tri_lane_valid;
    logic                   load_mark_valid;
    logic [TILES-1:0]       disp_valid;
    logic [2*TILES-1:0]     disp_beat;
    logic [192*TILES-1:0]   disp_data;
    logic [TILES-1:0]       res_fire;
    logic                   replay_valid;
    logic [47:0]            replay_hit;
    logic                   replay_ready;
    logic                   credit_return;
    logic                   slot_done_valid;
    logic [5:0]             slot_done_slot;
    logic                   miss_valid;
    logic [1:0]             miss_tile;
    logic [TILES-1:0]       req_valid;
    logic [95*TILES-1:0]    req_data;
    logic                   ret_valid;
    logic                   ret_miss;
    logic [255:0]           ret_data;
    logic [TILES-1:0]       tile_res_valid;
    logic [TILES-1:0]       tile_res_ready;
    logic [216*TILES-1:0]   tile_res_data;
    logic [4*TILES-1:0]     tile_scan_in;
    logic [4*TILES-1:0]     tile_scan_out;
    logic                   invalidate_q;

    always_ff @(posedge clk) begin
      lane_rst_n_q <= rst_sync_n;
    end

    // The register block sits in the north-east strip, so its invalidate pulse
    // is registered once per lane before it reaches the cache.
    always_ff @(posedge clk) begin
      if (!lane_rst_n_q) begin
        invalidate_q <= 1'b0;
      end else begin
        invalidate_q <= invalidate;
      end
    end

    assign tri_lane_valid = tri_out_valid_q[k];
    assign load_mark_valid = tri_taken && (tri_pin_lane_q == 2'(k)) && (tri_pin_beat_q == 2'd0);

    dms_lane_front #(
      .TILES (TILES)
    ) u_front (
      .clk             (clk),
      .rst_n           (lane_rst_n_q),
      .scan_en         (scan_en),
      .hit_valid       (hit_valid[k]),
      .hit_ready       (hit_ready[k]),
      .hit_data        (hit_data[48*k+47:48*k]),
      .tri_valid       (tri_lane_valid),
      .tri_credit      (lane_tri_credit[k]),
      .tri_slot        (tri_out_word_q[135:130]),
      .tri_beat        (tri_out_word_q[129:128]),
      .tri_data        (tri_out_word_q[127:0]),
      .load_mark_valid (load_mark_valid),
      .load_mark_slot  (tri_pin_slot_q),
      .disp_valid      (disp_valid),
      .disp_beat       (disp_beat),
      .disp_data       (disp_data),
      .res_fire        (res_fire),
      .replay_valid    (replay_valid),
      .replay_hit      (replay_hit),
      .replay_ready    (replay_ready),
      .credit_return   (credit_return),
      .slot_done_valid (slot_done_valid),
      .slot_done_slot  (slot_done_slot),
      .miss_valid      (miss_valid),
      .miss_tile       (miss_tile)
    );

    dms_lane_cache #(
      .TILES (TILES)
    ) u_cache (
      .clk              (clk),
      .rst_n            (lane_rst_n_q),
      .scan_en          (scan_en),
      .req_valid        (req_valid),
      .req_data         (req_data),
      .ret_valid        (ret_valid),
      .ret_miss         (ret_miss),
      .ret_data         (ret_data),
      .replay_valid     (replay_valid),
      .replay_hit       (replay_hit),
      .replay_ready     (replay_ready),
      .credit_return    (credit_return),
      .slot_done_valid  (slot_done_valid),
      .slot_done_slot   (slot_done_slot),
      .miss_valid       (miss_valid),
      .miss_tile        (miss_tile),
      .hit_event        (hit_event[k]),
      .miss_event       (miss_event[k]),
      .invalidate       (invalidate_q),
      .invalidate_busy  (invalidate_busy[k]),
      .fill_busy        (fill_busy[k]),
      .fill_req_valid   (fill_req_valid[k]),
      .fill_req_ready   (fill_req_ready[k]),
      .fill_req_addr    (fill_req_addr[35*k+34:35*k]),
      .fill_req_lw      (fill_req_lw[4*k+3:4*k]),
      .fill_beat_valid  (fill_beat_valid[k]),
      .fill_beat_data   (fill_beat_data[256*k+255:256*k]),
      .fill_beat_credit (fill_beat_credit[k])
    );

    dms_lane_results #(
      .TILES (TILES)
    ) u_results (
      .clk            (clk),
      .rst_n          (lane_rst_n_q),
      .scan_en        (scan_en),
      .tile_res_valid (tile_res_valid),
      .tile_res_ready (tile_res_ready),
      .tile_res_data  (tile_res_data),
      .res_valid      (res_valid[k]),
      .res_ready      (res_ready[k]),
      .res_data       (res_data[216*k+215:216*k]),
      .res_fire       (res_fire)
    );

    // tile chain 4t+c is chain c of tile t
    for (genvar i = 0; i < 4 * TILES; i++) begin : link
      localparam int GROUP = (3 * i) / (4 * TILES);
      localparam int GROUP_BEFORE = (i == 0) ? -1 : (3 * (i - 1)) / (4 * TILES);

      if (k < 3) begin : serial
        if (i < 4) begin : head
          assign tile_scan_in[i] = scan_head_q[4*k+i];
        end else begin : follow
          assign tile_scan_in[i] = tile_scan_out[i-4];
        end
      end else begin : grouped
        if (GROUP != GROUP_BEFORE) begin : head
          assign tile_scan_in[i] = scan_head_q[12+GROUP];
        end else begin : follow
          assign tile_scan_in[i] = tile_scan_out[i-1];
        end
      end
    end

    if (k < 3) begin : tail_serial
      assign scan_tail[4*k+3:4*k] = tile_scan_out[4*TILES-1:4*TILES-4];
    end else begin : tail_grouped
      for (genvar j = 0; j < 3; j++) begin : group
        assign scan_tail[12+j] = tile_scan_out[((j + 1) * 4 * TILES + 2) / 3 - 1];
      end
    end

    for (genvar t = 0; t < TILES; t++) begin : tile
      logic tile_rst_n_q;

      always_ff @(posedge clk) begin
        tile_rst_n_q <= rst_sync_n;
      end

      dms_tile u_tile (
        .clk        (clk),
        .rst_n      (tile_rst_n_q),
        .disp_valid (disp_valid[t]),
        .disp_beat  (disp_beat[2*t+1:2*t]),
        .disp_data  (disp_data[192*t+191:192*t]),
        .ret_valid  (ret_valid),
        .ret_miss   (ret_miss),
        .ret_data   (ret_data),
        .res_ready  (tile_res_ready[t]),
        .scan_en    (scan_en),
        .scan_in    (tile_scan_in[4*t+3:4*t]),
        .req_valid  (req_valid[t]),
        .req_data   (req_data[95*t+94:95*t]),
        .res_valid  (tile_res_valid[t]),
        .res_data   (tile_res_data[216*t+215:216*t]),
        .scan_out   (tile_scan_out[4*t+3:4*t])
      );
    end
  end

  // AXI read manager
  // ARVALID is gated by rst_n itself, so it is low at every edge at which a
  // reset is sampled, as AXI requires of a manager. The reader's own reset
  // arrives two synchronizer edges later.
  logic reader_arvalid;

  assign axi_arvalid = reader_arvalid && rst_n;

  dms_axi_reader u_reader (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .fill_req_valid   (fill_req_valid),
    .fill_req_ready   (fill_req_ready),
    .fill_req_addr    (fill_req_addr),
    .fill_req_lw      (fill_req_lw),
    .fill_beat_valid  (fill_beat_valid),
    .fill_beat_data   (fill_beat_data),
    .fill_beat_credit (fill_beat_credit),
    .axi_arvalid      (reader_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_arid         (axi_arid),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rid          (axi_rid),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .err_event        (err_event)
  );

  // registers
  dms_regs #(
    .TILES_PER_LANE (TILES)
  ) u_regs (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_sync_n),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .invalidate      (invalidate),
    .invalidate_busy (invalidate_busy),
    .fill_busy       (fill_busy),
    .hit_event       (hit_event),
    .miss_event      (miss_event),
    .err_event       (err_event)
  );

endmodule
