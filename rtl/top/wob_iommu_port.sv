// ----------------------------------------------------------------------
// wob_iommu_port.sv  Translation requests and the response register
// ----------------------------------------------------------------------

module wob_iommu_port
  import wob_pkg::*;
#(
  parameter int DEPTH      = 7,
  parameter int SPACE_BITS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ready_rst_n,
  input  logic                   scan_en,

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

  // Response register (R) and the wakeup formed from it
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
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_up;
  logic [COUNT_BITS-1:0]   count_down;
  logic                    head_due;
  logic                    load;
  logic                    request_clk;

  logic                    response_valid;
  logic                    response_fault;

  // ======================================================================
  // Request queue
  // ======================================================================

  // A request waits three edges in the queue and leaves on the fourth, by
  // which time the slice has inserted the new-slot header and cleared the
  // slot's ready bits. At one miss a cycle four requests wait here while two
  // more headers are in the lookup, and the lookup admits a header only if
  // all of them could miss, so seven entries keep misses flowing at that
  // rate.
  assign head_due      = count != '0 && age[read_pointer] == 2'd3;
  assign load          = head_due && (!iommu_req_valid || iommu_req_ready);
  assign request_space = SPACE_BITS'(DEPTH) - SPACE_BITS'(count);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                    written;
    logic                    entry_clk;
    logic [REQUEST_BITS-1:0] request;

    assign written = miss_valid && write_pointer == POINTER_BITS'(entry);

    wob_clock_gate u_gate (
      .clk       (clk),
      .enable    (written),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      request <= {miss_slot, miss_vpn, miss_rid, miss_pasid, miss_pasid_valid};
    end

    assign fifo[entry] = request;

    always_ff @(posedge clk) begin
      if (written) begin
        age[entry] <= 2'd0;
      end else if (age[entry] != 2'd3) begin
        age[entry] <= age[entry] + 2'd1;
      end
    end
  end

  // The port's ready arrives late, so the next pointer and count are formed
  // ahead and it only selects among them.
  assign read_pointer_next = read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
  assign count_up          = count + 1'b1;
  assign count_down        = count - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (load) begin
        read_pointer <= read_pointer_next;
      end
      if (miss_valid) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (load) begin
        count <= miss_valid ? count : count_down;
      end else begin
        count <= miss_valid ? count_up : count;
      end
    end
  end

  // ======================================================================
  // Request register
  // ======================================================================

  // The request clears at the first edge of a reset, as rp_ready does, so
  // the IOMMU sees no request launched by a block that is being reset
  always_ff @(posedge clk) begin
    if (!rst_n || !ready_rst_n) begin
      iommu_req_valid <= 1'b0;
    end else if (load) begin
      iommu_req_valid <= 1'b1;
    end else if (iommu_req_ready) begin
      iommu_req_valid <= 1'b0;
    end
  end

  wob_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    {iommu_req_tag, iommu_req_vpn, iommu_req_rid, iommu_req_pasid, iommu_req_pasid_valid}
      <= fifo[read_pointer];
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

  // Driven by its own reset copy, apart from the reset tree
  assign iommu_rsp_ready = ready_rst_n;

  // The response is registered as it arrives and checked against the slot
  // state behind the register. A request is transferred at least one edge
  // before its response, and its slot is WAIT from the edge after the
  // transfer, so the check needs no forwarding. A wakeup turns its slot
  // READY or FAULT at the next edge, so a repeated response is stray.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= iommu_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    wake_slot      <= iommu_rsp_tag;
    response_fault <= iommu_rsp_fault;
    wake_ppn       <= iommu_rsp_ppn;
  end

  assign response_slot = wake_slot;
  assign wake_valid    = response_valid && response_waiting;
  assign wake_fault    = response_fault;

  // Stray count, registered for the counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray <= 1'b0;
    end else begin
      stray <= response_valid && !response_waiting;
    end
  end

endmodule
