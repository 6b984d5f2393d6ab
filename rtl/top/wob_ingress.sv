// ----------------------------------------------------------------------
// wob_ingress.sv  Input register, stream hash, credits, header queue
// ----------------------------------------------------------------------

module wob_ingress
  import wob_pkg::*;
#(
  parameter int QUEUE_DEPTH = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ready_rst_n,
  input  logic                   scan_en,

  // Root port
  input  logic                   rp_valid,
  output logic                   rp_ready,
  input  logic [DATA_BITS-1:0]   rp_data,
  input  logic [BE_BITS-1:0]     rp_be,
  input  logic [ADDR_BITS-1:0]   rp_addr,
  input  logic [RID_BITS-1:0]    rp_rid,
  input  logic [PASID_BITS-1:0]  rp_pasid,
  input  logic                   rp_pasid_valid,

  // Payload toward slice 0
  output logic                   payload_valid,
  output logic [HOP_BITS-1:0]    payload_hop,
  output logic [DATA_BITS-1:0]   payload_data,
  output logic [BE_BITS-1:0]     payload_be,
  input  logic [SLICES-1:0]      free_entry,

  // Header queue head
  output logic                   head_valid,
  input  logic                   head_room,
  output logic [STREAM_BITS-1:0] head_stream,
  output logic [OWNER_BITS-1:0]  head_owner,
  output logic [VPN_BITS-1:0]    head_vpn,
  output logic [LINE_BITS-1:0]   head_line,
  output logic [RID_BITS-1:0]    head_rid,
  output logic [PASID_BITS-1:0]  head_pasid,
  output logic                   head_pasid_valid,

  output logic                   write_accepted
);

  localparam int HEADER_BITS  = IDENTITY_BITS + IDENTITY_BITS + VPN_BITS + LINE_BITS;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS   = $clog2(QUEUE_DEPTH + 1);
  localparam int CREDIT_BITS  = $clog2(SLICE_ENTRIES + 1);

  // Identity hash, four xorshift steps on 37 bits
  function automatic logic [IDENTITY_BITS-1:0] identity_hash(input logic [IDENTITY_BITS-1:0] x0);
    logic [IDENTITY_BITS-1:0] x1;
    logic [IDENTITY_BITS-1:0] x2;
    logic [IDENTITY_BITS-1:0] x3;
    x1 = x0 ^ (x0 << 11);
    x2 = x1 ^ (x1 >> 13);
    x3 = x2 ^ (x2 << 7);
    return x3 ^ (x3 >> 17);
  endfunction

  logic                     ready_q;
  logic                     transfer;
  logic                     input_clk;

  logic                     i1_valid;
  logic [DATA_BITS-1:0]     i1_data;
  logic [BE_BITS-1:0]       i1_be;
  logic [VPN_BITS-1:0]      i1_vpn;
  logic [LINE_BITS-1:0]     i1_line;
  logic [IDENTITY_BITS-1:0] i1_identity;
  logic [IDENTITY_BITS-1:0] i1_hash;
  logic [HEADER_BITS-1:0]   i1_header;
  logic                     unused_offset;

  logic [HEADER_BITS-1:0]   queue [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0]  read_pointer;
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [COUNT_BITS-1:0]    queue_count;
  logic [COUNT_BITS-1:0]    queue_count_next;
  logic                     queue_empty;
  logic                     enqueue;
  logic                     dequeue;
  logic                     head_take;
  logic [HEADER_BITS-1:0]   head;
  logic [HEADER_BITS-1:0]   queue_head;

  logic [CREDIT_BITS-1:0]   credit [SLICES];
  logic [SLICES-1:0]        credit_ok;
  logic                     queue_ok;
  logic                     ready_next;

  // ======================================================================
  // Input register (I1)
  // ======================================================================

  assign transfer = rp_valid && rp_ready;

  wob_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (transfer),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  // PASID taken as 0 without pasid_valid, for the hash, header and request
  always_ff @(posedge input_clk) begin
    i1_data     <= rp_data;
    i1_be       <= rp_be;
    i1_vpn      <= rp_addr[ADDR_BITS-1:12];
    i1_line     <= rp_addr[11:6];
    i1_identity <= {rp_pasid_valid, rp_pasid & {PASID_BITS{rp_pasid_valid}}, rp_rid};
  end

  // Offset within the line
  assign unused_offset = ^rp_addr[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i1_valid <= 1'b0;
    end else begin
      i1_valid <= transfer;
    end
  end

  assign i1_hash   = identity_hash(i1_identity);
  assign i1_header = {i1_hash, i1_identity, i1_vpn, i1_line};

  // Payload to slice 0, hop is the slice number
  assign payload_valid  = i1_valid;
  assign payload_hop    = i1_hash[HOP_BITS-1:0];
  assign payload_data   = i1_data;
  assign payload_be     = i1_be;
  assign write_accepted = i1_valid;

  // ======================================================================
  // Header queue
  // ======================================================================

  // Headers wait here only while the page table's border is full. Ready
  // counts the queue after this edge and the transfer that may still come,
  // so two entries hold every header that arrives before it falls. An empty
  // queue passes the I1 header straight to the border. The border's room is
  // a register, so the head is taken without a path through the lookup.
  assign queue_empty = queue_count == '0;
  assign head_valid  = !queue_empty || i1_valid;
  assign head_take   = head_valid && head_room;
  assign queue_head  = queue[read_pointer];
  assign head        = queue_empty ? i1_header : queue_head;

  assign {head_owner, head_stream, head_pasid_valid, head_pasid, head_rid, head_vpn, head_line} = head;

  assign enqueue          = i1_valid && !(queue_empty && head_take);
  assign dequeue          = head_take && !queue_empty;
  assign queue_count_next = queue_count + COUNT_BITS'(enqueue) - COUNT_BITS'(dequeue);

  // One clock gate an entry
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic                   written;
    logic                   entry_clk;
    logic [HEADER_BITS-1:0] header;

    assign written = enqueue && write_pointer == POINTER_BITS'(entry);

    wob_clock_gate u_gate (
      .clk       (clk),
      .enable    (written),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      header <= i1_header;
    end

    assign queue[entry] = header;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      queue_count   <= '0;
    end else begin
      read_pointer  <= read_pointer + POINTER_BITS'(dequeue);
      write_pointer <= write_pointer + POINTER_BITS'(enqueue);
      queue_count   <= queue_count_next;
    end
  end

  // ======================================================================
  // Slice credits and ready
  // ======================================================================

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_credit
    logic sent;

    assign sent = i1_valid && payload_hop == HOP_BITS'(slice);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[slice] <= CREDIT_BITS'(SLICE_ENTRIES);
      end else begin
        credit[slice] <= credit[slice] - CREDIT_BITS'(sent) + CREDIT_BITS'(free_entry[slice]);
      end
    end

    // Room for the write in I1 and one more transfer before ready can fall
    assign credit_ok[slice] = credit[slice] > CREDIT_BITS'(sent) + CREDIT_BITS'(ready_q);
  end

  assign queue_ok   = queue_count_next + COUNT_BITS'(ready_q) < COUNT_BITS'(QUEUE_DEPTH);
  assign ready_next = queue_ok && &credit_ok;

  // Ready is cleared by its own synchronizer copy at the first edge of a
  // reset, an edge ahead of the logic behind it, and stays 0 until that
  // logic is out of reset. The slices leave reset an edge earlier still.
  always_ff @(posedge clk) begin
    if (!ready_rst_n || !rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign rp_ready = ready_q;

  queue_bounded : assert property (
    @(posedge clk) disable iff (!rst_n || !ready_rst_n) queue_count <= COUNT_BITS'(QUEUE_DEPTH)
  );

endmodule
