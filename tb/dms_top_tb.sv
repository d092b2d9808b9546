// Self-checking testbench of dms_top

module dms_top_tb;

  import dms_tb_pkg::*;

  localparam int QUIET_AFTER = 5;
  localparam int STALL_LIMIT = 6000;

  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] CTRL_ADDRESS = 8'h04;
  localparam logic [7:0] STATUS_ADDRESS = 8'h08;
  localparam logic [7:0] CONFIG_ADDRESS = 8'h0C;
  localparam logic [7:0] HIT_COUNT_ADDRESS = 8'h10;
  localparam logic [7:0] MISS_COUNT_ADDRESS = 8'h20;
  localparam logic [7:0] ERR_COUNT_ADDRESS = 8'h30;

  // clocks and resets
  real clk_period_ns = 1.0;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic core_active = 1'b0;
  logic armed = 1'b0;

  // ports
  logic [3:0]   hit_valid;
  logic [3:0]   hit_ready;
  logic [191:0] hit_data;
  logic         tri_valid;
  logic         tri_ready;
  logic [1:0]   tri_lane;
  logic [5:0]   tri_slot;
  logic [1:0]   tri_beat;
  logic [127:0] tri_data;
  logic [3:0]   res_valid;
  logic [3:0]   res_ready;
  logic [863:0] res_data;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [1:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         test_mode = 1'b0;

  dms_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .hit_valid   (hit_valid),
    .hit_ready   (hit_ready),
    .hit_data    (hit_data),
    .tri_valid   (tri_valid),
    .tri_ready   (tri_ready),
    .tri_lane    (tri_lane),
    .tri_slot    (tri_slot),
    .tri_beat    (tri_beat),
    .tri_data    (tri_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .test_mode   (test_mode)
  );

  dms_tb_axi_memory u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arid    (axi_arid),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rid     (axi_rid),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  dms_tb_triangle_loader u_loader (
    .clk       (clk),
    .active    (core_active),
    .tri_valid (tri_valid),
    .tri_ready (tri_ready),
    .tri_lane  (tri_lane),
    .tri_slot  (tri_slot),
    .tri_beat  (tri_beat),
    .tri_data  (tri_data)
  );

  dms_tb_hit_driver u_hits (
    .clk       (clk),
    .active    (core_active),
    .hit_valid (hit_valid),
    .hit_ready (hit_ready),
    .hit_data  (hit_data)
  );

  dms_tb_scoreboard u_scoreboard (
    .clk       (clk),
    .rst_n     (rst_n),
    .armed     (armed),
    .hit_valid (hit_valid),
    .hit_ready (hit_ready),
    .hit_data  (hit_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data)
  );

  dms_tb_register_driver u_registers (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // cfg_clk runs 0.26% slow so that its phase against clk drifts through every position
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #3.7;
    forever begin
      #5.013 cfg_clk = ~cfg_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // run state
  string test_name;
  longint max_cycles = 60000;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int last_reset_length = 0;
  int core_resets = 0;
  int results_at_reset [LANES] = '{0, 0, 0, 0};
  int beat_target = -1;
  int beat_resets = 0;
  int fill_beats [LANES] = '{0, 0, 0, 0};
  logic cfg_ack_before = 1'b0;

  // Every handshake output is low from the fourth edge of a core reset and for two edges after it.
  always @(posedge clk) begin
    bit quiet;
    if (scan_shift) begin
      core_low_edges = 0;
      core_high_edges = 0;
    end else if (!rst_n) begin
      core_low_edges = core_low_edges + 1;
      core_high_edges = 0;
      if (core_low_edges >= QUIET_AFTER) begin
        armed <= 1'b1;
      end
    end else begin
      if (core_low_edges > 0) begin
        last_reset_length = core_low_edges;
      end
      core_low_edges = 0;
      core_high_edges = core_high_edges + 1;
    end
    quiet = (!rst_n && core_low_edges >= QUIET_AFTER) ||
            (rst_n && core_high_edges <= 2 && last_reset_length >= QUIET_AFTER);
    if (quiet) begin
      string when;
      when = rst_n ? $sformatf("at edge %0d after a core reset", core_high_edges)
                   : $sformatf("at edge %0d of a core reset", core_low_edges);
      check(hit_ready == 4'b0000, $sformatf("hit_ready %b %s", hit_ready, when));
      check(!tri_ready, $sformatf("tri_ready high %s", when));
      check(res_valid == 4'b0000, $sformatf("res_valid %b %s", res_valid, when));
      if (rst_n) begin
        check(!axi_arvalid, $sformatf("axi_arvalid high %s", when));
      end
      check(!axi_rready, $sformatf("axi_rready high %s", when));
    end
  end

  // rst_n is also the AXI interface's reset, so ARVALID must be low at every edge that samples it low.
  // The clocking block takes both from before the edge: a process that drives rst_n at a clk edge is
  // otherwise seen by some processes of that edge and not by others.
  clocking port_sample @(posedge clk);
    input rst_n, axi_arvalid;
  endclocking

  int sampled_low_edges = 0;

  always @(port_sample) begin
    sampled_low_edges = port_sample.rst_n ? 0 : sampled_low_edges + 1;
    if (!scan_shift && !port_sample.rst_n) begin
      check(!port_sample.axi_arvalid, $sformatf("axi_arvalid high at edge %0d of a core reset", sampled_low_edges));
    end
  end

  // no register access completes while the core has been in reset longer than a crossing takes
  always @(posedge cfg_clk) begin
    if (cfg_rst_n && reg_ack && !cfg_ack_before) begin
      check(core_low_edges < 60, "reg_ack rose while the core was in reset");
    end
    cfg_ack_before <= reg_ack;
  end

  // fill beat counter, and the reset that lands after a chosen beat of a fill
  always @(posedge clk) begin
    if (!rst_n) begin
      foreach (fill_beats[id]) begin
        fill_beats[id] = 0;
      end
    end else if (axi_rvalid && axi_rready) begin
      int position;
      position = fill_beats[axi_rid] % 16;
      fill_beats[axi_rid]++;
      last_progress = cycle;
      if (beat_target == position) begin
        rst_n <= 1'b0;
        core_active <= 1'b0;
        beat_target = -1;
        beat_resets++;
      end
    end
  end

  // Fills of one tile on one lane, counted by the first burst of each fill. An empty address takes the
  // next burst of the lane.
  int watch_lane = -1;
  logic [39:0] watch_address = '1;
  int watch_fills = 0;

  always @(posedge clk) begin
    if (rst_n && axi_arvalid && axi_arready && int'(axi_arid) == watch_lane) begin
      if (watch_address == '1) begin
        watch_address = axi_araddr;
      end
      watch_fills += (axi_araddr == watch_address) ? 1 : 0;
    end
  end

  task automatic watch_tile(input int lane);
    watch_lane = lane;
    watch_address = '1;
    watch_fills = 0;
  endtask

  // first burst address of every fill, per lane
  logic [39:0] fill_addresses [LANES][$];
  int requested_beats [LANES] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    if (!rst_n) begin
      foreach (requested_beats[id]) begin
        requested_beats[id] = 0;
      end
    end else if (axi_arvalid && axi_arready) begin
      if (requested_beats[axi_arid] % 16 == 0) begin
        fill_addresses[axi_arid].push_back(axi_araddr);
      end
      requested_beats[axi_arid] += int'(axi_arlen) + 1;
    end
  end

  // new hits taken while the lane has a fill outstanding, and cycles without a hit offered
  bit interleaving = 0;
  int taken_during_fill [LANES] = '{0, 0, 0, 0};
  int gap_cycles [LANES] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    if (interleaving) begin
      for (int lane = 0; lane < LANES; lane++) begin
        taken_during_fill[lane] += (hit_valid[lane] && hit_ready[lane] && u_memory.outstanding(lane) > 0) ? 1 : 0;
        gap_cycles[lane] += (!hit_valid[lane] && lane_queue[lane].size() > 0) ? 1 : 0;
      end
    end
  end

  // offered load during the workload window
  bit measuring = 0;
  int refused_cycles [LANES] = '{0, 0, 0, 0};
  int idle_cycles [LANES] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    if (measuring) begin
      for (int lane = 0; lane < LANES; lane++) begin
        refused_cycles[lane] += (hit_valid[lane] && !hit_ready[lane]) ? 1 : 0;
        idle_cycles[lane] += hit_valid[lane] ? 0 : 1;
      end
    end
  end

  // watchdog
  task automatic dump_state();
    int in_flight [LANES];
    foreach (in_flight[lane]) begin
      in_flight[lane] = 0;
    end
    foreach (flight[key]) begin
      in_flight[key[30:29]]++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      $display("  lane %0d: queued %0d, in flight %0d, accepted %0d, results %0d, hit_valid %b hit_ready %b res_valid %b",
               lane, lane_queue[lane].size(), in_flight[lane], lane_accepted[lane], lane_results[lane],
               hit_valid[lane], hit_ready[lane], res_valid[lane]);
    end
    for (int id = 0; id < LANES; id++) begin
      $display("  axi id %0d: beats requested %0d, returned %0d", id, u_memory.beats_requested[id],
               u_memory.beats_since_reset[id]);
    end
    $display("  triangle loader: record %0d beat %0d, %0d records queued, tri_valid %b tri_ready %b",
             u_loader.record, u_loader.beat, record_queue.size(), tri_valid, tri_ready);
  endtask

  task automatic stop_run(string reason);
    error(reason);
    dump_state();
    finish_run();
  endtask

  always @(posedge clk) begin
    if (!finishing && cycle > max_cycles) begin
      stop_run($sformatf("watchdog: test %s ran past %0d cycles", test_name, max_cycles));
    end
    if (!finishing && (!traffic_done() || !u_loader.idle()) && cycle - last_progress > STALL_LIMIT) begin
      stop_run($sformatf("watchdog: no hit, result, triangle beat or R beat for %0d cycles with %0d hits outstanding",
                         STALL_LIMIT, hits_enqueued - hits_finished));
    end
  end

  // common steps
  task automatic open_case(input string name, input bit second_hits, input bit second_records);
    string folder;
    folder = {"tests/cases/", name, "/"};
    clear_case();
    u_memory.clear_image();
    u_memory.load_image({folder, "mem.hex"});
    load_records({folder, "tri.hex"}, 1);
    load_hits({folder, "hits.hex"}, {folder, "expect.hex"}, 1);
    if (second_records) begin
      load_records({folder, "tri2.hex"}, 2);
    end
    if (second_hits) begin
      load_hits({folder, "hits2.hex"}, {folder, "expect2.hex"}, 2);
    end
    $display("case %s: %0d records, %0d hits", name, record_total, hit_total);
  endtask

  task automatic power_on(input int core_length, input int cfg_length);
    fork
      begin
        repeat (core_length - 1) @(posedge clk);
        core_active <= 1'b1;
        @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (cfg_length) @(posedge cfg_clk);
        cfg_rst_n <= 1'b1;
      end
    join
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic load_records_first(input int phase);
    enqueue_records(phase);
    while (!u_loader.idle()) @(posedge clk);
    wait_cycles(2);
  endtask

  task automatic wait_traffic();
    while (!traffic_done()) @(posedge clk);
    wait_cycles(20);
  endtask

  // Called at a clk edge: rst_n is low from the next edge for length edges. Hits in flight are dropped
  // once the ports are quiet and sent again after the reset, together with a repeated record so that
  // the triangle port also sees a beat in the first cycle after reset.
  task automatic core_reset(input int length);
    rst_n <= 1'b0;
    core_active <= 1'b0;
    core_reset_tail(length);
  endtask

  task automatic core_reset_tail(input int length);
    repeat (5) @(posedge clk);
    drop_in_flight();
    foreach (results_at_reset[lane]) begin
      results_at_reset[lane] = lane_results[lane];
    end
    if (record_total > 0) begin
      int record;
      record = current_record[hit_lane[0]][slot_of_hit(hit_word[0])];
      if (record >= 0 && record_started[record]) begin
        record_queue.push_front(record);
      end
    end
    repeat (length - 6) @(posedge clk);
    core_active <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    core_resets++;
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    @(posedge cfg_clk);
    u_registers.read(address, value);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] value);
    @(posedge cfg_clk);
    u_registers.write(address, value);
  endtask

  task automatic register_expect(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask,
                            input string name);
    @(posedge cfg_clk);
    u_registers.expect_read(address, value, mask, name);
  endtask

  task automatic check_hit_counters();
    for (int lane = 0; lane < LANES; lane++) begin
      register_expect(HIT_COUNT_ADDRESS + 8'(4 * lane), 32'(lane_results[lane] - results_at_reset[lane]), '1,
                 $sformatf("HIT_COUNT[%0d]", lane));
    end
  endtask

  task automatic invalidate_and_wait(output int polls, output bit seen_busy);
    logic [31:0] status;
    register_write(CTRL_ADDRESS, 32'h1);
    polls = 0;
    seen_busy = 0;
    do begin
      register_read(STATUS_ADDRESS, status);
      polls++;
      seen_busy |= status[0];
    end while (status[0] && polls < 200);
    check(!status[0], "INVALIDATE_BUSY stays high after 200 STATUS reads");
  endtask

  function automatic int phase_size(input int phase);
    int total;
    total = 0;
    for (int hit = 0; hit < hit_total; hit++) begin
      total += (hit_phase[hit] == phase) ? 1 : 0;
    end
    return total;
  endfunction

  function automatic int accepted_in_phase(input int phase);
    int total;
    total = 0;
    for (int hit = 0; hit < hit_total; hit++) begin
      total += (hit_phase[hit] == phase && (hit_state[hit] == HIT_IN_FLIGHT || hit_state[hit] == HIT_DONE)) ? 1 : 0;
    end
    return total;
  endfunction

  task automatic end_checks();
    check(flight.size() == 0, $sformatf("%0d hits still in flight at the end", flight.size()));
    for (int hit = 0; hit < hit_total; hit++) begin
      if (hit_state[hit] == HIT_QUEUED || hit_state[hit] == HIT_IN_FLIGHT) begin
        error($sformatf("hit %0d (lane %0d ray %h) has no result", hit, hit_lane[hit], ray_of_hit(hit_word[hit])));
        break;
      end
    end
    check(hits_lost == 0, $sformatf("%0d hits lost their record across a reset", hits_lost));
    for (int id = 0; id < LANES; id++) begin
      check(u_memory.outstanding(id) == 0, $sformatf("AXI id %0d has %0d beats outstanding at the end", id,
                                                     u_memory.outstanding(id)));
      check(u_memory.beats_requested[id] % 16 == 0,
            $sformatf("AXI id %0d requested %0d beats since reset, not whole 16-beat fills", id,
                      u_memory.beats_requested[id]));
    end
  endtask

  task automatic finish_run();
    finishing = 1;
    $display("summary: %0d hits accepted, %0d results checked, %0d hits dropped by reset, %0d core resets, %0d register accesses",
             accepted_total, results_total, hits_dropped, core_resets, u_registers.accesses);
    $display("summary: %0d AR bursts (%0d split at 4 KB), %0d R beats, %0d cycles with an R beat held by axi_rready",
             u_memory.bursts_total, u_memory.split_bursts, u_memory.beats_total, u_memory.held_beats);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks of %0d in test %s", errors, checks, test_name);
    end
    $finish;
  endtask

  // runs
  task automatic run_directed();
    open_case("directed", 0, 0);
    power_on(20, 10);
    load_records_first(1);
    phase_enabled[1] = 1;
    enqueue_hits(1, MAX_HITS);
    wait_traffic();
    end_checks();
    check_hit_counters();
  endtask

  task automatic run_random();
    open_case("random", 0, 0);
    u_memory.latency_min = 10;
    u_memory.latency_max = 90;
    u_memory.gap_percent = 20;
    u_memory.interleave = 1;
    u_memory.arready_percent = 60;
    u_loader.gap_percent = 30;
    u_hits.gap_percent = 30;
    u_scoreboard.ready_percent = 60;
    power_on(20, 10);
    enqueue_records(1);
    phase_enabled[1] = 1;
    enqueue_hits(1, MAX_HITS);
    wait_traffic();
    end_checks();
    check_hit_counters();
  endtask

  // One hit at a time on a lane from reset, each on a tile of its own, checked against a model of the
  // lane's tags. With a single hit in flight no slot is ever held by a replay when a victim is chosen,
  // so a miss takes the lowest invalid slot, else the valid slot at the round-robin pointer, and the
  // pointer moves past it. Three rounds over 17 tiles make every access miss and walk the pointer
  // through all 16 slots twice. Random accesses over 20 tiles follow, which mix hits and misses.
  task automatic victim_sequence(input int lane);
    localparam int CACHE_SLOTS = 16;
    localparam int TILES = 20;
    localparam int CYCLED = 17;
    int tile_hit [TILES];
    logic [39:0] tile_tag [TILES];
    bit tile_known [TILES];
    logic [39:0] slot_tag [CACHE_SLOTS];
    bit slot_valid [CACHE_SLOTS];
    int pointer;
    int order [$];
    int fills_expected;
    int fills_seen;

    // the lane's first hit on each of triangle slots 0 to 19, every one on a tile of its own
    for (int tile = 0; tile < TILES; tile++) begin
      tile_hit[tile] = -1;
      tile_known[tile] = 0;
      for (int hit = 0; hit < hit_total && tile_hit[tile] < 0; hit++) begin
        if (hit_lane[hit] == lane && hit_phase[hit] == 1 && slot_of_hit(hit_word[hit]) == tile) begin
          tile_hit[tile] = hit;
        end
      end
      if (tile_hit[tile] < 0) begin
        error($sformatf("victim: lane %0d has no hit on triangle slot %0d", lane, tile));
        return;
      end
    end
    foreach (slot_valid[slot]) begin
      slot_valid[slot] = 0;
    end
    pointer = 0;

    for (int n = 0; n < 3 * CYCLED; n++) begin
      order.push_back(n % CYCLED);
    end
    for (int n = 0; n < 40; n++) begin
      order.push_back(int'($urandom_range(TILES - 1)));
    end

    fills_expected = 0;
    fills_seen = 0;
    foreach (order[position]) begin
      int tile;
      int hit;
      int cached;
      int first;
      int fills;
      tile = order[position];
      hit = tile_hit[tile];
      cached = -1;
      for (int slot = 0; slot < CACHE_SLOTS; slot++) begin
        if (slot_valid[slot] && tile_known[tile] && slot_tag[slot] == tile_tag[tile]) begin
          cached = slot;
        end
      end

      first = fill_addresses[lane].size();
      hit_state[hit] = HIT_QUEUED;
      lane_queue[lane].push_back(hit);
      hits_enqueued++;
      while (hit_state[hit] != HIT_DONE) @(posedge clk);
      fills = fill_addresses[lane].size() - first;
      fills_seen += fills;

      if (cached >= 0) begin
        check(fills == 0, $sformatf("victim: lane %0d access %0d on triangle slot %0d: its tile %h is in cache slot %0d, but %0d fills went out",
                                    lane, position, tile, tile_tag[tile], cached, fills));
      end else begin
        int victim;
        logic [39:0] address;
        fills_expected++;
        if (fills != 1) begin
          error($sformatf("victim: lane %0d access %0d on triangle slot %0d: %0d fills, 1 expected since the victim rule leaves its tile uncached",
                          lane, position, tile, fills));
          continue;
        end
        address = fill_addresses[lane][first];
        if (tile_known[tile]) begin
          check(address == tile_tag[tile], $sformatf("victim: lane %0d access %0d on triangle slot %0d filled %h, its tile is %h",
                                                     lane, position, tile, address, tile_tag[tile]));
        end else begin
          for (int other = 0; other < TILES; other++) begin
            check(!(tile_known[other] && tile_tag[other] == address),
                  $sformatf("victim: lane %0d triangle slots %0d and %0d fill the same tile %h", lane, other, tile, address));
          end
          tile_tag[tile] = address;
          tile_known[tile] = 1;
        end

        // lowest invalid slot, else the first valid slot at or after the pointer
        victim = -1;
        for (int slot = 0; slot < CACHE_SLOTS && victim < 0; slot++) begin
          if (!slot_valid[slot]) begin
            victim = slot;
          end
        end
        if (victim < 0) begin
          for (int step = 0; step < CACHE_SLOTS && victim < 0; step++) begin
            if (slot_valid[(pointer + step) % CACHE_SLOTS]) begin
              victim = (pointer + step) % CACHE_SLOTS;
            end
          end
          pointer = (victim + 1) % CACHE_SLOTS;
        end
        slot_tag[victim] = address;
        slot_valid[victim] = 1;
      end
    end
    $display("victim: lane %0d, %0d accesses one at a time, %0d fills seen, %0d predicted by the victim rule",
             lane, order.size(), fills_seen, fills_expected);
    check(fills_seen == fills_expected, $sformatf("victim: lane %0d made %0d fills, the victim rule predicts %0d",
                                                  lane, fills_seen, fills_expected));
  endtask

  // One hit of lane 0 on each of six tiles that the victim sequence left uncached, with the R channel
  // held until their fills are outstanding. The beats then come back to back with no other lane
  // busy, and the reader must take one in every cycle once the first few have passed.
  task automatic back_to_back_beats();
    localparam int TILES = 6;
    localparam int SETTLE = 4;
    bit queued [SLOTS];
    longint started;
    int cycles;
    int beats;
    int refused;
    int first_refused;
    u_memory.latency_min = 2;
    u_memory.latency_max = 8;
    u_memory.gap_percent = 100;
    foreach (queued[slot]) begin
      queued[slot] = 0;
    end
    for (int hit = 0; hit < hit_total; hit++) begin
      int slot;
      slot = slot_of_hit(hit_word[hit]);
      if (hit_lane[hit] == 0 && hit_phase[hit] == 1 && slot >= 20 && slot < 20 + TILES && !queued[slot] &&
          hit_state[hit] == HIT_IDLE) begin
        queued[slot] = 1;
        hit_state[hit] = HIT_QUEUED;
        lane_queue[0].push_back(hit);
        hits_enqueued++;
      end
    end

    // R held until the fills are outstanding and their bursts are due
    started = cycle;
    while (u_memory.outstanding(0) < 16 * TILES && cycle - started < 2000) @(posedge clk);
    wait_cycles(10);
    check(u_memory.outstanding(0) == 16 * TILES,
          $sformatf("thrash: lane 0 has %0d R beats outstanding with the R channel held, %0d expected",
                    u_memory.outstanding(0), 16 * TILES));
    for (int id = 1; id < LANES; id++) begin
      check(u_memory.outstanding(id) == 0, $sformatf("thrash: AXI id %0d has beats outstanding", id));
    end

    // every cycle from the first offered beat until the memory has none ready
    u_memory.gap_percent = 0;
    started = cycle;
    while (!axi_rvalid && cycle - started < 100) @(posedge clk);
    cycles = 0;
    beats = 0;
    refused = 0;
    first_refused = -1;
    while (axi_rvalid) begin
      check(axi_rid == 2'd0, $sformatf("thrash: R beat for id %0d while only lane 0 fills", axi_rid));
      if (axi_rready) begin
        beats++;
      end else if (cycles >= SETTLE) begin
        refused++;
        first_refused = (first_refused < 0) ? cycles : first_refused;
      end
      cycles++;
      @(posedge clk);
    end
    $display("thrash: lane 0 took %0d R beats in %0d cycles of beats offered back to back", beats, cycles);
    check(beats == 16 * TILES, $sformatf("thrash: %0d R beats came back to back, %0d expected", beats, 16 * TILES));
    check(refused == 0, $sformatf("thrash: axi_rready low in %0d of %0d cycles with lane 0's beats back to back, first in cycle %0d",
                                  refused, cycles - SETTLE, first_refused));
    wait_traffic();
  endtask

  task automatic run_thrash();
    int fills_before [LANES];
    int results_before [LANES];
    open_case("thrash", 1, 0);
    max_cycles = 120000;
    power_on(20, 10);
    load_records_first(1);
    phase_enabled[1] = 1;

    // the victim rule on every lane from reset, with short fills
    u_memory.latency_min = 2;
    u_memory.latency_max = 8;
    fork
      victim_sequence(0);
      victim_sequence(1);
      victim_sequence(2);
      victim_sequence(3);
    join
    wait_traffic();
    back_to_back_beats();

    // all three rounds of every lane, with slow and stalled fills
    u_memory.latency_min = 20;
    u_memory.latency_max = 60;
    u_memory.sticky = 1;
    u_memory.stall_period = 500;
    u_memory.stall_length = 250;
    u_scoreboard.ready_percent = 90;
    enqueue_hits(1, MAX_HITS);
    wait_traffic();
    end_checks();
    check_hit_counters();
    check(u_memory.held_beats == 0, $sformatf("thrash: axi_rready held back %0d R beats", u_memory.held_beats));

    // Short fills and gaps in the hit stream on 20 and 28 tiles, so that slots are evicted while
    // replays are between the front end and the tags.
    u_memory.latency_min = 2;
    u_memory.latency_max = 8;
    u_memory.sticky = 0;
    u_memory.stall_period = 0;
    u_hits.gap_percent = 30;
    for (int lane = 0; lane < LANES; lane++) begin
      fills_before[lane] = u_memory.beats_requested[lane] / 16;
      results_before[lane] = lane_results[lane];
    end
    interleaving = 1;
    phase_enabled[2] = 1;
    enqueue_hits(2, MAX_HITS);
    wait_traffic();
    interleaving = 0;
    end_checks();
    check_hit_counters();
    for (int lane = 0; lane < 2; lane++) begin
      int fills;
      int results;
      fills = u_memory.beats_requested[lane] / 16 - fills_before[lane];
      results = lane_results[lane] - results_before[lane];
      $display("thrash: lane %0d, %0d hits with short fills, %0d fills, %0d new hits taken during a fill, %0d gap cycles",
               lane, results, fills, taken_during_fill[lane], gap_cycles[lane]);
      check(fills >= results / 20, $sformatf("thrash: lane %0d needed only %0d fills for %0d hits", lane, fills, results));
      check(taken_during_fill[lane] >= results / 4,
            $sformatf("thrash: lane %0d took only %0d new hits during a fill", lane, taken_during_fill[lane]));
      check(gap_cycles[lane] > 0, $sformatf("thrash: lane %0d hit stream had no gap", lane));
    end
    check(lane_results[0] - results_before[0] + lane_results[1] - results_before[1] >= 3000,
          "thrash: fewer than 3000 hits with short fills");
  endtask

  task automatic run_edges();
    open_case("edges", 0, 0);
    u_memory.latency_min = 30;
    u_memory.latency_max = 100;
    u_memory.gap_percent = 10;
    power_on(20, 10);
    load_records_first(1);
    phase_enabled[1] = 1;
    enqueue_hits(1, MAX_HITS);
    wait_traffic();
    end_checks();
    check(u_memory.split_bursts > 0, "edges: no fill was split at a 4 KB boundary");
  endtask

  task automatic run_coldhot();
    longint first_beat;
    longint window_open;
    open_case("coldhot", 0, 0);
    u_memory.latency_min = 220;
    u_memory.latency_max = 220;
    power_on(20, 10);
    load_records_first(1);
    phase_enabled[1] = 1;
    enqueue_hits(1, MAX_HITS);
    window_open = cycle;
    while (u_memory.beats_total == 0 && !traffic_done()) @(posedge clk);
    first_beat = cycle;
    $display("coldhot: %0d hits accepted in the %0d cycles before the first fill beat returned", lane_accepted[0],
             first_beat - window_open);
    wait_traffic();
    end_checks();
    check_hit_counters();
  endtask

  task automatic run_reload();
    int waiting_at_reload [LANES];
    bit noted [LANES];
    open_case("reload", 1, 1);
    u_memory.latency_min = 150;
    u_memory.latency_max = 200;
    u_loader.gap_min = 2;
    u_loader.gap_max = 5;
    power_on(20, 10);
    foreach (noted[lane]) begin
      noted[lane] = 0;
      waiting_at_reload[lane] = 0;
    end
    enqueue_records(1);
    enqueue_records(2);
    phase_enabled[1] = 1;
    phase_enabled[2] = 1;
    enqueue_hits(1, MAX_HITS);
    enqueue_hits(2, MAX_HITS);
    while (!traffic_done()) begin
      @(posedge clk);
      if (tri_valid && tri_beat == 2'd0 && u_loader.record >= 0 && record_phase[u_loader.record] == 2 &&
          !noted[tri_lane]) begin
        noted[tri_lane] = 1;
        foreach (flight[key]) begin
          if (key[30:29] == tri_lane && hit_phase[flight[key]] == 1 &&
              slot_of_hit(hit_word[flight[key]]) == tri_slot) begin
            waiting_at_reload[tri_lane]++;
          end
        end
      end
    end
    wait_cycles(20);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("reload: lane %0d had %0d hits on the old record in flight when beat 0 was offered", lane,
               waiting_at_reload[lane]);
    end
    check(waiting_at_reload.sum() > 0, "reload: no reload was offered while hits on its old record were in flight");
    end_checks();
  endtask

  task automatic run_invalidate();
    int polls;
    bit seen_busy;
    bit filling;
    longint write_cycle;
    longint started;
    logic [31:0] status;
    open_case("invalidate", 1, 0);
    load_records("tests/cases/invalidate/tri3.hex", 3);
    for (int phase = 3; phase <= 7; phase++) begin
      string old_name;
      old_name = (phase == 4 || phase == 6) ? $sformatf("tests/cases/invalidate/expect%0d_old.hex", phase) : "";
      load_hits($sformatf("tests/cases/invalidate/hits%0d.hex", phase),
                $sformatf("tests/cases/invalidate/expect%0d.hex", phase), phase, old_name);
    end
    u_memory.latency_min = 40;
    u_memory.latency_max = 60;
    power_on(20, 10);
    load_records_first(1);
    phase_enabled[1] = 1;

    // Slots 0 to 3 finish first. The slot 4 and 5 hits then go out against slow fills, so that the
    // invalidate finds those fills in flight.
    enqueue_slots(1, 0, 3);
    wait_traffic();
    u_memory.latency_min = 600;
    u_memory.latency_max = 600;
    enqueue_slots(1, 4, 5);
    started = cycle;
    forever begin
      int outstanding;
      outstanding = 0;
      for (int id = 0; id < LANES; id++) begin
        outstanding += u_memory.outstanding(id) > 0 ? 1 : 0;
      end
      if (outstanding == LANES || cycle - started > 300) begin
        break;
      end
      @(posedge clk);
    end

    // rewrite memory and invalidate while slot 4 and 5 fills are outstanding
    filling = 0;
    for (int id = 0; id < LANES; id++) begin
      filling |= u_memory.outstanding(id) > 0;
    end
    check(filling, "invalidate: no fill was in flight when the invalidate was written");
    u_memory.load_image("tests/cases/invalidate/mem2.hex");
    write_cycle = cycle;
    register_write(CTRL_ADDRESS, 32'h1);
    register_read(STATUS_ADDRESS, status);
    for (int id = 0; id < LANES; id++) begin
      if (u_memory.outstanding(id) > 0 && u_memory.busy_since[id] <= write_cycle) begin
        check(status[0], $sformatf("INVALIDATE_BUSY is low while lane %0d still fills from before the invalidate", id));
      end
    end

    // a second invalidate while the first is still busy
    register_write(CTRL_ADDRESS, 32'h1);
    u_memory.latency_min = 40;
    u_memory.latency_max = 60;
    register_read(STATUS_ADDRESS, status);
    polls = 1;
    while (status[0] && polls < 200) begin
      register_read(STATUS_ADDRESS, status);
      polls++;
    end
    check(!status[0], "INVALIDATE_BUSY stays high after 200 STATUS reads");
    $display("invalidate: INVALIDATE_BUSY fell after %0d STATUS reads", polls);

    // phase 2 on the new memory, with another invalidate while its hits are in flight
    phase_enabled[2] = 1;
    enqueue_hits(2, MAX_HITS);
    while (accepted_in_phase(2) < phase_size(2) / 2 && !traffic_done()) @(posedge clk);
    invalidate_and_wait(polls, seen_busy);
    wait_traffic();
    end_checks();
    check_hit_counters();
    replay_across_invalidate();
    invalidate_during_fill();
  endtask

  function automatic int first_hit(input int phase);
    for (int hit = 0; hit < hit_total; hit++) begin
      if (hit_phase[hit] == phase) begin
        return hit;
      end
    end
    return -1;
  endfunction

  task automatic wait_busy_low();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      register_read(STATUS_ADDRESS, status);
      polls++;
    end while (status[0] && polls < 200);
    check(!status[0], "INVALIDATE_BUSY stays high after 200 STATUS reads");
  endtask

  // Lane 0 holds tile A's replay while res_ready is low and every result entry is taken by hits on W.
  // A's fill lands, memory and cache are invalidated, and the replay must then fetch A a second time.
  task automatic replay_across_invalidate();
    logic [31:0] configuration;
    logic [31:0] status;
    int hit_a;
    int accepted;
    int quiet;
    int in_flight;
    int beats_before;
    longint started;
    longint last_taken;
    longint first_beat;
    register_read(CONFIG_ADDRESS, configuration);
    u_memory.latency_min = 20;
    u_memory.latency_max = 40;
    load_records_first(3);
    phase_enabled[3] = 1;
    enqueue_hits(3, MAX_HITS);
    wait_traffic();

    // A, then hits on W until the lane stops taking them. A's fill is slow, so that every result
    // entry is taken before A's replay could be dispatched.
    u_scoreboard.held_low = 4'b0001;
    u_memory.latency_min = 200;
    u_memory.latency_max = 200;
    wait_cycles(4);
    watch_tile(0);
    hit_a = first_hit(4);
    phase_enabled[4] = 1;
    enqueue_hits(4, MAX_HITS);
    accepted = lane_accepted[0];
    beats_before = fill_beats[0];
    quiet = 0;
    started = cycle;
    last_taken = cycle;
    first_beat = 0;
    while (cycle - started < 4000) begin
      @(posedge clk);
      if (lane_accepted[0] != accepted) begin
        last_taken = cycle;
      end
      if (first_beat == 0 && fill_beats[0] != beats_before) begin
        first_beat = cycle;
      end
      quiet = (lane_accepted[0] == accepted) ? quiet + 1 : 0;
      accepted = lane_accepted[0];
      if (quiet >= 100 && watch_fills == 1 && u_memory.outstanding(0) == 0) begin
        break;
      end
    end
    in_flight = 0;
    foreach (flight[key]) begin
      in_flight += (key[30:29] == 2'd0) ? 1 : 0;
    end
    $display("invalidate: lane 0 holds %0d hits with res_ready low, %0d fill of tile A before the invalidate",
             in_flight, watch_fills);
    $display("invalidate: lane 0 took its last hit at cycle %0d, the first beat of A's fill returned at cycle %0d",
             last_taken, first_beat);
    check(hit_state[hit_a] == HIT_IN_FLIGHT, "invalidate: the hit on tile A was not taken before res_ready rose");
    check(first_beat > last_taken, "invalidate: lane 0 still took hits when the fill of tile A returned");
    check(watch_fills == 1 && u_memory.outstanding(0) == 0, "invalidate: the fill of tile A did not land");
    check(in_flight >= int'(configuration[3:0]) * int'(configuration[23:16]) + 1,
          $sformatf("invalidate: lane 0 stopped at %0d hits, before every result entry was taken", in_flight));

    // rewrite A, invalidate, then let results drain
    u_memory.latency_min = 20;
    u_memory.latency_max = 40;
    u_memory.load_image("tests/cases/invalidate/mem3.hex");
    register_write(CTRL_ADDRESS, 32'h1);
    register_read(STATUS_ADDRESS, status);
    u_scoreboard.held_low = 4'b0000;
    while (hit_state[hit_a] != HIT_DONE && cycle - started < 20000) @(posedge clk);
    $display("invalidate: the hit on tile A completed after %0d fills of A, with %s data", watch_fills,
             hit_got_old[hit_a] ? "old" : "new");
    check(hit_state[hit_a] == HIT_DONE && watch_fills == 2,
          $sformatf("invalidate: lane 0 ray %h on tile A completed after %0d fills of A, 2 expected",
                    ray_of_hit(hit_word[hit_a]), watch_fills));
    wait_busy_low();
    wait_traffic();

    // a new hit on A reads the new data only
    phase_enabled[5] = 1;
    enqueue_hits(5, MAX_HITS);
    wait_traffic();
    end_checks();
    check_hit_counters();
  endtask

  // An invalidate that lands after the fourth beat of tile B's fill on lane 1. The fill is held back
  // until the invalidate has been written, so it lands stale and the waiting hits fetch B again.
  task automatic invalidate_during_fill();
    logic [31:0] status;
    int first_beat;
    longint started;
    u_memory.latency_min = 60;
    u_memory.latency_max = 80;
    watch_tile(1);
    first_beat = fill_beats[1];
    phase_enabled[6] = 1;
    enqueue_hits(6, MAX_HITS);
    started = cycle;
    while (fill_beats[1] - first_beat < 4 && cycle - started < 2000) @(posedge clk);
    u_memory.gap_percent = 100;
    check(fill_beats[1] - first_beat >= 4 && fill_beats[1] - first_beat < 16,
          $sformatf("invalidate: %0d beats of tile B's fill had returned when the invalidate was due",
                    fill_beats[1] - first_beat));
    u_memory.load_image("tests/cases/invalidate/mem4.hex");
    register_write(CTRL_ADDRESS, 32'h1);
    register_read(STATUS_ADDRESS, status);
    check(u_memory.outstanding(1) > 0, "invalidate: tile B's fill landed before the invalidate was written");
    check(status[0], "invalidate: INVALIDATE_BUSY is low while tile B's stale fill is outstanding");
    u_memory.gap_percent = 0;
    wait_busy_low();
    wait_traffic();
    $display("invalidate: tile B fetched %0d times", watch_fills);
    check(watch_fills == 2, $sformatf("invalidate: lane 1 fetched tile B %0d times, 2 expected", watch_fills));
    for (int hit = 0; hit < hit_total; hit++) begin
      if (hit_phase[hit] == 6) begin
        check(!hit_got_old[hit], $sformatf("invalidate: lane 1 ray %h returned tile B's data from before the rewrite",
                                           ray_of_hit(hit_word[hit])));
      end
    end

    // hits after INVALIDATE_BUSY fell read the new data only
    phase_enabled[7] = 1;
    enqueue_hits(7, MAX_HITS);
    wait_traffic();
    end_checks();
    check_hit_counters();
  endtask

  task automatic run_workload();
    longint window_start;
    longint window_end;
    int accepted_start;
    int accepted_end;
    int rate;
    int beats_start;
    logic [31:0] configuration;
    open_case("workload", 0, 0);
    u_memory.latency_min = 20;
    u_memory.latency_max = 20;
    power_on(20, 10);
    register_read(CONFIG_ADDRESS, configuration);
    load_records_first(1);
    phase_enabled[1] = 1;
    enqueue_hits(1, MAX_HITS);

    // steady window: from the end of the warm-up fills to the first lane that runs out of hits
    forever begin
      bit ready;
      ready = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        ready &= lane_accepted[lane] >= 600;
      end
      for (int id = 0; id < LANES; id++) begin
        ready &= u_memory.outstanding(id) == 0;
      end
      if (ready) begin
        break;
      end
      @(posedge clk);
    end
    window_start = cycle;
    $display("FIGURE workload_from_ns %0d", $time);
    accepted_start = accepted_total;
    beats_start = u_memory.beats_total;
    measuring = 1;
    forever begin
      bit empty;
      empty = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        empty |= lane_queue[lane].size() == 0;
      end
      if (empty) begin
        break;
      end
      @(posedge clk);
    end
    window_end = cycle;
    $display("FIGURE workload_to_ns %0d", $time);
    accepted_end = accepted_total;
    measuring = 0;
    rate = int'((longint'(accepted_end - accepted_start) * 1000) / (window_end - window_start));
    $display("workload: %0d tiles per lane, %0d hits in a %0d-cycle window, %0d R beats in the window",
             configuration[3:0], accepted_end - accepted_start, window_end - window_start,
             u_memory.beats_total - beats_start);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("workload: lane %0d, %0d cycles with a hit offered and not taken, %0d cycles with no hit offered",
               lane, refused_cycles[lane], idle_cycles[lane]);
    end
    check(window_end - window_start >= 2000, "workload: the steady window is shorter than 2000 cycles");
    wait_traffic();
    end_checks();
    check_hit_counters();

    // Results held back on a warm cache: every tile fills all its entries from back-to-back hits, so
    // each entry is written while the next hit's corners follow in the next cycles. Then they drain.
    u_scoreboard.ready_percent = 0;
    enqueue_hits(1, 60);
    last_progress = cycle;
    while (cycle - last_progress < 100) @(posedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      int in_flight;
      in_flight = 0;
      foreach (flight[key]) begin
        in_flight += (key[30:29] == lane) ? 1 : 0;
      end
      $display("workload: lane %0d holds %0d hits with res_ready low", lane, in_flight);
      check(in_flight >= int'(configuration[3:0]) * int'(configuration[23:16]),
            $sformatf("workload: lane %0d stopped at %0d hits with res_ready low, before its tiles' entries were all in use",
                      lane, in_flight));
    end
    u_scoreboard.ready_percent = 100;
    wait_traffic();
    end_checks();
    check_hit_counters();
    $display("FIGURE hits_per_kcycle %0d", rate);
  endtask

  // Chain 15 holds the cfg_clk registers only. In shift mode scan_out[15] must repeat scan_in[15] some
  // fixed number of cfg_clk edges later, possibly inverted, since the chain's length and the polarity
  // of its scan flops are set when the flow stitches it. Both resets are low throughout, and the core
  // is reset again afterwards because shifting scrambles every register.
  task automatic scan_flush();
    localparam int EDGES = 240;
    localparam int LONGEST = 120;
    bit driven [EDGES];
    bit seen [EDGES];
    int delay_found;
    bit inverted;
    scan_shift = 1;
    scan_en <= 1'b1;
    test_mode <= 1'b1;
    for (int edge_number = 0; edge_number < EDGES; edge_number++) begin
      @(posedge cfg_clk);
      seen[edge_number] = scan_out[15];
      driven[edge_number] = 1'($urandom_range(1));
      scan_in[15] <= driven[edge_number];
    end
    delay_found = -1;
    inverted = 0;
    for (int delay = 1; delay <= LONGEST && delay_found < 0; delay++) begin
      for (int polarity = 0; polarity < 2 && delay_found < 0; polarity++) begin
        bit same;
        same = 1;
        for (int edge_number = delay; edge_number < EDGES && same; edge_number++) begin
          same = seen[edge_number] == (driven[edge_number - delay] ^ 1'(polarity));
        end
        if (same) begin
          delay_found = delay;
          inverted = 1'(polarity);
        end
      end
    end
    check(delay_found > 0, $sformatf("scan chain 15: scan_out[15] does not repeat scan_in[15] within %0d cfg_clk edges",
                                     LONGEST));
    $display("scan: chain 15 passes scan_in[15] to scan_out[15] in %0d cfg_clk edges, %s", delay_found,
             inverted ? "inverted" : "not inverted");
    @(posedge cfg_clk);
    scan_en <= 1'b0;
    test_mode <= 1'b0;
    scan_in <= '0;
    @(posedge cfg_clk);
    scan_shift = 0;
    last_progress = cycle;
  endtask

  task automatic run_regs();
    logic [31:0] value;
    int polls;
    bit seen_busy;
    int fills [LANES];
    int status_checks;
    logic [7:0] unmapped [8] = '{8'h34, 8'h38, 8'h3C, 8'h40, 8'h7C, 8'h80, 8'hC4, 8'hFC};
    open_case("directed", 0, 0);
    scan_flush();

    // a read in the first cfg_clk cycle after reset
    fork
      begin
        repeat (19) @(posedge clk);
        core_active <= 1'b1;
        @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (10) @(posedge cfg_clk);
        cfg_rst_n <= 1'b1;
        u_registers.expect_read(ID_ADDRESS, ID_VALUE, '1, "ID");
      end
    join

    // every register after reset
    register_expect(ID_ADDRESS, ID_VALUE, '1, "ID");
    register_expect(8'h01, ID_VALUE, '1, "ID at byte offset 1");
    register_expect(8'h03, ID_VALUE, '1, "ID at byte offset 3");
    register_expect(CTRL_ADDRESS, 32'h0, '1, "CTRL");
    register_expect(STATUS_ADDRESS, 32'h0, '1, "STATUS");
    register_read(CONFIG_ADDRESS, value);
    check((value[3:0] == 4'd3 || value[3:0] == 4'd4) && value[7:4] == 4'd4 && value[15:8] == 8'd16 &&
          value[23:16] == 8'd11 && value[31:24] == 8'd0,
          $sformatf("CONFIG reads %h: tiles per lane 3 or 4, 4 lanes, Q 16 and E 11 expected", value));
    register_expect(8'h0E, value, '1, "CONFIG at byte offset 2");
    for (int lane = 0; lane < LANES; lane++) begin
      register_expect(HIT_COUNT_ADDRESS + 8'(4 * lane), 32'h0, '1, $sformatf("HIT_COUNT[%0d] after reset", lane));
      register_expect(MISS_COUNT_ADDRESS + 8'(4 * lane), 32'h0, '1, $sformatf("MISS_COUNT[%0d] after reset", lane));
    end
    register_expect(ERR_COUNT_ADDRESS, 32'h0, '1, "ERR_COUNT after reset");
    foreach (unmapped[n]) begin
      register_expect(unmapped[n], 32'h0, '1, "an unmapped address");
    end

    // writes to read-only and unmapped addresses change nothing
    register_write(ID_ADDRESS, 32'hFFFF_FFFF);
    register_write(CONFIG_ADDRESS, 32'h0);
    register_write(STATUS_ADDRESS, 32'hFFFF_FFFF);
    register_write(8'h44, 32'hFFFF_FFFF);
    register_write(CTRL_ADDRESS, 32'hFFFF_FFFE);
    register_expect(ID_ADDRESS, ID_VALUE, '1, "ID after a write");
    register_expect(CONFIG_ADDRESS, value, '1, "CONFIG after a write");
    register_expect(STATUS_ADDRESS, 32'h0, '1, "STATUS after a write");
    register_expect(8'h44, 32'h0, '1, "an unmapped address after a write");

    // traffic with slow fills and error responses, STATUS read while it runs
    u_memory.latency_min = 150;
    u_memory.latency_max = 150;
    u_memory.error_every = 23;
    u_memory.error_budget = 9;
    load_records_first(1);
    phase_enabled[1] = 1;
    enqueue_hits(1, MAX_HITS);
    status_checks = 0;
    while (!traffic_done()) begin
      register_read(STATUS_ADDRESS, value);
      for (int id = 0; id < LANES; id++) begin
        if (u_memory.busy_since[id] + 40 <= u_registers.request_cycle) begin
          status_checks++;
          check(value[4 + id], $sformatf("STATUS %h: lane %0d fill bit low while its fill was outstanding", value, id));
        end
      end
    end
    check(status_checks > 0, "regs: no STATUS read fell inside a fill");
    wait_traffic();
    end_checks();

    // counters against the traffic
    check_hit_counters();
    for (int id = 0; id < LANES; id++) begin
      fills[id] = u_memory.beats_requested[id] / 16;
      register_read(MISS_COUNT_ADDRESS + 8'(4 * id), value);
      check(value >= 32'(fills[id]) && (fills[id] == 0 || value > 0),
            $sformatf("MISS_COUNT[%0d] reads %0d with %0d fills", id, value, fills[id]));
    end
    register_expect(ERR_COUNT_ADDRESS, 32'(u_memory.errors_sent), '1, "ERR_COUNT");
    check(u_memory.errors_sent == 9, $sformatf("regs: %0d error responses sent, 9 planned", u_memory.errors_sent));
    register_expect(STATUS_ADDRESS, 32'h0, '1, "STATUS when idle");

    // write clears one counter and leaves the others
    register_write(HIT_COUNT_ADDRESS, 32'h1234_5678);
    register_expect(HIT_COUNT_ADDRESS, 32'h0, '1, "HIT_COUNT[0] after a write");
    register_expect(HIT_COUNT_ADDRESS + 8'h4, 32'(lane_results[1]), '1, "HIT_COUNT[1] after HIT_COUNT[0] was cleared");
    for (int lane = 0; lane < LANES; lane++) begin
      register_write(HIT_COUNT_ADDRESS + 8'(4 * lane), 32'h0);
      register_write(MISS_COUNT_ADDRESS + 8'(4 * lane), 32'hFFFF_FFFF);
    end
    register_write(ERR_COUNT_ADDRESS, 32'h1);
    for (int lane = 0; lane < LANES; lane++) begin
      register_expect(HIT_COUNT_ADDRESS + 8'(4 * lane), 32'h0, '1, $sformatf("HIT_COUNT[%0d] after a write", lane));
      register_expect(MISS_COUNT_ADDRESS + 8'(4 * lane), 32'h0, '1, $sformatf("MISS_COUNT[%0d] after a write", lane));
    end
    register_expect(ERR_COUNT_ADDRESS, 32'h0, '1, "ERR_COUNT after a write");

    // an invalidate empties the caches, so the same hits miss again
    invalidate_and_wait(polls, seen_busy);
    register_expect(CTRL_ADDRESS, 32'h0, '1, "CTRL after the invalidate");
    u_memory.latency_min = 20;
    u_memory.latency_max = 20;
    u_memory.error_every = 0;
    foreach (results_at_reset[lane]) begin
      results_at_reset[lane] = lane_results[lane];
    end
    enqueue_hits(1, 30);
    wait_traffic();
    end_checks();
    check_hit_counters();
    for (int lane = 0; lane < LANES; lane++) begin
      register_read(MISS_COUNT_ADDRESS + 8'(4 * lane), value);
      check(value > 0, $sformatf("MISS_COUNT[%0d] is 0 after an invalidate and new hits", lane));
    end
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    bit completed;
    longint waiting_since;
    open_case("random", 0, 0);
    u_memory.latency_min = 20;
    u_memory.latency_max = 60;
    u_memory.gap_percent = 15;
    power_on(20, 10);
    enqueue_records(1);
    phase_enabled[1] = 1;
    enqueue_hits(1, MAX_HITS);

    // A minimum reset while an AR waits for axi_arready. rst_n falls between two clk edges, since its
    // source need not run on clk.
    u_memory.arready_low = 1;
    waiting_since = cycle;
    while (!axi_arvalid && cycle - waiting_since < 2000) @(posedge clk);
    check(axi_arvalid, "core_reset: no AR went out while axi_arready was held low");
    wait_cycles(3);
    @(negedge clk);
    check(axi_arvalid, "core_reset: the AR held by axi_arready was withdrawn before the reset");
    rst_n <= 1'b0;
    core_active <= 1'b0;
    core_reset_tail(8);
    u_memory.arready_low = 0;

    // a long reset while triangles load, with a register read that waits for the core
    wait_cycles(120);
    fork
      core_reset(200);
      begin
        wait_cycles(10);
        @(posedge cfg_clk);
        u_registers.access(0, ID_ADDRESS, '0, value, completed);
        check(completed && value == ID_VALUE, $sformatf("ID read across a core reset returned %h", value));
      end
    join

    // a reset after each beat position of a fill
    for (int position = 0; position < 16; position++) begin
      longint started;
      int resets_before;
      resets_before = beat_resets;
      beat_target = position;
      started = cycle;
      while (beat_resets == resets_before && cycle - started < 5000) @(posedge clk);
      if (beat_resets == resets_before) begin
        beat_target = -1;
        error($sformatf("core_reset: no fill beat %0d seen", position));
        break;
      end
      core_reset_tail(10);
      if (position % 4 == 3) begin
        @(posedge cfg_clk);
        u_registers.expect_read(ID_ADDRESS, ID_VALUE, '1, "ID after a core reset");
      end
    end

    // a reset with traffic at random points
    for (int n = 0; n < 3; n++) begin
      wait_cycles(int'($urandom_range(150, 20)));
      core_reset(12);
    end
    wait_traffic();
    end_checks();
    check_hit_counters();

    // A counter read whose requester holds reg_req while a core reset clears the counter and the core
    // acknowledges again: reg_rdata must keep the value of the first acknowledge.
    begin
      int busiest;
      logic [31:0] count;
      busiest = 0;
      for (int lane = 1; lane < LANES; lane++) begin
        if (lane_results[lane] - results_at_reset[lane] > lane_results[busiest] - results_at_reset[busiest]) begin
          busiest = lane;
        end
      end
      count = 32'(lane_results[busiest] - results_at_reset[busiest]);
      check(count > 0, "core_reset: no lane has counted a hit since the last reset");
      fork
        begin
          @(posedge cfg_clk);
          u_registers.hold_edges = 16;
          u_registers.access(0, HIT_COUNT_ADDRESS + 8'(4 * busiest), '0, value, completed);
          u_registers.hold_edges = 0;
          check(completed && value == count,
                $sformatf("HIT_COUNT[%0d] read before a core reset returned %h, expected %h", busiest, value, count));
        end
        begin
          while (!reg_ack) @(posedge clk);
          core_reset(30);
        end
      join
      while (!u_loader.idle()) @(posedge clk);
      register_expect(HIT_COUNT_ADDRESS + 8'(4 * busiest), 32'h0, '1, "HIT_COUNT after the core reset");
    end
    reads_cut_by_reset();
  endtask

  task automatic wait_held_fill(input int lane);
    longint waiting_since;
    waiting_since = cycle;
    while (u_memory.outstanding(lane) < 16 && cycle - waiting_since < 500) @(posedge clk);
    wait_cycles(4);
    check(u_memory.outstanding(lane) == 16,
          $sformatf("core_reset: lane %0d has %0d R beats outstanding, one held fill expected", lane,
                    u_memory.outstanding(lane)));
  endtask

  // MISS_COUNT of one lane read while a core reset of 8 to 24 cycles, in steps of four, starts in each
  // clk cycle from the request to the acknowledge. The lane holds one hit that missed on a cold cache,
  // with its fill held by the memory, so the counter reads 1 until the reset clears it. The hit is sent
  // again after each reset and misses again well after the core is out of reset, so a read returns 1
  // or 0, the count from before or after the reset. That the read data held still around its capture
  // is checked by an assertion in dms_regs.
  task automatic reads_cut_by_reset();
    localparam int SHORTEST = 8;
    localparam int LONGEST = 24;
    logic [31:0] value;
    logic [7:0] address;
    bit completed;
    int lane;
    int held;
    int span;
    int reads;
    int before_reset;
    int after_reset;

    // a hit on a lane and slot apart from the record that every core reset loads again
    lane = (int'(hit_lane[0]) + 1) % LANES;
    address = MISS_COUNT_ADDRESS + 8'(4 * lane);
    held = -1;
    for (int hit = 0; hit < hit_total && held < 0; hit++) begin
      if (hit_lane[hit] == lane && hit_state[hit] == HIT_DONE) begin
        held = hit;
      end
    end
    check(held >= 0, $sformatf("core_reset: lane %0d has no hit to hold", lane));
    if (held < 0) begin
      return;
    end
    u_memory.latency_min = 2;
    u_memory.latency_max = 2;
    u_memory.gap_percent = 100;
    hit_state[held] = HIT_QUEUED;
    lane_queue[lane].push_back(held);
    hits_enqueued++;

    // the handshake's length, from a read with no reset
    wait_held_fill(lane);
    register_read(address, value);
    check(value == 32'h1, $sformatf("MISS_COUNT[%0d] reads %h with one miss held", lane, value));
    span = int'(u_registers.ack_cycle - u_registers.request_cycle) + 2;

    reads = 0;
    before_reset = 0;
    after_reset = 0;
    for (int length = SHORTEST; length <= LONGEST; length += 4) begin
      for (int start = 0; start <= span; start++) begin
        wait_held_fill(lane);
        fork
          begin
            @(posedge cfg_clk);
            u_registers.access(0, address, '0, value, completed);
            check(completed && (value == 32'h1 || value == 32'h0),
                  $sformatf("MISS_COUNT[%0d] read cut by a %0d-cycle core reset from cycle %0d of the handshake returned %h, 1 or 0 expected",
                            lane, length, start, value));
            before_reset += (completed && value == 32'h1) ? 1 : 0;
            after_reset += (completed && value == 32'h0) ? 1 : 0;
          end
          begin
            @(posedge cfg_clk);
            repeat (start) @(posedge clk);
            core_reset(length);
          end
        join
        reads++;
      end
    end
    $display("core_reset: %0d reads of MISS_COUNT[%0d] cut by a core reset, %0d returned the count before it, %0d after it",
             reads, lane, before_reset, after_reset);
    check(before_reset > 0 && after_reset > 0, "core_reset: the reads cut by a core reset did not return both counts");

    // the held fill lands and the hit completes
    u_memory.gap_percent = 0;
    while (!u_loader.idle()) @(posedge clk);
    wait_traffic();
    end_checks();
    check_hit_counters();
  endtask

  task automatic cfg_reset_pulse(input int length);
    cfg_rst_n <= 1'b0;
    repeat (length) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
  endtask

  task automatic run_cfg_reset();
    logic [31:0] value;
    bit completed;
    open_case("directed", 0, 0);
    u_memory.latency_min = 30;
    u_memory.latency_max = 50;
    power_on(20, 10);
    load_records_first(1);
    phase_enabled[1] = 1;
    enqueue_hits(1, MAX_HITS);

    // idle port, then a read in the first cycle after the reset
    wait_cycles(100);
    @(posedge cfg_clk);
    cfg_reset_pulse(12);
    u_registers.expect_read(ID_ADDRESS, ID_VALUE, '1, "ID in the first cycle after cfg reset");

    // during a read and during a write, at several points of the handshake
    for (int point = 0; point < 10; point++) begin
      bit write;
      write = point % 3 == 2;
      fork
        begin
          @(posedge cfg_clk);
          u_registers.access(write, write ? MISS_COUNT_ADDRESS + 8'hC : ID_ADDRESS, '0, value, completed);
          if (completed && !write) begin
            check(value == ID_VALUE, $sformatf("ID read cut by cfg reset returned %h", value));
          end
        end
        begin
          @(posedge cfg_clk);
          repeat (point) @(posedge cfg_clk);
          cfg_reset_pulse(10);
        end
      join
      u_registers.expect_read(ID_ADDRESS, ID_VALUE, '1, "ID in the first cycle after cfg reset");
    end
    wait_traffic();
    end_checks();
    check_hit_counters();
  endtask

  task automatic run_reset_min();
    logic [31:0] value;
    bit completed;
    int handshake;
    open_case("random", 0, 0);
    u_memory.latency_min = 10;
    u_memory.latency_max = 40;
    u_memory.gap_percent = 10;
    u_hits.gap_percent = 10;
    power_on(8, 8);
    enqueue_records(1);
    phase_enabled[1] = 1;
    enqueue_hits(1, MAX_HITS);

    // handshake length in cfg_clk edges
    @(posedge cfg_clk);
    u_registers.expect_read(ID_ADDRESS, ID_VALUE, '1, "ID");
    handshake = u_registers.request_edges + u_registers.release_edges + 1;
    $display("reset_min: a register read takes %0d cfg_clk edges", handshake);

    // rst_n alone in each clk cycle of a register handshake
    for (int point = 0; point < 10 * handshake + 10; point++) begin
      bit write;
      write = point % 2 == 1;
      fork
        begin
          @(posedge cfg_clk);
          u_registers.access(write, write ? ERR_COUNT_ADDRESS : ID_ADDRESS, '0, value, completed);
          check(completed, "a register access cut by a core reset did not complete");
          if (!write) begin
            check(value == ID_VALUE, $sformatf("ID read cut by a core reset returned %h", value));
          end
        end
        begin
          @(posedge cfg_clk);
          @(posedge clk);
          repeat (point) @(posedge clk);
          core_reset(8);
        end
      join
    end

    // cfg_rst_n alone, and both together, in each cfg_clk cycle of a handshake
    for (int both = 0; both < 2; both++) begin
      for (int point = 0; point <= handshake; point++) begin
        fork
          begin
            @(posedge cfg_clk);
            u_registers.access(point % 2 == 1, point % 2 == 1 ? ERR_COUNT_ADDRESS : ID_ADDRESS, '0, value, completed);
          end
          begin
            @(posedge cfg_clk);
            repeat (point) @(posedge cfg_clk);
            fork
              cfg_reset_pulse(8);
              if (both == 1) begin
                @(posedge clk);
                core_reset(8);
              end
            join
          end
        join
        @(posedge cfg_clk);
        u_registers.expect_read(ID_ADDRESS, ID_VALUE, '1, "ID after a minimum reset");
      end
    end

    // both together from a random point of the traffic
    for (int n = 0; n < 4; n++) begin
      wait_cycles(int'($urandom_range(200, 10)));
      fork
        begin
          @(posedge cfg_clk);
          cfg_reset_pulse(8);
        end
        core_reset(8);
      join
    end
    wait_traffic();
    end_checks();
    check_hit_counters();
  endtask

  // Core resets of the minimum length into a stream of hits on a warm cache, so that every tile has
  // corners between its return and its result entry. The hits in flight go again after each reset, and
  // a corner that outlives the reset shows as a result of a ray with none in flight, or as a second one.
  task automatic run_midreset();
    logic [31:0] configuration;
    open_case("workload", 0, 0);
    u_memory.latency_min = 20;
    u_memory.latency_max = 20;
    power_on(20, 10);
    register_read(CONFIG_ADDRESS, configuration);
    load_records_first(1);
    phase_enabled[1] = 1;
    enqueue_hits(1, 400);
    for (int number = 0; number < 6; number++) begin
      longint started;
      bit streaming;

      // results flowing on every lane, then 0 to 5 cycles against the dispatch beats
      started = cycle;
      do begin
        @(posedge clk);
        streaming = 1;
        for (int lane = 0; lane < LANES; lane++) begin
          streaming &= lane_results[lane] - results_at_reset[lane] >= 30;
        end
      end while (!streaming && cycle - started < 2000);
      check(streaming, $sformatf("midreset: before reset %0d the lanes returned too few results", number));
      wait_cycles(number);

      // every tile of every lane busy
      for (int lane = 0; lane < LANES; lane++) begin
        int in_flight;
        in_flight = 0;
        foreach (flight[key]) begin
          in_flight += (key[30:29] == lane) ? 1 : 0;
        end
        check(in_flight >= 2 * int'(configuration[3:0]),
              $sformatf("midreset: at reset %0d lane %0d has only %0d hits in flight", number, lane, in_flight));
      end
      core_reset(8);
    end
    wait_traffic();
    end_checks();
    check_hit_counters();
  endtask

  initial begin
    clear_case();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end
    case (test_name)
      "directed": run_directed();
      "random": run_random();
      "thrash": run_thrash();
      "edges": run_edges();
      "coldhot": run_coldhot();
      "reload": run_reload();
      "invalidate": run_invalidate();
      "regs": run_regs();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "reset_min": run_reset_min();
      "midreset": run_midreset();
      "workload": run_workload();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
