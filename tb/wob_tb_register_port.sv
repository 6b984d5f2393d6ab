// ----------------------------------------------------------------------
// wob_tb_register_port.sv  Register-port requester for the testbench
// ----------------------------------------------------------------------

module wob_tb_register_port
  import wob_tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        csr_req,
  output logic        csr_write,
  output logic [7:0]  csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata
);

  int  limit    = 400;
  bit  abandoned = 0;
  bit  busy     = 0;

  // Core edges at which the last request rose and its acknowledge was seen
  longint request_cycle = -1;
  longint ack_cycle     = -1;

  initial begin
    csr_req   = 1'b0;
    csr_write = 1'b0;
    csr_addr  = '0;
    csr_wdata = '0;
  end

  // The requester shares the register reset, so it drops its request at once
  always @(negedge reg_rst_n) begin
    if (busy) abandoned = 1;
    csr_req = 1'b0;
  end

  // Accesses are made by one process, and a caller waits for its own to
  // end. This keeps one copy of the handshake in a simulator that inlines
  // every task at each of its calls. The callers wait on one event rather
  // than on their own condition, since each condition would be a trigger
  // of its own there.
  typedef struct {
    bit          write;
    logic [7:0]  addr;
    logic [31:0] wdata;
  } request_t;

  request_t    requests [$];
  event        posted;
  event        finished;
  int unsigned issued = 0;
  int unsigned served = 0;
  logic [31:0] served_rdata;
  bit          served_done;

  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit done);
    int unsigned ticket;
    issued++;
    ticket = issued;
    requests.push_back('{write: write, addr: addr, wdata: wdata});
    -> posted;
    while (served < ticket) @(finished);
    rdata = served_rdata;
    done  = served_done;
  endtask

  // One four-phase access; done is 0 when a register reset abandoned it.
  // Outputs change at the falling edge because the simulator can let a
  // task's assignment at a rising edge reach flip-flops at that same edge.
  task automatic handshake(input request_t request, output logic [31:0] rdata, output bit done);
    int waited;
    busy      = 1;
    abandoned = 0;
    done      = 0;
    rdata     = 'x;

    if (reg_clk) @(negedge reg_clk);
    csr_write = request.write;
    csr_addr  = request.addr;
    csr_wdata = request.wdata;
    csr_req   = 1'b1;
    request_cycle = cycle;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!csr_ack && !abandoned && waited < limit);
    if (abandoned) begin
      busy = 0;
      return;
    end
    if (!csr_ack) begin
      fail($sformatf("register port: no acknowledge for %s of 0x%02h in %0d register cycles",
                     request.write ? "write" : "read", request.addr, limit));
      @(negedge reg_clk);
      csr_req = 1'b0;
      busy = 0;
      return;
    end
    rdata = csr_rdata;
    ack_cycle = cycle;
    @(negedge reg_clk);
    csr_req = 1'b0;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (csr_ack && !abandoned && waited < limit);
    if (csr_ack && !abandoned) begin
      fail($sformatf("register port: acknowledge of 0x%02h stays high", request.addr));
    end
    done = !abandoned;
    busy = 0;
  endtask

  initial begin
    request_t    request;
    logic [31:0] rdata;
    bit          done;
    forever begin
      if (requests.size() == 0) @(posted);
      request = requests.pop_front();
      handshake(request, rdata, done);
      served_rdata = rdata;
      served_done  = done;
      served++;
      -> finished;
    end
  end

  task automatic read(input logic [7:0] addr, output logic [31:0] rdata);
    bit done;
    access(1'b0, addr, '0, rdata, done);
    if (!done) fail($sformatf("register port: read of 0x%02h abandoned", addr));
    else if ($isunknown(rdata)) fail($sformatf("register port: read of 0x%02h returned %h", addr, rdata));
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit done;
    access(1'b1, addr, wdata, rdata, done);
    if (!done) fail($sformatf("register port: write of 0x%02h abandoned", addr));
  endtask

  task automatic expect_value(input logic [7:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    read(addr, rdata);
    if (rdata !== expected) begin
      fail($sformatf("register %s (0x%02h) reads 0x%08h, expected 0x%08h", name, addr, rdata, expected));
    end
  endtask

endmodule
