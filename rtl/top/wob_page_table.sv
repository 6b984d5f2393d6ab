// ----------------------------------------------------------------------
// wob_page_table.sv  Last-page lookup, hit or miss, header out
// ----------------------------------------------------------------------

module wob_page_table
  import wob_pkg::*;
#(
  parameter int SPACE_BITS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Header queue head, with its stream row decoded in two groups
  input  logic                   head_valid,
  output logic                   head_take,
  input  logic [STREAM_BITS-1:0] head_stream,
  input  logic [7:0]             head_row_high,
  input  logic [15:0]            head_row_low,
  input  logic [OWNER_BITS-1:0]  head_owner,
  input  logic [VPN_BITS-1:0]    head_vpn,
  input  logic [LINE_BITS-1:0]   head_line,
  input  logic [RID_BITS-1:0]    head_rid,
  input  logic [PASID_BITS-1:0]  head_pasid,
  input  logic                   head_pasid_valid,

  // Room for a miss of every header in the lookup
  input  logic [SLOT_BITS:0]     slots_available,
  input  logic [SPACE_BITS-1:0]  request_space,

  // Slot checks
  output logic [SLOT_BITS-1:0]   check_slot,
  output logic [STREAM_BITS-1:0] check_stream,
  input  logic                   check_usable,
  output logic [SLOT_BITS-1:0]   near_slot,
  input  logic                   near_hittable,
  output logic [SLOT_BITS-1:0]   far_slot,
  input  logic                   far_hittable,
  input  logic [SLOT_BITS-1:0]   victim_first,
  input  logic                   victim_first_fresh,
  input  logic [SLOT_BITS-1:0]   victim_second,
  input  logic                   victim_second_fresh,

  // Decision (I3)
  output logic                   decide_valid,
  output logic                   decide_hit,
  output logic [SLOT_BITS-1:0]   decide_slot,
  output logic                   decide_fresh,
  output logic [STREAM_BITS-1:0] decide_stream,
  output logic [VPN_BITS-1:0]    decide_vpn,
  output logic [RID_BITS-1:0]    decide_rid,
  output logic [PASID_BITS-1:0]  decide_pasid,
  output logic                   decide_pasid_valid,

  // Header to slice 0 (I4)
  output logic                   hdr_valid,
  output logic [HOP_BITS-1:0]    hdr_hop,
  output logic [INDEX_BITS-1:0]  hdr_stream,
  output logic [SLOT_BITS-1:0]   hdr_slot,
  output logic                   hdr_new_slot,
  output logic [LINE_BITS-1:0]   hdr_line,
  output logic [RID_BITS-1:0]    hdr_rid,
  output logic [PASID_BITS-1:0]  hdr_pasid,
  output logic                   hdr_pasid_valid
);

  localparam int ENTRY_BITS_USED = SLOT_BITS + VPN_BITS;

  // Stored entries
  logic [OWNER_BITS-1:0]  owner_tag [STREAMS];
  logic [STREAMS-1:0]     entry_valid;
  logic                   entry_write;
  logic [63:0]            entry_word;
  logic [63:0]            low_data;
  logic [63:0]            high_data;
  logic [63:0]            read_word;
  logic                   unused_word;
  logic [OWNER_BITS-1:0]  head_stored_owner;
  logic                   head_stored_valid;

  // I2
  logic                   i2_valid;
  logic [STREAM_BITS-1:0] i2_stream;
  logic [OWNER_BITS-1:0]  i2_owner;
  logic [VPN_BITS-1:0]    i2_vpn;
  logic [LINE_BITS-1:0]   i2_line;
  logic [RID_BITS-1:0]    i2_rid;
  logic [PASID_BITS-1:0]  i2_pasid;
  logic                   i2_pasid_valid;
  logic                   i2_owner_match;
  logic                   i2_near_stream;
  logic                   i2_near_page;
  logic                   i2_far_stream;
  logic                   i2_far_page;

  // I3
  logic                   i3_valid;
  logic                   i3_hit;
  logic [SLOT_BITS-1:0]   i3_slot;
  logic                   i3_fresh;
  logic [STREAM_BITS-1:0] i3_stream;
  logic [OWNER_BITS-1:0]  i3_owner;
  logic [VPN_BITS-1:0]    i3_vpn;
  logic [LINE_BITS-1:0]   i3_line;
  logic [RID_BITS-1:0]    i3_rid;
  logic [PASID_BITS-1:0]  i3_pasid;
  logic                   i3_pasid_valid;

  // I4
  logic                   i4_valid;
  logic                   i4_new_slot;
  logic [SLOT_BITS-1:0]   i4_slot;
  logic [STREAM_BITS-1:0] i4_stream;
  logic [LINE_BITS-1:0]   i4_line;
  logic [RID_BITS-1:0]    i4_rid;
  logic [PASID_BITS-1:0]  i4_pasid;
  logic                   i4_pasid_valid;

  // Compare
  logic [1:0]             in_lookup;
  logic                   near_forward;
  logic                   far_forward;
  logic [SLOT_BITS-1:0]   stored_slot;
  logic [VPN_BITS-1:0]    stored_vpn;
  logic                   stored_hit;
  logic                   near_hit;
  logic                   far_hit;
  logic                   hit;
  logic                   first_taken;
  logic [SLOT_BITS-1:0]   victim;
  logic                   victim_fresh;
  logic [SLOT_BITS-1:0]   hit_slot;

  // ======================================================================
  // Admission
  // ======================================================================

  // A header enters I2 only if every header in I2 and I3, and itself, could
  // miss. The pipeline then never waits for a slot or a request entry.
  assign in_lookup = 2'(i2_valid) + 2'(i3_valid);
  assign head_take = head_valid
                  && slots_available > (SLOT_BITS+1)'(in_lookup)
                  && request_space > SPACE_BITS'(in_lookup);

  // ======================================================================
  // Last-page entries (I2 read, I4 write)
  // ======================================================================

  assign entry_write = i3_valid && !i3_hit;
  assign entry_word  = 64'({i3_slot, i3_vpn});

  wob_sram_64x64 u_entry_low (
    .clk     (clk),
    .rd_en   (head_take && !head_stream[STREAM_BITS-1]),
    .rd_addr (head_stream[STREAM_BITS-2:0]),
    .rd_data (low_data),
    .wr_en   (entry_write && !i3_stream[STREAM_BITS-1]),
    .wr_addr (i3_stream[STREAM_BITS-2:0]),
    .wr_data (entry_word)
  );

  wob_sram_64x64 u_entry_high (
    .clk     (clk),
    .rd_en   (head_take && head_stream[STREAM_BITS-1]),
    .rd_addr (head_stream[STREAM_BITS-2:0]),
    .rd_data (high_data),
    .wr_en   (entry_write && i3_stream[STREAM_BITS-1]),
    .wr_addr (i3_stream[STREAM_BITS-2:0]),
    .wr_data (entry_word)
  );

  // Owner tags and valid bits, one clock gate a row. The gate also opens
  // during reset to clear the valid bit.
  for (genvar row = 0; row < STREAMS; row++) begin : g_owner
    logic                  row_clk;
    logic [OWNER_BITS-1:0] tag;
    logic                  valid;

    wob_clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n || (entry_write && i3_stream == STREAM_BITS'(row))),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      tag   <= i3_owner;
      valid <= rst_n;
    end

    assign owner_tag[row]   = tag;
    assign entry_valid[row] = valid;
  end

  // Owner read, an AND-OR over the rows
  always_comb begin
    head_stored_owner = '0;
    head_stored_valid = 1'b0;
    for (int row = 0; row < STREAMS; row++) begin
      if (head_row_high[row / 16] && head_row_low[row % 16]) begin
        head_stored_owner = head_stored_owner | owner_tag[row];
        head_stored_valid = head_stored_valid | entry_valid[row];
      end
    end
  end

  // ======================================================================
  // I2 register
  // ======================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i2_valid <= 1'b0;
    end else begin
      i2_valid <= head_take;
    end
  end

  always_ff @(posedge clk) begin
    i2_stream       <= head_stream;
    i2_owner        <= head_owner;
    i2_vpn          <= head_vpn;
    i2_line         <= head_line;
    i2_rid          <= head_rid;
    i2_pasid        <= head_pasid;
    i2_pasid_valid  <= head_pasid_valid;
    i2_owner_match  <= head_stored_valid && head_stored_owner == head_owner;
    i2_near_stream  <= i2_stream == head_stream;
    i2_near_page    <= i2_owner == head_owner && i2_vpn == head_vpn;
    i2_far_stream   <= i3_stream == head_stream;
    i2_far_page     <= i3_owner == head_owner && i3_vpn == head_vpn;
  end

  // ======================================================================
  // Compare (I2 to I3)
  // ======================================================================

  assign read_word   = i2_stream[STREAM_BITS-1] ? high_data : low_data;
  assign stored_slot = read_word[ENTRY_BITS_USED-1 -: SLOT_BITS];
  assign stored_vpn  = read_word[VPN_BITS-1:0];
  assign unused_word = ^read_word[63:ENTRY_BITS_USED];

  assign check_slot   = stored_slot;
  assign check_stream = i2_stream;
  assign near_slot    = i3_slot;
  assign far_slot     = i4_slot;

  // Updates one and two headers ahead have not reached the entry yet. The
  // headers that are in I3 and I4 now were in I2 and I3 when this one was
  // admitted, so their streams and pages were compared then.
  assign near_forward = i3_valid && i2_near_stream;
  assign far_forward  = i4_valid && i2_far_stream;

  // A slot that the header in I3 is taking still shows its old owner
  assign stored_hit = i2_owner_match
                   && stored_vpn == i2_vpn
                   && check_usable
                   && !(i3_valid && !i3_hit && i3_slot == stored_slot);

  // A slot taken in I3 is new and always usable
  assign near_hit = i2_near_page && (!i3_hit || near_hittable);
  assign far_hit  = i2_far_page && far_hittable;

  always_comb begin
    if (near_forward) begin
      hit      = near_hit;
      hit_slot = i3_slot;
    end else if (far_forward) begin
      hit      = far_hit;
      hit_slot = i4_slot;
    end else begin
      hit      = stored_hit;
      hit_slot = stored_slot;
    end
  end

  // The header in I3 takes the first candidate if it missed, or removes it
  // from the idle list if it hit it
  assign first_taken  = i3_valid && (!i3_hit || i3_slot == victim_first);
  assign victim       = first_taken ? victim_second : victim_first;
  assign victim_fresh = first_taken ? victim_second_fresh : victim_first_fresh;

  // ======================================================================
  // I3 register
  // ======================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i3_valid <= 1'b0;
      i3_hit   <= 1'b0;
    end else begin
      i3_valid <= i2_valid;
      i3_hit   <= i2_valid && hit;
    end
  end

  always_ff @(posedge clk) begin
    i3_slot        <= hit ? hit_slot : victim;
    i3_fresh       <= !hit && victim_fresh;
    i3_stream      <= i2_stream;
    i3_owner       <= i2_owner;
    i3_vpn         <= i2_vpn;
    i3_line        <= i2_line;
    i3_rid         <= i2_rid;
    i3_pasid       <= i2_pasid;
    i3_pasid_valid <= i2_pasid_valid;
  end

  assign decide_valid       = i3_valid;
  assign decide_hit         = i3_hit;
  assign decide_slot        = i3_slot;
  assign decide_fresh       = i3_fresh;
  assign decide_stream      = i3_stream;
  assign decide_vpn         = i3_vpn;
  assign decide_rid         = i3_rid;
  assign decide_pasid       = i3_pasid;
  assign decide_pasid_valid = i3_pasid_valid;

  // ======================================================================
  // I4 register
  // ======================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i4_valid <= 1'b0;
    end else begin
      i4_valid <= i3_valid;
    end
  end

  always_ff @(posedge clk) begin
    i4_new_slot    <= !i3_hit;
    i4_slot        <= i3_slot;
    i4_stream      <= i3_stream;
    i4_line        <= i3_line;
    i4_rid         <= i3_rid;
    i4_pasid       <= i3_pasid;
    i4_pasid_valid <= i3_pasid_valid;
  end

  assign hdr_valid       = i4_valid;
  assign hdr_hop         = i4_stream[HOP_BITS-1:0];
  assign hdr_stream      = i4_stream[STREAM_BITS-1:HOP_BITS];
  assign hdr_slot        = i4_slot;
  assign hdr_new_slot    = i4_new_slot;
  assign hdr_line        = i4_line;
  assign hdr_rid         = i4_rid;
  assign hdr_pasid       = i4_pasid;
  assign hdr_pasid_valid = i4_pasid_valid;

endmodule
