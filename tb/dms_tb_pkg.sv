// Case data, stimulus queues and scoreboard state shared by the testbench modules

package dms_tb_pkg;

  localparam int LANES = 4;
  localparam int SLOTS = 64;
  localparam int MAX_HITS = 20000;
  localparam int MAX_RECORDS = 512;
  localparam int RESULT_BITS = 216;
  localparam logic [31:0] ID_VALUE = 32'h444D_5301;

  localparam int HIT_IDLE = 0;
  localparam int HIT_QUEUED = 1;
  localparam int HIT_IN_FLIGHT = 2;
  localparam int HIT_DONE = 3;
  localparam int HIT_LOST = 4;

  // case data
  int hit_total = 0;
  logic [1:0]   hit_lane   [MAX_HITS];
  logic [47:0]  hit_word   [MAX_HITS];
  logic [215:0] hit_expect [MAX_HITS];
  logic [215:0] hit_old    [MAX_HITS];
  bit           hit_has_old [MAX_HITS];
  bit           hit_got_old [MAX_HITS];
  int           hit_phase  [MAX_HITS];
  int           hit_record [MAX_HITS];
  int           hit_blocks [MAX_HITS];
  int           hit_state  [MAX_HITS];

  int record_total = 0;
  logic [1:0]   record_lane    [MAX_RECORDS];
  logic [5:0]   record_slot    [MAX_RECORDS];
  logic [511:0] record_data    [MAX_RECORDS];
  int           record_phase   [MAX_RECORDS];
  bit           record_started [MAX_RECORDS];
  int           record_waiting [MAX_RECORDS];
  int           current_record [LANES][SLOTS];

  // staging for $readmemh
  logic [55:0]  hit_lines    [MAX_HITS];
  logic [223:0] expect_lines [MAX_HITS];
  logic [223:0] old_lines    [MAX_HITS];
  logic [527:0] tri_lines    [MAX_RECORDS];

  // stimulus
  int  lane_queue [LANES][$];
  int  record_queue [$];
  int  presented [LANES];
  bit  phase_enabled [8];
  int  hits_enqueued = 0;
  int  hits_finished = 0;

  // scoreboard
  int  flight [bit [30:0]];
  int  lane_results [LANES];
  int  lane_accepted [LANES];
  int  accepted_total = 0;
  int  results_total = 0;
  int  hits_dropped = 0;
  int  hits_lost = 0;

  // run status
  longint cycle = 0;
  longint last_progress = 0;
  int  errors = 0;
  int  checks = 0;
  bit  finishing = 0;
  bit  scan_shift = 0;

  function automatic void error(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition) begin
      error(text);
    end
  endfunction

  function automatic logic [28:0] ray_of_hit(logic [47:0] word);
    return word[47:19];
  endfunction

  function automatic logic [5:0] slot_of_hit(logic [47:0] word);
    return word[5:0];
  endfunction

  function automatic bit [30:0] flight_key(int lane, logic [28:0] ray);
    return {lane[1:0], ray};
  endfunction

  function automatic string result_text(logic [215:0] result);
    return $sformatf("c0=(%0d,%0d,%0d) c1=(%0d,%0d,%0d) c2=(%0d,%0d,%0d) ray=%h mip=%0d sat=%b",
                     $signed(result[19:0]), $signed(result[39:20]), $signed(result[59:40]),
                     $signed(result[79:60]), $signed(result[99:80]), $signed(result[119:100]),
                     $signed(result[139:120]), $signed(result[159:140]), $signed(result[179:160]),
                     result[208:180], result[212:209], result[215:213]);
  endfunction

  // case loading
  function automatic void clear_case();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        current_record[lane][slot] = -1;
      end
      lane_queue[lane].delete();
      presented[lane] = -1;
      lane_results[lane] = 0;
      lane_accepted[lane] = 0;
    end
    record_queue.delete();
    flight.delete();
    foreach (phase_enabled[phase]) begin
      phase_enabled[phase] = 0;
    end
  endfunction

  task automatic load_records(input string path, input int phase);
    int first;
    foreach (tri_lines[i]) begin
      tri_lines[i] = '1;
    end
    $readmemh(path, tri_lines);
    first = record_total;
    for (int line = 0; line < MAX_RECORDS && tri_lines[line][527:520] != 8'hff; line++) begin
      int record;
      int previous;
      record = record_total;
      record_total++;
      record_lane[record] = tri_lines[line][521:520];
      record_slot[record] = tri_lines[line][517:512];
      record_data[record] = tri_lines[line][511:0];
      record_phase[record] = phase;
      record_started[record] = 0;
      record_waiting[record] = 0;
      check(tri_lines[line][527:520] < LANES && tri_lines[line][519:512] < SLOTS,
            $sformatf("%s line %0d names lane %0d slot %0d", path, line, tri_lines[line][527:520],
                      tri_lines[line][519:512]));

      // a reload waits until every earlier hit on its slot has been accepted
      previous = current_record[record_lane[record]][record_slot[record]];
      if (previous >= 0) begin
        for (int hit = 0; hit < hit_total; hit++) begin
          if (hit_record[hit] == previous) begin
            hit_blocks[hit] = record;
            record_waiting[record]++;
          end
        end
      end
      current_record[record_lane[record]][record_slot[record]] = record;
    end
    check(record_total > first, $sformatf("%s holds no record", path));
  endtask

  // A hit with a line in old_path may also return that result, computed from memory as it was before
  // a rewrite that raced with the hit.
  task automatic load_hits(input string hits_path, input string expect_path, input int phase,
                           input string old_path = "");
    int first;
    foreach (hit_lines[i]) begin
      hit_lines[i] = '1;
      expect_lines[i] = '1;
      old_lines[i] = '1;
    end
    $readmemh(hits_path, hit_lines);
    $readmemh(expect_path, expect_lines);
    if (old_path != "") begin
      $readmemh(old_path, old_lines);
    end
    first = hit_total;
    for (int line = 0; line < MAX_HITS && hit_lines[line][55:48] != 8'hff; line++) begin
      int hit;
      int lane;
      hit = hit_total;
      hit_total++;
      lane = hit_lines[line][49:48];
      hit_lane[hit] = lane;
      hit_word[hit] = hit_lines[line][47:0];
      hit_expect[hit] = expect_lines[line][215:0];
      hit_old[hit] = old_lines[line][215:0];
      hit_has_old[hit] = old_path != "";
      hit_got_old[hit] = 0;
      hit_phase[hit] = phase;
      hit_blocks[hit] = -1;
      hit_state[hit] = HIT_IDLE;
      hit_record[hit] = current_record[lane][slot_of_hit(hit_word[hit])];
      check(hit_lines[line][55:48] < LANES, $sformatf("%s line %0d names lane %0d", hits_path, line,
                                                        hit_lines[line][55:48]));
      check(expect_lines[line][223:216] == hit_lines[line][55:48] &&
            expect_lines[line][208:180] == ray_of_hit(hit_word[hit]),
            $sformatf("%s line %0d does not match %s", expect_path, line, hits_path));
      if (hit_has_old[hit]) begin
        check(old_lines[line][223:216] == hit_lines[line][55:48] && old_lines[line][208:180] == ray_of_hit(hit_word[hit]),
              $sformatf("%s line %0d does not match %s", old_path, line, hits_path));
      end
      check(hit_record[hit] >= 0, $sformatf("%s line %0d names slot %0d of lane %0d, which has no record",
                                            hits_path, line, slot_of_hit(hit_word[hit]), lane));
    end
    check(hit_total > first, $sformatf("%s holds no hit", hits_path));
  endtask

  // stimulus queues
  function automatic void enqueue_slots(int phase, int first_slot, int last_slot);
    for (int hit = 0; hit < hit_total; hit++) begin
      if (hit_phase[hit] == phase && hit_state[hit] == HIT_IDLE &&
          slot_of_hit(hit_word[hit]) >= first_slot && slot_of_hit(hit_word[hit]) <= last_slot) begin
        hit_state[hit] = HIT_QUEUED;
        lane_queue[hit_lane[hit]].push_back(hit);
        hits_enqueued++;
      end
    end
  endfunction

  function automatic void enqueue_hits(int phase, int limit_per_lane);
    int taken [LANES];
    foreach (taken[lane]) begin
      taken[lane] = 0;
    end
    for (int hit = 0; hit < hit_total; hit++) begin
      if (hit_phase[hit] == phase && hit_state[hit] != HIT_QUEUED && hit_state[hit] != HIT_IN_FLIGHT &&
          taken[hit_lane[hit]] < limit_per_lane) begin
        taken[hit_lane[hit]]++;
        hit_state[hit] = HIT_QUEUED;
        lane_queue[hit_lane[hit]].push_back(hit);
        hits_enqueued++;
      end
    end
  endfunction

  function automatic void enqueue_records(int phase);
    for (int record = 0; record < record_total; record++) begin
      if (record_phase[record] == phase) begin
        record_queue.push_back(record);
      end
    end
  endfunction

  function automatic bit traffic_done();
    return hits_finished == hits_enqueued;
  endfunction

  function automatic int queued_hits(int lane);
    return lane_queue[lane].size();
  endfunction

  // A core reset drops every hit in flight. Each is queued again ahead of the lane's waiting hits, unless a
  // later record of its slot has already started to load, in which case its old record is gone.
  function automatic void drop_in_flight();
    int dropped [$];
    foreach (flight[key]) begin
      dropped.push_back(flight[key]);
    end
    flight.delete();
    dropped.sort();
    for (int position = dropped.size() - 1; position >= 0; position--) begin
      int hit;
      hit = dropped[position];
      hits_dropped++;
      if (hit_blocks[hit] >= 0 && record_started[hit_blocks[hit]]) begin
        hit_state[hit] = HIT_LOST;
        hits_lost++;
        hits_finished++;
      end else begin
        if (hit_blocks[hit] >= 0) begin
          record_waiting[hit_blocks[hit]]++;
        end
        hit_state[hit] = HIT_QUEUED;
        lane_queue[hit_lane[hit]].push_front(hit);
      end
    end
  endfunction

endpackage
