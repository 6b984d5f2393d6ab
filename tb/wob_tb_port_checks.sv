// ----------------------------------------------------------------------
// wob_tb_port_checks.sv  Handshake and reset rules at the block ports
// ----------------------------------------------------------------------

module wob_tb_port_checks
  import wob_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rp_valid,
  input  logic        rp_ready,
  input  logic        iommu_req_valid,
  input  logic        iommu_req_ready,
  input  logic [6:0]  iommu_req_tag,
  input  logic [51:0] iommu_req_vpn,
  input  logic [15:0] iommu_req_rid,
  input  logic [19:0] iommu_req_pasid,
  input  logic        iommu_req_pasid_valid,
  input  logic        iommu_rsp_valid,
  input  logic        iommu_rsp_ready,
  input  logic        fab_valid,
  input  logic [45:0] fab_addr,
  input  logic [63:0] fab_be,
  input  logic        csr_req,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata
);

  // Edges since the core reset was last released, and since the register reset
  int core_up = 0;
  int reg_up  = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_up <= 0;
    else if (core_up < 1000000) core_up <= core_up + 1;
  end

  always @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) reg_up <= 0;
    else if (reg_up < 1000000) reg_up <= reg_up + 1;
  end

  // ====================================================================
  // Known controls once a reset has had time to act
  // ====================================================================

  always @(posedge clk) begin
    if (core_up > 3) begin
      if ($isunknown({rp_ready, iommu_req_valid, iommu_rsp_ready, fab_valid})) begin
        fail($sformatf("unknown control output: rp_ready %b iommu_req_valid %b iommu_rsp_ready %b fab_valid %b",
                       rp_ready, iommu_req_valid, iommu_rsp_ready, fab_valid));
      end
      if (iommu_req_valid === 1'b1 &&
          $isunknown({iommu_req_tag, iommu_req_vpn, iommu_req_rid, iommu_req_pasid, iommu_req_pasid_valid})) begin
        fail("unknown field of a valid IOMMU request");
      end
      if (fab_valid === 1'b1 && $isunknown({fab_addr, fab_be})) begin
        fail($sformatf("unknown fabric address %h or byte enables", fab_addr));
      end
    end
  end

  always @(posedge reg_clk) begin
    if (reg_up > 3 && $isunknown(csr_ack)) fail("unknown csr_ack");
    if (csr_ack === 1'b1 && $isunknown(csr_rdata)) fail("unknown csr_rdata while csr_ack is 1");
  end

  // ====================================================================
  // Ready outputs fall with the core reset
  // ====================================================================

  // The first edges after power-up are left out, while the resets take hold
  always @(posedge clk) begin
    if (!rst_n && cycle > 3 && rp_ready !== 1'b0) fail("rp_ready is not 0 during the core reset");
    if (!rst_n && cycle > 3 && iommu_rsp_ready !== 1'b0) fail("iommu_rsp_ready is not 0 during the core reset");
    if (rst_n && core_up > 8 && iommu_rsp_ready !== 1'b1) fail("iommu_rsp_ready is not 1 outside the core reset");
  end

  always @(negedge rst_n) begin
    #(0.01);
    if (rp_ready !== 1'b0) fail("rp_ready does not fall as the core reset asserts");
    if (iommu_rsp_ready !== 1'b0) fail("iommu_rsp_ready does not fall as the core reset asserts");
  end

  always @(negedge reg_rst_n) begin
    #(0.01);
    if (csr_ack !== 1'b0) fail("csr_ack does not fall as the register reset asserts");
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n && cycle > 12 && csr_ack !== 1'b0) fail("csr_ack is not 0 during the register reset");
  end

  // ====================================================================
  // rp_ready holds between edges whatever rp_valid does
  // ====================================================================

  always @(negedge clk) begin
    logic ready_early;
    logic ready_late;
    logic reset_early;
    ready_early = rp_ready;
    reset_early = rst_n;
    #(period_ns * 0.4);
    ready_late = rp_ready;
    if (reset_early && rst_n && ready_early !== ready_late) begin
      fail("rp_ready changed between clock edges");
    end
  end

  // ====================================================================
  // IOMMU request holds while it waits
  // ====================================================================

  logic        held_valid = 1'b0;
  logic [95:0] held_fields;
  bit          reset_seen = 0;

  always @(negedge rst_n) reset_seen = 1;

  always @(posedge clk) begin
    if (rst_n && !reset_seen && held_valid) begin
      if (iommu_req_valid !== 1'b1) begin
        fail("iommu_req_valid fell before iommu_req_ready");
      end else if ({iommu_req_tag, iommu_req_vpn, iommu_req_rid, iommu_req_pasid, iommu_req_pasid_valid}
                   !== held_fields) begin
        fail("iommu request fields changed before iommu_req_ready");
      end
    end
    held_valid  <= rst_n && !reset_seen && iommu_req_valid === 1'b1 && iommu_req_ready !== 1'b1;
    held_fields <= {iommu_req_tag, iommu_req_vpn, iommu_req_rid, iommu_req_pasid, iommu_req_pasid_valid};
    reset_seen = 0;
  end

  // ====================================================================
  // Register handshake
  // ====================================================================

  logic last_req = 1'b0;
  logic last_ack = 1'b0;
  logic [31:0] last_rdata;

  always @(posedge reg_clk) begin
    if (reg_rst_n) begin
      if (csr_ack === 1'b1 && !last_ack && !csr_req) fail("csr_ack rose without csr_req");
      if (csr_ack === 1'b1 && last_ack && csr_rdata !== last_rdata) fail("csr_rdata changed while csr_ack is 1");
      if (last_ack && !csr_ack && last_req && csr_req) fail("csr_ack fell while csr_req is still 1");
    end
    last_req   <= csr_req;
    last_ack   <= csr_ack === 1'b1;
    last_rdata <= csr_rdata;
  end

  // ====================================================================
  // Concurrent forms of the main handshake rules
  // ====================================================================

  request_steady: assert property (@(posedge clk) disable iff (!rst_n)
    iommu_req_valid && !iommu_req_ready |=> iommu_req_valid && $stable(iommu_req_tag) && $stable(iommu_req_vpn));

  response_ready: assert property (@(posedge clk) disable iff (!rst_n || core_up < 8)
    iommu_rsp_ready);

  acknowledge_answers: assert property (@(posedge reg_clk) disable iff (!reg_rst_n)
    $rose(csr_ack) |-> csr_req);

endmodule
