// ----------------------------------------------------------------------
// wob_four_state_tb.sv  Control outputs of the top after reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module wob_four_state_tb;

  import wob_pkg::*;

  localparam real CORE_HALF      = 0.588;
  localparam real REGISTER_HALF  = 2.5;
  localparam int  RESET_CYCLES   = 20;
  localparam int  RUN_CYCLES     = 800;
  localparam int  WRITES         = 320;
  localparam int  FABRIC_CREDITS = 32;
  localparam int  RESPONSE_DELAY = 4;

  // Clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic released = 1'b0;
  int   core_cycle = 0;

  always #(CORE_HALF) clk = ~clk;
  always #(REGISTER_HALF) reg_clk = ~reg_clk;

  // Ports
  logic                          rp_valid = 1'b0;
  logic                          rp_ready;
  logic [DATA_BITS-1:0]          rp_data = '0;
  logic [BE_BITS-1:0]            rp_be = '0;
  logic [ADDR_BITS-1:0]          rp_addr = '0;
  logic [RID_BITS-1:0]           rp_rid = '0;
  logic [PASID_BITS-1:0]         rp_pasid = '0;
  logic                          rp_pasid_valid = 1'b0;
  logic                          iommu_req_valid;
  logic                          iommu_req_ready = 1'b0;
  logic [SLOT_BITS-1:0]          iommu_req_tag;
  logic [VPN_BITS-1:0]           iommu_req_vpn;
  logic [RID_BITS-1:0]           iommu_req_rid;
  logic [PASID_BITS-1:0]         iommu_req_pasid;
  logic                          iommu_req_pasid_valid;
  logic                          iommu_rsp_valid = 1'b0;
  logic                          iommu_rsp_ready;
  logic [SLOT_BITS-1:0]          iommu_rsp_tag = '0;
  logic [PPN_BITS-1:0]           iommu_rsp_ppn = '0;
  logic                          iommu_rsp_fault = 1'b0;
  logic                          fab_valid;
  logic [PPN_BITS+LINE_BITS-1:0] fab_addr;
  logic [DATA_BITS-1:0]          fab_data;
  logic [BE_BITS-1:0]            fab_be;
  logic                          fab_credit = 1'b0;
  logic                          csr_req = 1'b0;
  logic                          csr_write = 1'b0;
  logic [7:0]                    csr_addr = '0;
  logic [31:0]                   csr_wdata = '0;
  logic                          csr_ack;
  logic [31:0]                   csr_rdata;
  logic                          scan_en = 1'b0;
  logic                          test_mode = 1'b0;
  logic [8:0]                    scan_in = '0;
  logic [8:0]                    scan_out;

  wob dut (.*);

  // ======================================================================
  // Root port
  // ======================================================================

  // A few identities and pages, so that writes both hit and miss. A write
  // is offered every other cycle, so that traffic spans both resets.
  int writes_offered = 0;
  int writes_in = 0;

  task automatic offer(input int number);
    rp_valid       <= 1'b1;
    rp_data        <= {16{32'(number) ^ 32'h5a5a0000}};
    rp_be          <= '1;
    rp_addr        <= {40'h0, 12'(number / 48), 6'(number), 6'h0};
    rp_rid         <= 16'(number % 6);
    rp_pasid       <= 20'(number % 3);
    rp_pasid_valid <= 1'((number / 6) % 2);
  endtask

  always @(posedge clk) begin
    if (rp_valid && rp_ready) writes_in++;
    if (!released) begin
      rp_valid <= 1'b0;
    end else if (!rp_valid || rp_ready) begin
      if (writes_offered < WRITES && core_cycle % 2 == 0) begin
        offer(writes_offered);
        writes_offered++;
      end else begin
        rp_valid <= 1'b0;
      end
    end
  end

  // ======================================================================
  // IOMMU
  // ======================================================================

  int requests = 0;
  int responses = 0;
  int unsigned response_tags [$];
  int unsigned response_due [$];

  // A core reset takes the IOMMU's end of the port with it
  always @(posedge clk) begin
    core_cycle++;
    iommu_req_ready <= released;
    if (!rst_n) begin
      response_tags.delete();
      response_due.delete();
    end
    if (rst_n && iommu_req_valid && iommu_req_ready) begin
      requests++;
      response_tags.push_back(iommu_req_tag);
      response_due.push_back(core_cycle + RESPONSE_DELAY);
    end
    if (rst_n && iommu_rsp_valid && iommu_rsp_ready) begin
      responses++;
      void'(response_tags.pop_front());
      void'(response_due.pop_front());
    end
    if (rst_n && response_tags.size() > 0 && response_due[0] <= core_cycle) begin
      iommu_rsp_valid <= 1'b1;
      iommu_rsp_tag   <= SLOT_BITS'(response_tags[0]);
      iommu_rsp_ppn   <= {20'h12345, 13'h0, SLOT_BITS'(response_tags[0])};
      iommu_rsp_fault <= 1'b0;
    end else begin
      iommu_rsp_valid <= 1'b0;
    end
  end

  // ======================================================================
  // Fabric
  // ======================================================================

  // The full count goes back after each core reset, once the response
  // port is out of reset
  int fabric_writes = 0;
  int credits_owed = 0;
  bit credits_started = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      credits_started = 1'b0;
      credits_owed    = 0;
    end else if (released && iommu_rsp_ready === 1'b1 && !credits_started) begin
      credits_started = 1'b1;
      credits_owed += FABRIC_CREDITS;
    end
    if (fab_valid === 1'b1) begin
      fabric_writes++;
      credits_owed++;
    end
    if (credits_started && credits_owed > 0) begin
      fab_credit <= 1'b1;
      credits_owed--;
    end else begin
      fab_credit <= 1'b0;
    end
  end

  // ======================================================================
  // Register port
  // ======================================================================

  // Read ID, write and read back AGE_LIMIT, read STATUS and WRITES_IN,
  // again from the start after each reset
  localparam int ACCESSES = 5;
  logic [ACCESSES-1:0]       access_write   = 5'b00010;
  logic [ACCESSES-1:0][7:0]  access_address = {8'h14, 8'h1c, 8'h04, 8'h04, 8'h00};
  int register_accesses = 0;
  int register_total = 0;
  int register_wait = 0;

  always @(posedge reg_clk) begin
    if (!rst_n || !reg_rst_n) begin
      register_accesses = 0;
    end
    if (!released || !reg_rst_n || register_accesses >= ACCESSES) begin
      csr_req <= 1'b0;
    end else if (!csr_req && csr_ack === 1'b0) begin
      csr_req   <= 1'b1;
      csr_write <= access_write[register_accesses];
      csr_addr  <= access_address[register_accesses];
      csr_wdata <= 32'h0000_2000;
      register_wait = 0;
    end else if (csr_req && csr_ack === 1'b1) begin
      csr_req <= 1'b0;
      register_accesses++;
      register_total++;
    end else if (csr_req && ++register_wait > 200) begin
      $display("FOUR_STATE register access %0d was never acknowledged", register_accesses);
      csr_req <= 1'b0;
      register_accesses = ACCESSES;
    end
  end

  // ======================================================================
  // Observation
  // ======================================================================

  // Outputs are sampled in the middle of each cycle of their own clock
  always @(negedge clk) begin
    $display("STATE core %0t %b %b %b %b", $realtime, rp_ready, iommu_req_valid, iommu_rsp_ready, fab_valid);
  end

  always @(negedge reg_clk) begin
    $display("STATE register %0t %b", $realtime, csr_ack);
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #(CORE_HALF / 2);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    released  = 1'b1;
    $display("RELEASE %0t", $realtime);
    repeat (RUN_CYCLES / 2) @(posedge clk);

    // Core reset alone in mid-traffic
    #(CORE_HALF / 3);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(CORE_HALF / 2);
    rst_n = 1'b1;
    repeat (RUN_CYCLES / 4) @(posedge clk);

    // Register reset alone
    @(posedge reg_clk);
    #(REGISTER_HALF / 2);
    reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    #(REGISTER_HALF / 2);
    reg_rst_n = 1'b1;
    repeat (RUN_CYCLES / 4) @(posedge clk);
    $display("TRAFFIC writes_in %0d requests %0d responses %0d fabric %0d registers %0d",
             writes_in, requests, responses, fabric_writes, register_total);
    $display("END");
    $finish;
  end

endmodule
