// ----------------------------------------------------------------------
// wob_scan_tb.sv  Scan shift bench of the top netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module wob_scan_tb;

  import wob_pkg::*;

  localparam int  CHAINS     = 9;
  localparam int  MAX_CYCLES = 16384;
  localparam real HALF       = 5.0;

  // Clocks, resets and test
  // Both clocks shift together. Chain 8 is the only one on reg_clk.
  logic                          clk = 1'b0;
  logic                          reg_clk = 1'b0;
  logic                          rst_n = 1'b1;
  logic                          reg_rst_n = 1'b1;
  logic                          scan_en = 1'b1;
  logic                          test_mode = 1'b1;
  logic [CHAINS-1:0]             scan_in = '0;
  logic [CHAINS-1:0]             scan_out;

  // Functional inputs held low
  logic                          rp_valid = 1'b0;
  logic [DATA_BITS-1:0]          rp_data = '0;
  logic [BE_BITS-1:0]            rp_be = '0;
  logic [ADDR_BITS-1:0]          rp_addr = '0;
  logic [RID_BITS-1:0]           rp_rid = '0;
  logic [PASID_BITS-1:0]         rp_pasid = '0;
  logic                          rp_pasid_valid = 1'b0;
  logic                          iommu_req_ready = 1'b0;
  logic                          iommu_rsp_valid = 1'b0;
  logic [SLOT_BITS-1:0]          iommu_rsp_tag = '0;
  logic [PPN_BITS-1:0]           iommu_rsp_ppn = '0;
  logic                          iommu_rsp_fault = 1'b0;
  logic                          fab_credit = 1'b0;
  logic                          csr_req = 1'b0;
  logic                          csr_write = 1'b0;
  logic [7:0]                    csr_addr = '0;
  logic [31:0]                   csr_wdata = '0;

  // Functional outputs
  logic                          rp_ready;
  logic                          iommu_req_valid;
  logic [SLOT_BITS-1:0]          iommu_req_tag;
  logic [VPN_BITS-1:0]           iommu_req_vpn;
  logic [RID_BITS-1:0]           iommu_req_rid;
  logic [PASID_BITS-1:0]         iommu_req_pasid;
  logic                          iommu_req_pasid_valid;
  logic                          iommu_rsp_ready;
  logic                          fab_valid;
  logic [PPN_BITS+LINE_BITS-1:0] fab_addr;
  logic [DATA_BITS-1:0]          fab_data;
  logic [BE_BITS-1:0]            fab_be;
  logic                          csr_ack;
  logic [31:0]                   csr_rdata;

  wob dut (.*);

  // Shift
  // scan_out is sampled before each new bit is applied, so a bit applied
  // in cycle c is seen in cycle c + length.
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  string             pattern_file;
  int                cycles;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "SHIFT the bench needs +patterns and +cycles");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "SHIFT %0d cycles are more than the bench holds", cycles);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    #(HALF);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $display("SHIFT %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
      #(HALF) {clk, reg_clk} = 2'b11;
      #(HALF) {clk, reg_clk} = 2'b00;
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
