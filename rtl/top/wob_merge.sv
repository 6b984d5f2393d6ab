// ----------------------------------------------------------------------
// wob_merge.sv  Grant arbiter, fabric credits and output register
// ----------------------------------------------------------------------

module wob_merge
  import wob_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              credit_rst_n,

  // Slice control ports
  input  logic [SLICES-1:0][2:0]            adv_count,
  output logic [SLICES-1:0]                 grant,
  input  logic [SLICES-1:0]                 slot_valid,
  input  logic [SLICES-1:0][SLOT_BITS-1:0]  slot_id,
  input  logic [SLICES-1:0]                 slot_fault,
  output logic                              release_valid,
  output logic [SLOT_BITS-1:0]              release_slot,

  // Egress bus from slice 3
  input  logic                              egress_valid,
  input  logic [DATA_BITS-1:0]              egress_data,
  input  logic [BE_BITS-1:0]                egress_be,
  input  logic [LINE_BITS-1:0]              egress_line,

  // Response register
  input  logic                              wake_valid,
  input  logic [SLOT_BITS-1:0]              wake_slot,
  input  logic                              wake_fault,
  input  logic [PPN_BITS-1:0]               wake_ppn,

  // Fabric port
  output logic                              fab_valid,
  output logic [PPN_BITS+LINE_BITS-1:0]     fab_addr,
  output logic [DATA_BITS-1:0]              fab_data,
  output logic [BE_BITS-1:0]                fab_be,
  input  logic                              fab_credit,

  output logic [7:0]                        credits_held,
  output logic                              dropped
);

  localparam int PAGE_BITS = PPN_BITS + 1;

  logic [SLICES-1:0]        grant_previous;
  logic [SLICES-1:0]        grant_oldest;
  logic [SLICES-1:0]        eligible;
  logic [SLICES-1:0]        grant_next;
  logic [HOP_BITS-1:0]      last_granted;
  logic                     credit_returned;
  logic [7:0]               credits;

  logic [SLOT_BITS-1:0]     read_slot;
  logic                     read_high;
  logic [63:0]              low_data;
  logic [63:0]              high_data;
  logic [63:0]              page_word;
  logic [PPN_BITS-1:0]      page_ppn;
  logic                     page_fault;
  logic                     slot_fault_q;

  // ======================================================================
  // Grant arbiter (G)
  // ======================================================================

  // An advertisement shows a grant three edges after the grant register, so
  // the grants of those three edges are subtracted from it.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_eligible
    logic [1:0] in_flight;

    assign in_flight = 2'(grant[slice]) + 2'(grant_previous[slice]) + 2'(grant_oldest[slice]);
    assign eligible[slice] = adv_count[slice] > 3'(in_flight);
  end

  // Round robin, starting after the last slice granted
  always_comb begin
    grant_next = '0;
    for (int step = SLICES; step >= 1; step--) begin
      logic [HOP_BITS-1:0] slice;
      slice = last_granted + HOP_BITS'(step);
      if (eligible[slice] && credits != '0) begin
        grant_next = '0;
        grant_next[slice] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant          <= '0;
      grant_previous <= '0;
      grant_oldest   <= '0;
      last_granted   <= HOP_BITS'(SLICES - 1);
    end else begin
      grant          <= grant_next;
      grant_previous <= grant;
      grant_oldest   <= grant_previous;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (grant_next[slice]) begin
          last_granted <= HOP_BITS'(slice);
        end
      end
    end
  end

  // ======================================================================
  // Fabric credits
  // ======================================================================

  // Credits are reset by the copy that gates iommu_rsp_ready, so they count
  // from the first edge at which the fabric may return one. The two reset
  // synchronizers can release a cycle apart.
  always_ff @(posedge clk) begin
    if (!credit_rst_n) begin
      credit_returned <= 1'b0;
      credits         <= '0;
    end else begin
      credit_returned <= fab_credit;
      credits         <= credits + 8'(credit_returned) + 8'(dropped) - 8'(|grant_next);
    end
  end

  assign credits_held = credits;

  // ======================================================================
  // Physical pages (written at R + 1, read at G + 3)
  // ======================================================================

  // Slices drive a zero slot id when they have no granted write
  always_comb begin
    read_slot = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      read_slot = read_slot | slot_id[slice];
    end
  end

  assign release_valid = |slot_valid;
  assign release_slot  = read_slot;

  wob_sram_64x64 u_page_low (
    .clk     (clk),
    .rd_en   (release_valid && !read_slot[SLOT_BITS-1]),
    .rd_addr (read_slot[SLOT_BITS-2:0]),
    .rd_data (low_data),
    .wr_en   (wake_valid && !wake_slot[SLOT_BITS-1]),
    .wr_addr (wake_slot[SLOT_BITS-2:0]),
    .wr_data (64'({wake_fault, wake_ppn}))
  );

  wob_sram_64x64 u_page_high (
    .clk     (clk),
    .rd_en   (release_valid && read_slot[SLOT_BITS-1]),
    .rd_addr (read_slot[SLOT_BITS-2:0]),
    .rd_data (high_data),
    .wr_en   (wake_valid && wake_slot[SLOT_BITS-1]),
    .wr_addr (wake_slot[SLOT_BITS-2:0]),
    .wr_data (64'({wake_fault, wake_ppn}))
  );

  always_ff @(posedge clk) begin
    read_high    <= read_slot[SLOT_BITS-1];
    slot_fault_q <= |slot_fault;
  end

  assign page_word  = read_high ? high_data : low_data;
  assign page_ppn   = page_word[PPN_BITS-1:0];
  assign page_fault = page_word[PAGE_BITS-1];

  // ======================================================================
  // Fabric output register (G + 4)
  // ======================================================================

  // The output clears at the first edge of a reset, as rp_ready does, so
  // the fabric sees no write launched by a block that is being reset
  always_ff @(posedge clk) begin
    if (!rst_n || !credit_rst_n) begin
      fab_valid <= 1'b0;
      dropped   <= 1'b0;
    end else begin
      fab_valid <= egress_valid && !page_fault;
      dropped   <= egress_valid && page_fault;
    end
  end

  always_ff @(posedge clk) begin
    fab_addr <= {page_ppn & {PPN_BITS{egress_valid}}, egress_line};
    fab_data <= egress_data;
    fab_be   <= egress_be;
  end

  // ======================================================================
  // Assertions
  // ======================================================================

  // The slice keeps its own fault bit per slot, which must agree with ours
  slot_fault_agrees : assert property (
    @(posedge clk) disable iff (!rst_n || !credit_rst_n) egress_valid |-> page_fault == slot_fault_q
  );

endmodule
