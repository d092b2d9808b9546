// Register port requester on cfg_clk, four-phase req/ack

module dms_tb_register_driver
  import dms_tb_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam int TIMEOUT = 400;

  // settings, written by the test
  int hold_edges = 0;

  longint request_cycle = 0;
  longint ack_cycle = 0;
  int request_edges = 0;
  int release_edges = 0;
  int accesses = 0;
  bit busy = 0;
  int reset_edges = 0;
  logic ack_before = 0;
  logic req_before = 0;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // Called at a cfg_clk edge; req rises with this edge. An access is dropped when cfg_rst_n falls.
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit completed);
    int waited;
    completed = 0;
    read_data = '0;
    busy = 1;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    request_cycle = cycle;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      waited++;
      if (!cfg_rst_n) begin
        reg_req <= 1'b0;
        busy = 0;
        return;
      end
      if (reg_ack) begin
        break;
      end
      if (waited > TIMEOUT) begin
        error($sformatf("register %s of %h: no reg_ack after %0d cfg_clk cycles", write ? "write" : "read",
                        address, TIMEOUT));
        reg_req <= 1'b0;
        busy = 0;
        return;
      end
    end
    read_data = reg_rdata;
    ack_cycle = cycle;
    request_edges = waited;

    // reg_rdata holds the value of the acknowledge for as long as reg_ack stays high
    repeat (hold_edges) begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        reg_req <= 1'b0;
        busy = 0;
        return;
      end
      check(reg_ack, $sformatf("register %s of %h: reg_ack fell while reg_req was still high",
                               write ? "write" : "read", address));
      if (!write) begin
        check(reg_rdata == read_data, $sformatf("register read of %h: reg_rdata changed from %h to %h while reg_ack was high",
                                                address, read_data, reg_rdata));
      end
    end
    reg_req <= 1'b0;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      waited++;
      if (!cfg_rst_n) begin
        busy = 0;
        return;
      end
      if (!reg_ack) begin
        break;
      end
      if (!write) begin
        check(reg_rdata == read_data, $sformatf("register read of %h: reg_rdata changed from %h to %h while reg_ack was high",
                                                address, read_data, reg_rdata));
      end
      if (waited > TIMEOUT) begin
        error($sformatf("register %s of %h: reg_ack stays high after req fell", write ? "write" : "read", address));
        busy = 0;
        return;
      end
    end
    release_edges = waited;
    accesses++;
    completed = 1;
    busy = 0;
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] value);
    bit completed;
    access(0, address, '0, value, completed);
    if (!completed) begin
      error($sformatf("register read of %h did not complete", address));
    end
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit completed;
    access(1, address, value, unused, completed);
    if (!completed) begin
      error($sformatf("register write of %h did not complete", address));
    end
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask,
                             input string name);
    logic [31:0] got;
    read(address, got);
    check((got & mask) == (value & mask),
          $sformatf("register %s (%h) reads %h, expected %h under mask %h", name, address, got, value, mask));
  endtask

  // port checks: no ack without a request, and none while the port is in reset
  always @(posedge cfg_clk) begin
    if (scan_shift) begin
      reset_edges <= 0;
    end else if (!cfg_rst_n) begin
      reset_edges <= reset_edges + 1;
    end else begin
      reset_edges <= 0;
    end
    if (reset_edges >= 3) begin
      check(!reg_ack, "reg_ack is high while cfg_rst_n has been low for four cfg_clk edges");
    end
    if (cfg_rst_n && reset_edges == 0 && reg_ack && !ack_before) begin
      check(req_before, "reg_ack rose with no request");
    end
    ack_before <= reg_ack;
    req_before <= reg_req;
  end

endmodule
