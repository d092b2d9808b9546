// Victim choice: the lowest free slot, else round-robin over valid slots

module dms_lane_cache_victim #(
  parameter int SLOTS = 16
) (
  input  logic [SLOTS-1:0]         slot_valid,
  input  logic [SLOTS-1:0]         slot_filling,
  input  logic [SLOTS-1:0]         slot_locked,
  input  logic [$clog2(SLOTS)-1:0] pointer,
  output logic                     found,
  output logic                     from_valid,
  output logic [$clog2(SLOTS)-1:0] slot,
  output logic [SLOTS-1:0]         onehot
);

  localparam int SW = $clog2(SLOTS);

  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] candidate;
  logic [SLOTS-1:0] ahead;
  logic [SW-1:0]    free_slot;
  logic [SW-1:0]    ahead_slot;
  logic [SW-1:0]    candidate_slot;

  assign free = ~slot_valid & ~slot_filling & ~slot_locked;
  assign candidate = slot_valid & ~slot_locked;

  // candidates at or after the pointer
  assign ahead = candidate & ({SLOTS{1'b1}} << pointer);

  always_comb begin
    free_slot = '0;
    ahead_slot = '0;
    candidate_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (free[s]) begin
        free_slot = SW'(s);
      end
      if (ahead[s]) begin
        ahead_slot = SW'(s);
      end
      if (candidate[s]) begin
        candidate_slot = SW'(s);
      end
    end
  end

  assign found = (free != '0) || (candidate != '0);
  assign from_valid = free == '0;

  always_comb begin
    if (free != '0) begin
      slot = free_slot;
    end else if (ahead != '0) begin
      slot = ahead_slot;
    end else begin
      slot = candidate_slot;
    end
  end

  always_comb begin
    onehot = '0;
    onehot[slot] = found;
  end

endmodule
