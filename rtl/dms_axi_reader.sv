// AXI4 read manager shared by the four lanes.
// Each lane hands over one fill at a time as the address of its first block
// and the log2 mip width. We turn it into four row bursts of four beats,
// splitting a row where it crosses a 4 KB boundary, and issue the bursts of
// all lanes round-robin with ARID = lane. R beats land in a two-entry buffer
// behind the port register and go to the lane named by RID while that lane
// has one of its three fill credits.

module dms_axi_reader (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [3:0]    fill_req_valid,
  output logic [3:0]    fill_req_ready,
  input  logic [139:0]  fill_req_addr,
  input  logic [15:0]   fill_req_lw,

  output logic [3:0]    fill_beat_valid,
  output logic [1023:0] fill_beat_data,
  input  logic [3:0]    fill_beat_credit,

  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [39:0]   axi_araddr,
  output logic [1:0]    axi_arid,
  output logic [7:0]    axi_arlen,
  output logic [2:0]    axi_arsize,
  output logic [1:0]    axi_arburst,

  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [255:0]  axi_rdata,
  input  logic [1:0]    axi_rid,
  input  logic [1:0]    axi_rresp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic          err_event
);

  // burst generators, one per lane
  // Addresses are kept in 32-byte block units (address bits [39:5]). A
  // generator steps in the cycle after its burst is loaded into the AR
  // register, which cannot load again before then, so the address adders of
  // the four lanes stay off the arbiter path.
  logic [3:0]  burst_valid;
  logic [34:0] burst_addr [4];
  logic [2:0]  burst_beats [4];
  logic [3:0]  burst_take;
  logic [3:0]  burst_taken_q;

  for (genvar k = 0; k < 4; k++) begin : lane
    logic        busy_q;
    logic [34:0] row_start_q;
    logic [34:0] row_addr_q;
    logic [2:0]  row_beats_q;
    logic [1:0]  rows_left_q;
    logic [10:0] pitch_q;
    logic [34:0] next_row_q;
    logic [7:0]  to_boundary;
    logic        split;
    logic [2:0]  beats;
    logic        accept;
    logic [3:0]  lw_in;

    // row pitch in blocks is 2^(lw-2), lw from 4 to 12
    assign accept = fill_req_valid[k] && !busy_q;
    assign fill_req_ready[k] = !busy_q;
    assign lw_in = fill_req_lw[4*k+3:4*k];

    // blocks left before the next 4 KB boundary (1 to 128)
    assign to_boundary = 8'd128 - {1'b0, row_addr_q[6:0]};
    assign split = {5'b0, row_beats_q} > to_boundary;
    assign beats = split ? to_boundary[2:0] : row_beats_q;

    assign burst_valid[k] = busy_q;
    assign burst_addr[k] = row_addr_q;
    assign burst_beats[k] = beats;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy_q <= 1'b0;
      end else if (accept) begin
        busy_q <= 1'b1;
      end else if (burst_taken_q[k] && !split && (rows_left_q == 2'd0)) begin
        busy_q <= 1'b0;
      end
    end

    // The next row start is ready a cycle after the row start changes, and a
    // generator never steps twice in a row.
    always_ff @(posedge clk) begin
      next_row_q <= row_start_q + {24'b0, pitch_q};
    end

    always_ff @(posedge clk) begin
      if (accept) begin
        row_start_q <= fill_req_addr[35*k+34:35*k];
        row_addr_q <= fill_req_addr[35*k+34:35*k];
        row_beats_q <= 3'd4;
        rows_left_q <= 2'd3;
        pitch_q <= 11'd1 << (lw_in - 4'd2);
      end else if (burst_taken_q[k]) begin
        if (split) begin
          row_addr_q <= {row_addr_q[34:7] + 28'd1, 7'b0};
          row_beats_q <= row_beats_q - beats;
        end else begin
          row_start_q <= next_row_q;
          row_addr_q <= next_row_q;
          row_beats_q <= 3'd4;
          rows_left_q <= rows_left_q - 2'd1;
        end
      end
    end
  end

  // AR arbiter and port register
  // The register loads only while empty, so ARREADY reaches nothing but the
  // valid flop. A burst is at most four beats, so one AR every two cycles
  // keeps the R channel full.
  logic        ar_valid_q;
  logic [34:0] ar_addr_q;
  logic [1:0]  ar_id_q;
  logic [7:0]  ar_len_q;
  logic [1:0]  last_q;
  logic [1:0]  pick_index;
  logic        pick_valid;
  logic        ar_load;

  always_comb begin
    pick_valid = 1'b0;
    pick_index = last_q;
    for (int step = 4; step >= 1; step--) begin
      logic [1:0] index;
      index = last_q + 2'(step);
      if (burst_valid[index]) begin
        pick_valid = 1'b1;
        pick_index = index;
      end
    end
  end

  assign ar_load = !ar_valid_q && pick_valid;

  always_comb begin
    burst_take = '0;
    burst_take[pick_index] = ar_load;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_taken_q <= '0;
    end else begin
      burst_taken_q <= burst_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid_q <= 1'b0;
      last_q <= '0;
    end else if (ar_valid_q) begin
      ar_valid_q <= !axi_arready;
    end else begin
      ar_valid_q <= pick_valid;
      if (pick_valid) begin
        last_q <= pick_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      ar_addr_q <= burst_addr[pick_index];
      ar_id_q <= pick_index;
      ar_len_q <= {5'b0, burst_beats[pick_index] - 3'd1};
    end
  end

  assign axi_arvalid = ar_valid_q;
  assign axi_araddr = {ar_addr_q, 5'b0};
  assign axi_arid = ar_id_q;
  assign axi_arlen = ar_len_q;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;

  // R port register
  logic         rready_q;
  logic         rready_seen_q;
  logic         r_pin_valid_q;
  logic [1:0]   r_pin_id_q;
  logic [1:0]   r_pin_resp_q;
  logic [255:0] r_pin_data_q;
  logic         r_taken;
  logic         r_pin_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_pin_valid_q <= 1'b0;
      rready_seen_q <= 1'b0;
    end else begin
      r_pin_valid_q <= axi_rvalid;
      rready_seen_q <= rready_q;
    end
  end

  dms_clock_gate u_r_pin_gate (
    .clk         (clk),
    .enable      (rready_q),
    .test_enable (scan_en),
    .gated_clk   (r_pin_clk)
  );

  always_ff @(posedge r_pin_clk) begin
    r_pin_data_q <= axi_rdata;
    r_pin_id_q <= axi_rid;
    r_pin_resp_q <= axi_rresp;
  end

  assign r_taken = r_pin_valid_q && rready_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_event <= 1'b0;
    end else begin
      err_event <= r_taken && (r_pin_resp_q != 2'b00);
    end
  end

  // two-entry buffer behind the port register
  logic [255:0] buffer_data [2];
  logic [1:0]   buffer_id [2];
  logic         buffer_write_q;
  logic         buffer_read_q;
  logic [1:0]   buffer_count_q;
  logic [1:0]   buffer_count_next;
  logic         head_valid;
  logic [1:0]   head_id;
  logic [255:0] head_data;
  logic         send;
  logic         push;
  logic         pop;

  assign head_valid = (buffer_count_q != 2'd0) || r_taken;
  assign head_id = (buffer_count_q != 2'd0) ? buffer_id[buffer_read_q] : r_pin_id_q;
  assign head_data = (buffer_count_q != 2'd0) ? buffer_data[buffer_read_q] : r_pin_data_q;

  assign pop = send && (buffer_count_q != 2'd0);
  assign push = r_taken && !(send && (buffer_count_q == 2'd0));
  assign buffer_count_next = buffer_count_q + {1'b0, push} - {1'b0, pop};

  for (genvar i = 0; i < 2; i++) begin : entry
    logic         entry_clk;
    logic [255:0] data_q;
    logic [1:0]   id_q;

    dms_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (buffer_write_q == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= r_pin_data_q;
      id_q <= r_pin_id_q;
    end

    assign buffer_data[i] = data_q;
    assign buffer_id[i] = id_q;
  end

  // RREADY is high only if the buffer can take the beat in the port register,
  // the beat now on the pins and one more, assuming nothing leaves.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write_q <= 1'b0;
      buffer_read_q <= 1'b0;
      buffer_count_q <= '0;
      rready_q <= 1'b0;
    end else begin
      buffer_write_q <= buffer_write_q ^ push;
      buffer_read_q <= buffer_read_q ^ pop;
      buffer_count_q <= buffer_count_next;
      rready_q <= ({1'b0, buffer_count_next} + {2'b00, rready_q}) <= 3'd1;
    end
  end

  assign axi_rready = rready_q;

  // fill beat delivery
  // A credit spent in one cycle is back in the count three edges later (send
  // register, the lane's credit register, the count), so three credits let a
  // lane take a beat in every cycle.
  logic [3:0]   credit_ok;
  logic [3:0]   deliver_q;
  logic [255:0] deliver_data_q;
  logic         deliver_clk;

  for (genvar k = 0; k < 4; k++) begin : credit
    logic [1:0] credits_q;
    logic       spend;

    assign spend = send && (head_id == 2'(k));
    assign credit_ok[k] = credits_q != 2'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits_q <= 2'd3;
      end else begin
        credits_q <= credits_q - {1'b0, spend} + {1'b0, fill_beat_credit[k]};
      end
    end
  end

  assign send = head_valid && credit_ok[head_id];

  dms_clock_gate u_deliver_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (deliver_clk)
  );

  // one data register feeds all four lanes
  always_ff @(posedge deliver_clk) begin
    deliver_data_q <= head_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deliver_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        deliver_q[k] <= send && (head_id == 2'(k));
      end
    end
  end

  assign fill_beat_valid = deliver_q;
  assign fill_beat_data = {4{deliver_data_q}};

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
      assert (!(push && (buffer_count_q == 2'd2) && !pop));
    end
  end

endmodule
