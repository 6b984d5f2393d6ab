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

  // One four-phase access; done is 0 when a register reset abandoned it.
  // Outputs change at the falling edge because the simulator can let a
  // task's assignment at a rising edge reach flip-flops at that same edge.
  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit done);
    int waited;
    busy      = 1;
    abandoned = 0;
    done      = 0;
    rdata     = 'x;

    if (reg_clk) @(negedge reg_clk);
    csr_write = write;
    csr_addr  = addr;
    csr_wdata = wdata;
    csr_req   = 1'b1;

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
                     write ? "write" : "read", addr, limit));
      @(negedge reg_clk);
      csr_req = 1'b0;
      busy = 0;
      return;
    end
    rdata = csr_rdata;
    @(negedge reg_clk);
    csr_req = 1'b0;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (csr_ack && !abandoned && waited < limit);
    if (csr_ack && !abandoned) begin
      fail($sformatf("register port: acknowledge of 0x%02h stays high", addr));
    end
    done = !abandoned;
    busy = 0;
  endtask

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
