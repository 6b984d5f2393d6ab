// ----------------------------------------------------------------------
// wob_iommu_port.sv  Translation requests and the response register
// ----------------------------------------------------------------------

module wob_iommu_port
  import wob_pkg::*;
#(
  parameter int DEPTH      = 8,
  parameter int SPACE_BITS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Miss from the lookup (I3, enters at I4)
  input  logic                   miss_valid,
  input  logic [SLOT_BITS-1:0]   miss_slot,
  input  logic [VPN_BITS-1:0]    miss_vpn,
  input  logic [RID_BITS-1:0]    miss_rid,
  input  logic [PASID_BITS-1:0]  miss_pasid,
  input  logic                   miss_pasid_valid,
  output logic [SPACE_BITS-1:0]  request_space,

  // Request port
  output logic                   iommu_req_valid,
  input  logic                   iommu_req_ready,
  output logic [SLOT_BITS-1:0]   iommu_req_tag,
  output logic [VPN_BITS-1:0]    iommu_req_vpn,
  output logic [RID_BITS-1:0]    iommu_req_rid,
  output logic [PASID_BITS-1:0]  iommu_req_pasid,
  output logic                   iommu_req_pasid_valid,
  output logic                   sent_valid,
  output logic [SLOT_BITS-1:0]   sent_slot,

  // Response port
  input  logic                   iommu_rsp_valid,
  output logic                   iommu_rsp_ready,
  input  logic [SLOT_BITS-1:0]   iommu_rsp_tag,
  input  logic [PPN_BITS-1:0]    iommu_rsp_ppn,
  input  logic                   iommu_rsp_fault,
  output logic [SLOT_BITS-1:0]   response_slot,
  input  logic                   response_waiting,

  // Response register (R)
  output logic                   wake_valid,
  output logic [SLOT_BITS-1:0]   wake_slot,
  output logic                   wake_fault,
  output logic [PPN_BITS-1:0]    wake_ppn,
  output logic                   stray
);

  localparam int REQUEST_BITS = SLOT_BITS + VPN_BITS + RID_BITS + PASID_BITS + 1;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [REQUEST_BITS-1:0] fifo [DEPTH];
  logic [1:0]              age  [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    head_due;
  logic                    load;
  logic                    accept;

  // ======================================================================
  // Request queue
  // ======================================================================

  // A request waits three edges in the queue and leaves on the fourth, by
  // which time the slice has inserted the new-slot header and cleared the
  // slot's ready bits.
  assign head_due      = count != '0 && age[read_pointer] == 2'd3;
  assign load          = head_due && (!iommu_req_valid || iommu_req_ready);
  assign request_space = SPACE_BITS'(DEPTH) - SPACE_BITS'(count);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (miss_valid && write_pointer == POINTER_BITS'(entry)) begin
        fifo[entry] <= {miss_slot, miss_vpn, miss_rid, miss_pasid, miss_pasid_valid};
        age[entry]  <= 2'd0;
      end else if (age[entry] != 2'd3) begin
        age[entry] <= age[entry] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      read_pointer  <= read_pointer + POINTER_BITS'(load);
      write_pointer <= write_pointer + POINTER_BITS'(miss_valid);
      count         <= count + COUNT_BITS'(miss_valid) - COUNT_BITS'(load);
    end
  end

  // ======================================================================
  // Request register
  // ======================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iommu_req_valid <= 1'b0;
    end else if (load) begin
      iommu_req_valid <= 1'b1;
    end else if (iommu_req_ready) begin
      iommu_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      {iommu_req_tag, iommu_req_vpn, iommu_req_rid, iommu_req_pasid, iommu_req_pasid_valid}
        <= fifo[read_pointer];
    end
  end

  // Transfer, registered before it reaches the slot states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= iommu_req_valid && iommu_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    sent_slot <= iommu_req_tag;
  end

  // ======================================================================
  // Response register
  // ======================================================================

  assign iommu_rsp_ready = rst_n;
  assign response_slot   = iommu_rsp_tag;

  // The slot state lags the transfer register and the response register by
  // one edge, so both are forwarded here.
  assign accept = iommu_rsp_valid
               && (response_waiting || (sent_valid && sent_slot == iommu_rsp_tag))
               && !(wake_valid && wake_slot == iommu_rsp_tag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_valid <= 1'b0;
      stray      <= 1'b0;
    end else begin
      wake_valid <= accept;
      stray      <= iommu_rsp_valid && !accept;
    end
  end

  always_ff @(posedge clk) begin
    wake_slot  <= iommu_rsp_tag;
    wake_fault <= iommu_rsp_fault;
    wake_ppn   <= iommu_rsp_ppn;
  end

endmodule
