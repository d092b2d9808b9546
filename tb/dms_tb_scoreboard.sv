// Scoreboard keyed on lane and ray ID, with result back-pressure

module dms_tb_scoreboard
  import dms_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         armed,
  input  logic [3:0]   hit_valid,
  input  logic [3:0]   hit_ready,
  input  logic [191:0] hit_data,
  input  logic [3:0]   res_valid,
  output logic [3:0]   res_ready,
  input  logic [863:0] res_data
);

  // settings, written by the test
  int ready_percent = 100;
  logic [3:0] held_low = '0;

  logic [3:0]   held;
  logic [863:0] held_data;
  logic         was_in_reset;

  task automatic accept_hit(int lane);
    int hit;
    logic [28:0] ray;
    hit = presented[lane];
    if (hit < 0 || hit >= hit_total) begin
      error($sformatf("lane %0d took hit data %h that the testbench did not offer", lane, hit_data[48 * lane +: 48]));
      return;
    end
    ray = ray_of_hit(hit_word[hit]);
    check(hit_data[48 * lane +: 48] == hit_word[hit],
          $sformatf("lane %0d hit_data %h is not the offered hit %h", lane, hit_data[48 * lane +: 48], hit_word[hit]));
    check(!flight.exists(flight_key(lane, ray)),
          $sformatf("lane %0d ray %h was sent while a hit with the same ray ID was in flight", lane, ray));
    flight[flight_key(lane, ray)] = hit;
    hit_state[hit] = HIT_IN_FLIGHT;
    lane_accepted[lane]++;
    accepted_total++;
    last_progress = cycle;
    if (hit_blocks[hit] >= 0) begin
      record_waiting[hit_blocks[hit]]--;
    end
  endtask

  task automatic take_result(int lane);
    logic [215:0] result;
    logic [28:0] ray;
    int hit;
    result = res_data[216 * lane +: 216];
    ray = result[208:180];
    last_progress = cycle;
    if (!flight.exists(flight_key(lane, ray))) begin
      error($sformatf("lane %0d result for ray %h, which has no hit in flight (a second result or a lost ray ID): %s",
                      lane, ray, result_text(result)));
      return;
    end
    hit = flight[flight_key(lane, ray)];
    flight.delete(flight_key(lane, ray));
    checks++;
    if (hit_has_old[hit] && result != hit_expect[hit] && result == hit_old[hit]) begin
      hit_got_old[hit] = 1;
    end else if (result != hit_expect[hit]) begin
      error($sformatf("lane %0d ray %h (hit %h, case line %0d) mismatch\n  expected %h %s\n  got      %h %s",
                      lane, ray, hit_word[hit], hit, hit_expect[hit], result_text(hit_expect[hit]),
                      result, result_text(result)));
    end
    hit_state[hit] = HIT_DONE;
    hits_finished++;
    lane_results[lane]++;
    results_total++;
  endtask

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      res_ready[lane] <= ($urandom_range(99) < ready_percent) && !held_low[lane];
    end

    if (armed) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (hit_valid[lane] && hit_ready[lane]) begin
          accept_hit(lane);
        end
        if (res_valid[lane] && res_ready[lane]) begin
          take_result(lane);
        end

        // an offered result stays, unchanged, until it is taken
        if (held[lane] && rst_n && !was_in_reset) begin
          check(res_valid[lane] && res_data[216 * lane +: 216] == held_data[216 * lane +: 216],
                $sformatf("lane %0d result for ray %h was withdrawn or changed before res_ready", lane,
                          held_data[216 * lane + 180 +: 29]));
        end
      end
    end
    held <= res_valid & ~res_ready;
    held_data <= res_data;
    was_in_reset <= !rst_n;
  end

endmodule
