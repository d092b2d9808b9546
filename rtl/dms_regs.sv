// Register file in the core clock, reached from the configuration clock.
// The request level crosses into the core through a two-flop synchronizer and
// the acknowledge comes back the same way. Address, write flag and write data
// are held by the requester from request to acknowledge, so the core reads them
// straight from the configuration-side pin registers. The core side of the
// handshake takes no core reset: it follows the request, which the
// configuration reset clears, so an access that a core reset cuts is neither
// dropped nor performed again, and the read data stays put while the
// configuration side may take it.

module dms_regs #(
  parameter int TILES_PER_LANE = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  // byte lanes and write data bits above bit 0 have no function
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,

  output logic        invalidate,
  input  logic [3:0]  invalidate_busy,
  input  logic [3:0]  fill_busy,
  input  logic [3:0]  hit_event,
  input  logic [3:0]  miss_event,
  input  logic        err_event
);

  localparam logic [31:0] ID_VALUE = 32'h444D_5301;
  localparam int REPLAY_DEPTH = 16;
  localparam int ENTRIES = 11;

  // configuration side pin registers
  logic        cfg_req_q;
  logic        cfg_write_q;
  logic [5:0]  cfg_word_q;
  logic        cfg_wdata_q;
  logic        cfg_ack_q;
  logic [31:0] cfg_rdata_q;
  logic        ack_sync;
  logic        ack_sync_prev_q;
  logic [31:0] core_rdata_q;
  logic        core_ack_q;
  logic        ack_rise;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_req_q <= 1'b0;
    end else begin
      cfg_req_q <= reg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    cfg_write_q <= reg_write;
    cfg_word_q <= reg_addr[7:2];
    cfg_wdata_q <= reg_wdata[0];
  end

  dms_sync u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (core_ack_q),
    .q     (ack_sync)
  );

  // acknowledge toward the requester
  assign ack_rise = ack_sync && !ack_sync_prev_q;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ack_sync_prev_q <= 1'b0;
      cfg_ack_q <= 1'b0;
    end else begin
      ack_sync_prev_q <= ack_sync;
      if (cfg_req_q) begin
        cfg_ack_q <= cfg_ack_q || ack_rise;
      end else begin
        cfg_ack_q <= cfg_ack_q && ack_sync;
      end
    end
  end

  // read data is stable in the core from its acknowledge on
  always_ff @(posedge cfg_clk) begin
    if (cfg_req_q && !cfg_ack_q && ack_rise && !cfg_write_q) begin
      cfg_rdata_q <= core_rdata_q;
    end
  end

  assign reg_ack = cfg_ack_q;
  assign reg_rdata = cfg_rdata_q;

  // core side handshake
  logic core_req;
  logic access;
  logic write_access;

  dms_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cfg_req_q),
    .q     (core_req)
  );

  assign access = core_req && !core_ack_q && rst_n;
  assign write_access = access && cfg_write_q;

  always_ff @(posedge clk) begin
    if (!core_req) begin
      core_ack_q <= 1'b0;
    end else if (access) begin
      core_ack_q <= 1'b1;
    end
  end

  // lane and reader inputs
  // Status and events are registered before any use, so that no path runs from
  // a lane or the reader into this logic. Counters and STATUS lag by a cycle.
  logic [3:0] invalidate_busy_q;
  logic [3:0] fill_busy_q;
  logic [3:0] hit_event_q;
  logic [3:0] miss_event_q;
  logic       err_event_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_busy_q <= '0;
      fill_busy_q <= '0;
      hit_event_q <= '0;
      miss_event_q <= '0;
      err_event_q <= 1'b0;
    end else begin
      invalidate_busy_q <= invalidate_busy;
      fill_busy_q <= fill_busy;
      hit_event_q <= hit_event;
      miss_event_q <= miss_event;
      err_event_q <= err_event;
    end
  end

  // counters
  // A write clears a counter, and an event in the same cycle still counts.
  logic [31:0] hit_count_q [4];
  logic [31:0] miss_count_q [4];
  logic [31:0] err_count_q;

  for (genvar k = 0; k < 4; k++) begin : lane
    logic clear_hit;
    logic clear_miss;

    assign clear_hit = write_access && (cfg_word_q == 6'(4 + k));
    assign clear_miss = write_access && (cfg_word_q == 6'(8 + k));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hit_count_q[k] <= '0;
        miss_count_q[k] <= '0;
      end else begin
        hit_count_q[k] <= clear_hit ? {31'b0, hit_event_q[k]} : hit_count_q[k] + {31'b0, hit_event_q[k]};
        miss_count_q[k] <= clear_miss ? {31'b0, miss_event_q[k]} : miss_count_q[k] + {31'b0, miss_event_q[k]};
      end
    end
  end

  logic clear_err;

  assign clear_err = write_access && (cfg_word_q == 6'd12);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_count_q <= '0;
    end else begin
      err_count_q <= clear_err ? {31'b0, err_event_q} : err_count_q + {31'b0, err_event_q};
    end
  end

  // invalidate pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate <= 1'b0;
    end else begin
      invalidate <= write_access && (cfg_word_q == 6'd1) && cfg_wdata_q;
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (cfg_word_q)
      6'd0: read_value = ID_VALUE;
      6'd2: read_value = {24'b0, fill_busy_q, 3'b000, |invalidate_busy_q};
      6'd3: read_value = {8'b0, 8'(ENTRIES), 8'(REPLAY_DEPTH), 4'd4, 4'(TILES_PER_LANE)};
      6'd4: read_value = hit_count_q[0];
      6'd5: read_value = hit_count_q[1];
      6'd6: read_value = hit_count_q[2];
      6'd7: read_value = hit_count_q[3];
      6'd8: read_value = miss_count_q[0];
      6'd9: read_value = miss_count_q[1];
      6'd10: read_value = miss_count_q[2];
      6'd11: read_value = miss_count_q[3];
      6'd12: read_value = err_count_q;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access && !cfg_write_q) begin
      core_rdata_q <= read_value;
    end
  end

  // A gate-level run starts from random register values, and $past looks back
  // before the reset, so the checks wait for eight reset edges. Only a real
  // reset gives that many. The counter feeds nothing but the checks.
  int unsigned check_reset_edges = 0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n && (check_reset_edges < 8)) begin
      check_reset_edges <= check_reset_edges + 1;
    end
  end

  // checks
  // core_rdata_q reaches cfg_rdata_q without a synchronizer, so it must hold
  // from the cfg_clk edge before a capture to the edge after it.
  assert property (@(posedge cfg_clk) disable iff (check_reset_edges < 8)
      !(cfg_req_q && !cfg_ack_q && ack_rise && !cfg_write_q) || (core_rdata_q == $past(core_rdata_q)));
  assert property (@(posedge cfg_clk) disable iff (check_reset_edges < 8)
      !$past(cfg_req_q && !cfg_ack_q && ack_rise && !cfg_write_q) || (core_rdata_q == cfg_rdata_q));

endmodule
