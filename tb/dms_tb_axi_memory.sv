// AXI4 read subordinate over a 16 MB texture image, seen at address 0 and in a second window

module dms_tb_axi_memory
  import dms_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [1:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [1:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  localparam int WORDS = 1 << 19;
  localparam int DEPTH = 64;
  localparam logic [39:0] HIGH_WINDOW = 40'h55_5600_0000;

  // Both 16 MB windows share the image. Each word remembers the window it was loaded for, so a read
  // through the other window still counts as outside the image.
  logic [255:0] image [WORDS];
  logic [1:0]   owner [WORDS];

  // settings, written by the test
  int latency_min = 20;
  int latency_max = 20;
  int arready_percent = 100;
  bit arready_low = 0;
  int gap_percent = 0;
  bit interleave = 0;
  bit sticky = 0;
  int stall_period = 0;
  int stall_length = 0;
  int error_every = 0;
  int error_budget = 0;

  // observed
  int errors_sent = 0;
  int beats_total = 0;
  int bursts_total = 0;
  int split_bursts = 0;
  int held_beats = 0;
  int beats_since_reset [LANES];
  int beats_requested [LANES];
  longint busy_since [LANES];
  longint last_beat_cycle = 0;

  logic [39:0] burst_addr  [LANES][DEPTH];
  logic [7:0]  burst_len   [LANES][DEPTH];
  longint      burst_ready [LANES][DEPTH];
  int head [LANES];
  int count [LANES];
  int beat [LANES];
  int row_left [LANES];
  logic [39:0] row_next [LANES];
  int current;
  int last_id;
  int last_ar_id;

  logic        ar_waiting;
  logic [39:0] ar_addr_seen;
  logic [1:0]  ar_id_seen;
  logic [7:0]  ar_len_seen;
  logic [2:0]  ar_size_seen;
  logic [1:0]  ar_burst_seen;

  function automatic logic [255:0] unloaded(int index);
    return {8{32'hDEAD_0000 ^ index}};
  endfunction

  task automatic clear_image();
    foreach (image[index]) begin
      image[index] = unloaded(index);
      owner[index] = 2'd0;
    end
  endtask

  function automatic logic [1:0] window_of(logic [39:0] address);
    if (address < 40'h100_0000) begin
      return 2'd1;
    end
    if (address >= HIGH_WINDOW && address - HIGH_WINDOW < 40'h100_0000) begin
      return 2'd2;
    end
    return 2'd0;
  endfunction

  // The image file holds one 256-bit word a line at @ word addresses (byte address / 32), which can
  // lie in either window, so it is parsed here rather than read with $readmemh.
  task automatic load_image(input string path);
    int file;
    int words;
    string line;
    logic [39:0] address;
    logic [255:0] word;
    file = $fopen(path, "r");
    if (file == 0) begin
      error($sformatf("cannot read %s", path));
      return;
    end
    address = '0;
    words = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "/" || line[0] == "\n") begin
        continue;
      end
      if (line[0] == "@") begin
        logic [34:0] index;
        void'($sscanf(line.substr(1, line.len() - 1), "%h", index));
        address = {index, 5'b0};
      end else if ($sscanf(line, "%h", word) == 1) begin
        if (window_of(address) == 2'd0) begin
          error($sformatf("%s: word at %h lies outside the memory model", path, address));
        end else begin
          image[address[23:5]] = word;
          owner[address[23:5]] = window_of(address);
          words++;
        end
        address += 40'd32;
      end
    end
    $fclose(file);
    check(words > 0, $sformatf("%s holds no memory word", path));
  endtask

  function automatic bit loaded(logic [39:0] address);
    return window_of(address) != 2'd0 && owner[address[23:5]] == window_of(address);
  endfunction

  function automatic int outstanding(int id);
    return beats_requested[id] - beats_since_reset[id];
  endfunction

  function automatic bit stalled();
    return stall_period > 0 && (cycle % stall_period) < stall_length;
  endfunction

  // request checks: one INCR burst of 32-byte beats inside a 128-byte row, split only at 4 KB
  function automatic void check_request();
    logic [39:0] last_byte;
    int beats;
    beats = int'(arlen) + 1;
    last_byte = araddr + 40'(32 * beats) - 40'd1;
    check(arburst == 2'b01, $sformatf("AR id %0d addr %h: ARBURST %0d is not INCR", arid, araddr, arburst));
    check(arsize == 3'd5, $sformatf("AR id %0d addr %h: ARSIZE %0d is not 32 bytes", arid, araddr, arsize));
    check(araddr[4:0] == 5'd0, $sformatf("AR id %0d addr %h is not 32-byte aligned", arid, araddr));
    check(beats <= 4, $sformatf("AR id %0d addr %h: ARLEN %0d is longer than a block row", arid, araddr, arlen));
    check(araddr[39:12] == last_byte[39:12],
          $sformatf("AR id %0d addr %h len %0d crosses a 4 KB boundary", arid, araddr, arlen));
    for (int n = 0; n < beats; n++) begin
      check(loaded(araddr + 40'(32 * n)),
            $sformatf("AR id %0d addr %h len %0d reads %h, outside the image", arid, araddr, arlen,
                      araddr + 40'(32 * n)));
    end
    if (row_left[arid] == 0) begin
      row_left[arid] = 4;
    end else begin
      check(araddr == row_next[arid],
            $sformatf("AR id %0d addr %h does not continue the split row at %h", arid, araddr, row_next[arid]));
    end
    check(beats <= row_left[arid], $sformatf("AR id %0d addr %h len %0d overruns its block row", arid, araddr, arlen));
    if (beats < row_left[arid]) begin
      check(last_byte[11:0] == 12'hfff,
            $sformatf("AR id %0d addr %h len %0d is a short burst that does not end at 4 KB", arid, araddr, arlen));
    end
    row_left[arid] -= beats;
    row_next[arid] = last_byte + 40'd1;
  endfunction

  // Bursts of different lanes go out round-robin. A lane part way through the bursts of its fill
  // has one waiting, so no such lane may be passed over after the previous burst's ID.
  function automatic void check_order();
    if (last_ar_id >= 0) begin
      for (int step = 1; step < LANES; step++) begin
        int id;
        id = (last_ar_id + step) % LANES;
        if (id == int'(arid)) begin
          break;
        end
        check(beats_requested[id] % 16 == 0,
              $sformatf("AR id %0d addr %h went out after id %0d while id %0d, next in round-robin order, was part way through its fill",
                        arid, araddr, last_ar_id, id));
      end
    end
    last_ar_id = int'(arid);
  endfunction

  function automatic bit eligible(int id);
    return count[id] > 0 && burst_ready[id][head[id]] <= cycle;
  endfunction

  function automatic int pick_id();
    int choice;
    choice = -1;
    if (current >= 0) begin
      return current;
    end
    if (sticky && last_id >= 0 && eligible(last_id)) begin
      return last_id;
    end
    for (int step = 1; step <= LANES; step++) begin
      int id;
      id = interleave ? int'($urandom_range(LANES - 1)) : (last_id + step) % LANES;
      if (id < 0) begin
        id += LANES;
      end
      if (eligible(id)) begin
        choice = id;
        break;
      end
    end
    if (choice < 0 && interleave) begin
      for (int id = 0; id < LANES; id++) begin
        if (eligible(id)) begin
          choice = id;
        end
      end
    end
    return choice;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      arready <= !arready_low;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      rresp <= 2'b00;
      current = -1;
      last_id = -1;
      last_ar_id = -1;
      ar_waiting <= 1'b0;
      for (int id = 0; id < LANES; id++) begin
        head[id] = 0;
        count[id] = 0;
        beat[id] = 0;
        row_left[id] = 0;
        beats_since_reset[id] = 0;
        beats_requested[id] = 0;
        busy_since[id] = cycle;
      end
    end else begin
      // manager holds a request until it is taken
      if (ar_waiting) begin
        check(arvalid && araddr == ar_addr_seen && arid == ar_id_seen && arlen == ar_len_seen &&
              arsize == ar_size_seen && arburst == ar_burst_seen,
              $sformatf("AR id %0d addr %h changed or was withdrawn before ARREADY", ar_id_seen, ar_addr_seen));
      end
      ar_waiting <= arvalid && !arready;
      ar_addr_seen <= araddr;
      ar_id_seen <= arid;
      ar_len_seen <= arlen;
      ar_size_seen <= arsize;
      ar_burst_seen <= arburst;

      // address channel
      if (arvalid && arready) begin
        int slot_index;
        check_request();
        check_order();
        check(count[arid] < DEPTH, $sformatf("more than %0d bursts outstanding on id %0d", DEPTH, arid));
        slot_index = (head[arid] + count[arid]) % DEPTH;
        burst_addr[arid][slot_index] = araddr;
        burst_len[arid][slot_index] = (arlen > 8'd3) ? 8'd3 : arlen;
        burst_ready[arid][slot_index] = cycle + longint'($urandom_range(latency_max, latency_min));
        count[arid]++;
        beats_requested[arid] += int'(arlen) + 1;
        bursts_total++;
        split_bursts += (arlen < 8'd3) ? 1 : 0;
      end
      arready <= ($urandom_range(99) < arready_percent) && !arready_low;

      // data channel
      if (rvalid && !rready) begin
        held_beats++;
      end
      if (rvalid && rready) begin
        beats_total++;
        beats_since_reset[rid]++;
        last_beat_cycle = cycle;
        if (rresp != 2'b00) begin
          errors_sent++;
        end
        beat[rid]++;
        if (rlast) begin
          head[rid] = (head[rid] + 1) % DEPTH;
          count[rid]--;
          beat[rid] = 0;
          current = -1;
        end
      end
      if (!rvalid || rready) begin
        int id;
        id = -1;
        if (!stalled() && $urandom_range(99) >= gap_percent) begin
          id = pick_id();
        end
        if (id >= 0) begin
          logic [39:0] address;
          address = burst_addr[id][head[id]] + 40'(32 * beat[id]);
          rvalid <= 1'b1;
          rid <= 2'(id);
          rdata <= image[address[23:5]];
          rlast <= (beat[id] == int'(burst_len[id][head[id]]));
          rresp <= 2'b00;
          if (error_every > 0 && errors_sent < error_budget && (beats_total % error_every) == error_every - 1) begin
            rresp <= (errors_sent % 2 == 0) ? 2'b10 : 2'b11;
          end
          last_id = id;
          current = interleave ? -1 : id;
        end else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
        end
      end
      for (int id = 0; id < LANES; id++) begin
        if (outstanding(id) == 0) begin
          busy_since[id] = cycle + 1;
        end
      end
    end
  end

endmodule
