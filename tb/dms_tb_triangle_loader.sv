// Triangle stream driver: four beats a record, with optional gaps between beats

module dms_tb_triangle_loader
  import dms_tb_pkg::*;
(
  input  logic         clk,
  input  logic         active,
  output logic         tri_valid,
  input  logic         tri_ready,
  output logic [1:0]   tri_lane,
  output logic [5:0]   tri_slot,
  output logic [1:0]   tri_beat,
  output logic [127:0] tri_data
);

  // settings, written by the test
  int gap_percent = 0;
  int gap_min = 0;
  int gap_max = 0;

  int record = -1;
  int beat = 0;
  int gap = 0;
  int loaded_total = 0;
  int recent [3] = '{-1, -1, -1};
  longint recent_cycle [3] = '{0, 0, 0};

  // first queued record whose slot has no earlier queued record and no hit still to be accepted
  function automatic int pick();
    for (int position = 0; position < record_queue.size(); position++) begin
      int candidate;
      bit blocked;
      candidate = record_queue[position];
      blocked = record_waiting[candidate] > 0;
      for (int earlier = 0; earlier < position; earlier++) begin
        if (record_lane[record_queue[earlier]] == record_lane[candidate] &&
            record_slot[record_queue[earlier]] == record_slot[candidate]) begin
          blocked = 1;
        end
      end
      if (!blocked) begin
        record_queue.delete(position);
        return candidate;
      end
    end
    return -1;
  endfunction

  function automatic int next_gap();
    if (gap_max > 0) begin
      return int'($urandom_range(gap_max, gap_min));
    end
    return ($urandom_range(99) < gap_percent) ? int'($urandom_range(4, 1)) : 0;
  endfunction

  function automatic bit idle();
    return record < 0 && record_queue.size() == 0;
  endfunction

  // A reset in the middle of a record, or within a few cycles of its last beat, may leave its table
  // words half written, so the record is sent again and hits on it wait for the new beat 0.
  function automatic void abort();
    if (record >= 0) begin
      record_started[record] = 0;
      record_queue.push_front(record);
    end
    for (int n = 0; n < 3; n++) begin
      if (recent[n] >= 0 && cycle - recent_cycle[n] < 32) begin
        record_started[recent[n]] = 0;
        record_queue.push_front(recent[n]);
      end
      recent[n] = -1;
    end
    record = -1;
    beat = 0;
    gap = 0;
  endfunction

  always @(posedge clk) begin
    if (!active) begin
      if (record >= 0 || recent[0] >= 0) begin
        abort();
      end
      tri_valid <= 1'b0;
    end else begin
      bit free;
      free = !tri_valid;
      if (tri_valid && tri_ready) begin
        free = 1;
        last_progress = cycle;
        if (beat == 0) begin
          record_started[record] = 1;
        end
        if (beat == 3) begin
          recent[2] = recent[1];
          recent_cycle[2] = recent_cycle[1];
          recent[1] = recent[0];
          recent_cycle[1] = recent_cycle[0];
          recent[0] = record;
          recent_cycle[0] = cycle;
          loaded_total++;
          record = -1;
          beat = 0;
        end else begin
          beat++;
        end
        gap = next_gap();
      end
      if (free) begin
        tri_valid <= 1'b0;
        if (record < 0) begin
          record = pick();
          beat = 0;
        end
        if (gap > 0) begin
          gap--;
        end else if (record >= 0) begin
          tri_valid <= 1'b1;
          tri_lane <= record_lane[record];
          tri_slot <= record_slot[record];
          tri_beat <= 2'(beat);
          tri_data <= record_data[record][128 * beat +: 128];
        end
      end
    end
  end

endmodule
