// Hit lane driver: each lane sends its queue in order, holding a hit until it is taken

module dms_tb_hit_driver
  import dms_tb_pkg::*;
(
  input  logic         clk,
  input  logic         active,
  output logic [3:0]   hit_valid,
  input  logic [3:0]   hit_ready,
  output logic [191:0] hit_data
);

  // settings, written by the test
  int gap_percent = 0;

  // A hit goes out once its record has started to load (the lane holds it until the record is
  // written), and never while a hit with its ray ID is still in flight on the lane.
  function automatic bit may_send(int lane, int hit, int taken);
    logic [28:0] ray;
    ray = ray_of_hit(hit_word[hit]);
    if (!phase_enabled[hit_phase[hit]] || !record_started[hit_record[hit]]) begin
      return 0;
    end
    if (flight.exists(flight_key(lane, ray))) begin
      return 0;
    end
    return !(taken >= 0 && ray_of_hit(hit_word[taken]) == ray);
  endfunction

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!active) begin
        // a hit that was offered and not taken goes back to the head of its queue
        if (hit_valid[lane] && !hit_ready[lane] && presented[lane] >= 0) begin
          lane_queue[lane].push_front(presented[lane]);
        end
        hit_valid[lane] <= 1'b0;
        presented[lane] <= -1;
      end else begin
        int taken;
        taken = -1;
        if (hit_valid[lane] && hit_ready[lane]) begin
          taken = presented[lane];
        end
        if (!hit_valid[lane] || hit_ready[lane]) begin
          hit_valid[lane] <= 1'b0;
          presented[lane] <= -1;
          if (lane_queue[lane].size() > 0 && $urandom_range(99) >= gap_percent) begin
            int hit;
            hit = lane_queue[lane][0];
            if (may_send(lane, hit, taken)) begin
              void'(lane_queue[lane].pop_front());
              hit_valid[lane] <= 1'b1;
              hit_data[48 * lane +: 48] <= hit_word[hit];
              presented[lane] <= hit;
            end
          end
        end
      end
    end
  end

endmodule
