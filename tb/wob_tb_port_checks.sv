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
  // Ready and acknowledge change only at their clock's rising edges
  // ====================================================================

  // Changes before the first edge are the power-up state settling
  realtime clk_rise_at     = -1.0;
  realtime reg_clk_rise_at = -1.0;
  logic    ready_before    = 1'bx;
  logic    ack_before      = 1'bx;

  always @(posedge clk) clk_rise_at = $realtime;
  always @(posedge reg_clk) reg_clk_rise_at = $realtime;

  always @(rp_ready) begin
    if (clk_rise_at >= 0.0 && $realtime != clk_rise_at && !$isunknown({ready_before, rp_ready})) begin
      fail($sformatf("rp_ready changed from %b to %b %.3f ns after a rising edge of clk, rst_n %b",
                     ready_before, rp_ready, $realtime - clk_rise_at, rst_n));
    end
    ready_before = rp_ready;
  end

  always @(csr_ack) begin
    if (reg_clk_rise_at >= 0.0 && $realtime != reg_clk_rise_at && !$isunknown({ack_before, csr_ack})) begin
      fail($sformatf("csr_ack changed from %b to %b %.3f ns after a rising edge of reg_clk, reg_rst_n %b",
                     ack_before, csr_ack, $realtime - reg_clk_rise_at, reg_rst_n));
    end
    ack_before = csr_ack;
  end

  // ====================================================================
  // Ready outputs around the core reset
  // ====================================================================

  // Edges since rst_n last fell and rose, the first edge after each being 1
  int core_fall_edges = 1000000;
  int core_rise_edges = 1000000;

  always @(negedge rst_n) core_fall_edges = 0;
  always @(posedge rst_n) core_rise_edges = 0;

  // rp_ready falls at the first edge of a reset, and the fifth edge after
  // its release is the first that may find it at 1. A check at an edge
  // sees the value that the edge before set.
  always @(posedge clk) begin
    if (core_fall_edges < 1000000) core_fall_edges++;
    if (core_rise_edges < 1000000) core_rise_edges++;
    if (cycle > 3 && core_fall_edges >= 2 && (!rst_n || core_rise_edges <= 4) && rp_ready !== 1'b0) begin
      fail($sformatf("rp_ready is %b at edge %0d of the core reset, %0d edges after its release", rp_ready,
                     core_fall_edges, rst_n ? core_rise_edges : 0));
    end
    if (!rst_n && cycle > 3 && iommu_rsp_ready !== 1'b0) fail("iommu_rsp_ready is not 0 during the core reset");
    if (rst_n && core_up > 8 && iommu_rsp_ready !== 1'b1) fail("iommu_rsp_ready is not 1 outside the core reset");
  end

  always @(negedge rst_n) begin
    #(0.01);
    if (iommu_rsp_ready !== 1'b0) fail("iommu_rsp_ready does not fall as the core reset asserts");
  end

  // csr_ack falls at the first edge of a register reset. An edge in the
  // same time step as the fall is not counted, since which of the two
  // comes first is a race in the simulator and a recovery check in silicon.
  int  reg_fall_edges = 1000000;
  real reg_fall_at    = -1.0;

  always @(negedge reg_rst_n) begin
    reg_fall_edges = 0;
    reg_fall_at    = $realtime;
  end

  always @(posedge reg_clk) begin
    if (reg_fall_edges < 1000000 && $realtime > reg_fall_at) reg_fall_edges++;
    if (!reg_rst_n && reg_fall_edges >= 2 && csr_ack !== 1'b0) begin
      fail($sformatf("csr_ack is %b at edge %0d of the register reset", csr_ack, reg_fall_edges));
    end
  end

  // ====================================================================
  // IOMMU request holds while it waits, without PASID bits of its own
  // ====================================================================

  logic        held_valid = 1'b0;
  logic [95:0] held_fields;
  int          reset_edges = 0;
  int          pasid_requests = 0;

  always @(negedge rst_n) reset_edges = 2;

  always @(posedge clk) begin
    if (rst_n && reset_edges == 0 && held_valid) begin
      if (iommu_req_valid !== 1'b1) begin
        fail("iommu_req_valid fell before iommu_req_ready");
      end else if ({iommu_req_tag, iommu_req_vpn, iommu_req_rid, iommu_req_pasid, iommu_req_pasid_valid}
                   !== held_fields) begin
        fail("iommu request fields changed before iommu_req_ready");
      end
    end
    if (rst_n && reset_edges == 0 && iommu_req_valid === 1'b1 && iommu_req_ready === 1'b1 &&
        iommu_req_pasid_valid === 1'b0 && iommu_req_pasid !== 20'h0) begin
      pasid_requests++;
      if (pasid_requests <= 3) begin
        fail($sformatf("request for tag %0d carries PASID %h with iommu_req_pasid_valid 0", iommu_req_tag,
                       iommu_req_pasid));
      end else begin
        errors++;
      end
      if (pasid_requests == 3) note("further requests with PASID bits are counted as errors, not listed");
    end
    held_valid  <= rst_n && reset_edges == 0 && iommu_req_valid === 1'b1 && iommu_req_ready !== 1'b1;
    held_fields <= {iommu_req_tag, iommu_req_vpn, iommu_req_rid, iommu_req_pasid, iommu_req_pasid_valid};
    if (reset_edges != 0) reset_edges--;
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
