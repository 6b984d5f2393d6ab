// ----------------------------------------------------------------------
// wob_page_table.sv  Last-page lookup, hit or miss, header out
// ----------------------------------------------------------------------

module wob_page_table
  import wob_pkg::*;
#(
  parameter int SPACE_BITS = 4,
  parameter int REVOKES    = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   sync_rst_n,
  input  logic                   scan_en,

  // Header queue head
  input  logic                   head_valid,
  output logic                   head_room,
  input  logic [STREAM_BITS-1:0] head_stream,
  input  logic [OWNER_BITS-1:0]  head_owner,
  input  logic [VPN_BITS-1:0]    head_vpn,
  input  logic [LINE_BITS-1:0]   head_line,
  input  logic [RID_BITS-1:0]    head_rid,
  input  logic [PASID_BITS-1:0]  head_pasid,
  input  logic                   head_pasid_valid,

  // Room for a miss of every header in the lookup
  input  logic [SLOT_BITS:0]     slots_available,
  input  logic [SPACE_BITS-1:0]  request_space,

  // Slot manager, registered both ways
  input  logic [SLOT_BITS-1:0]                victim_first,
  input  logic                                victim_first_fresh,
  input  logic [SLOT_BITS-1:0]                victim_second,
  input  logic                                victim_second_fresh,
  input  logic [SLOT_BITS-1:0]                victim_third,
  input  logic                                victim_third_fresh,
  input  logic [REVOKES-1:0]                  revoke_valid,
  input  logic [REVOKES-1:0][STREAM_BITS-1:0] revoke_stream,
  input  logic                                fence_valid,

  // Decision (I3)
  output logic                   decide_valid,
  output logic                   decide_hit,
  output logic [SLOT_BITS-1:0]   decide_slot,
  output logic                   decide_fresh,
  output logic [STREAM_BITS-1:0] decide_stream,
  output logic [SLOT_BITS-1:0]   decide_previous_slot,
  output logic                   decide_previous_named,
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
  localparam int ROW_BITS        = 8 + 16;

  typedef struct packed {
    logic [STREAM_BITS-1:0] stream;
    logic [OWNER_BITS-1:0]  owner;
    logic [VPN_BITS-1:0]    vpn;
    logic [LINE_BITS-1:0]   line;
    logic [RID_BITS-1:0]    rid;
    logic [PASID_BITS-1:0]  pasid;
    logic                   pasid_valid;
  } header_t;

  // Owner-tag row of a stream, decoded in two groups
  function automatic logic [ROW_BITS-1:0] stream_rows(input logic [STREAM_BITS-1:0] stream);
    logic [ROW_BITS-1:0] rows;
    rows = '0;
    rows[5'd16 + 5'(stream[STREAM_BITS-1:4])] = 1'b1;
    rows[5'(stream[3:0])]                     = 1'b1;
    return rows;
  endfunction

  // Border
  header_t                head;
  header_t                spare;
  logic                   spare_valid;
  header_t                border;
  logic                   border_valid;
  logic [ROW_BITS-1:0]    border_rows;
  logic                   border_load;
  header_t                border_next;
  logic                   border_clk;
  logic                   spare_clk;
  logic                   accept;
  logic                   lookup_take;

  // Stored entries
  logic [STREAMS-1:0]     owner_match;
  logic [STREAMS-1:0]     entry_valid;
  logic [STREAMS-1:0]     entry_revoked;
  logic [REVOKES-1:0]     revoke_current;
  logic                   fence_spared;
  logic                   entry_write;
  logic [63:0]            entry_word;
  logic [63:0]            low_data;
  logic [63:0]            high_data;
  logic [63:0]            read_word;
  logic                   unused_word;
  logic                   border_owner_match;
  logic                   border_stored_valid;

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
  logic                   i2_entry_valid;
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
  logic [SLOT_BITS-1:0]   i3_previous_slot;
  logic                   i3_previous_named;
  logic [OWNER_BITS-1:0]  i3_owner;
  logic [VPN_BITS-1:0]    i3_vpn;
  logic [LINE_BITS-1:0]   i3_line;
  logic [RID_BITS-1:0]    i3_rid;
  logic [PASID_BITS-1:0]  i3_pasid;
  logic                   i3_pasid_valid;

  // I4
  logic                   i4_valid;
  logic                   i4_new_slot;
  logic                   i4_named;
  logic [SLOT_BITS-1:0]   i4_slot;
  logic [STREAM_BITS-1:0] i4_stream;
  logic [LINE_BITS-1:0]   i4_line;
  logic [RID_BITS-1:0]    i4_rid;
  logic [PASID_BITS-1:0]  i4_pasid;
  logic                   i4_pasid_valid;

  // Compare
  logic [1:0]             in_lookup;
  logic [1:0]             unapplied;
  logic                   border_revoked;
  logic                   i2_revoked;
  logic                   i3_revoked;
  logic                   i4_revoked;
  logic                   near_forward;
  logic                   far_forward;
  logic                   near_named;
  logic                   far_named;
  logic                   stored_named;
  logic [SLOT_BITS-1:0]   stored_slot;
  logic [VPN_BITS-1:0]    stored_vpn;
  logic                   stored_hit;
  logic                   near_hit;
  logic                   far_hit;
  logic                   hit;
  logic                   named;
  logic [2:0]             candidate_taken;
  logic [SLOT_BITS-1:0]   victim;
  logic                   victim_fresh;
  logic [SLOT_BITS-1:0]   hit_slot;

  // ======================================================================
  // Border
  // ======================================================================

  // The next header waits in a register at the border, so the owner tags and
  // the last-page SRAMs are addressed from flip-flops. A spare register
  // takes the queue head while the border header is held, which lets the
  // queue see a registered room flag and still pass one header a cycle.
  assign head = '{
    stream:      head_stream,
    owner:       head_owner,
    vpn:         head_vpn,
    line:        head_line,
    rid:         head_rid,
    pasid:       head_pasid,
    pasid_valid: head_pasid_valid
  };

  assign head_room   = !spare_valid;
  assign accept      = head_valid && !spare_valid;
  assign border_load = !border_valid || lookup_take;
  assign border_next = spare_valid ? spare : head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      border_valid <= 1'b0;
      spare_valid  <= 1'b0;
    end else if (border_load) begin
      border_valid <= spare_valid || accept;
      spare_valid  <= 1'b0;
    end else begin
      spare_valid  <= spare_valid || accept;
    end
  end

  wob_clock_gate u_border_gate (
    .clk       (clk),
    .enable    (border_load && (spare_valid || head_valid)),
    .scan_en   (scan_en),
    .gated_clk (border_clk)
  );

  always_ff @(posedge border_clk) begin
    border      <= border_next;
    border_rows <= stream_rows(border_next.stream);
  end

  wob_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (accept && border_valid && !lookup_take),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare <= head;
  end

  // ======================================================================
  // Admission
  // ======================================================================

  // A header enters I2 only if every header in I2 and I3, and itself, could
  // miss. The pipeline then never waits for a slot or a request entry. The
  // slot manager applies a decision one edge after I3, so the header in I4
  // is counted against the slots as well.
  assign in_lookup   = 2'(i2_valid) + 2'(i3_valid);
  assign unapplied   = in_lookup + 2'(i4_valid);
  assign lookup_take = border_valid
                    && slots_available > (SLOT_BITS+1)'(unapplied)
                    && request_space > SPACE_BITS'(in_lookup);

  // ======================================================================
  // Last-page entries (I2 read, I4 write)
  // ======================================================================

  assign entry_write = i3_valid && !i3_hit;
  assign entry_word  = 64'({i3_slot, i3_vpn});

  wob_sram_64x64 u_entry_low (
    .clk     (clk),
    .rd_en   (lookup_take && !border.stream[STREAM_BITS-1]),
    .rd_addr (border.stream[STREAM_BITS-2:0]),
    .rd_data (low_data),
    .wr_en   (entry_write && !i3_stream[STREAM_BITS-1]),
    .wr_addr (i3_stream[STREAM_BITS-2:0]),
    .wr_data (entry_word)
  );

  wob_sram_64x64 u_entry_high (
    .clk     (clk),
    .rd_en   (lookup_take && border.stream[STREAM_BITS-1]),
    .rd_addr (border.stream[STREAM_BITS-2:0]),
    .rd_data (high_data),
    .wr_en   (entry_write && i3_stream[STREAM_BITS-1]),
    .wr_addr (i3_stream[STREAM_BITS-2:0]),
    .wr_data (entry_word)
  );

  // A stream is revoked when the slot manager reports that the slot its
  // entry names was taken by another stream, faulted or aged
  function automatic logic revoked(
    input logic [REVOKES-1:0]                  valid,
    input logic [REVOKES-1:0][STREAM_BITS-1:0] streams,
    input logic [STREAM_BITS-1:0]              stream
  );
    logic any;
    any = 1'b0;
    for (int index = 0; index < REVOKES; index++) begin
      any = any || (valid[index] && streams[index] == stream);
    end
    return any;
  endfunction

  // A revocation leaves the slot manager an edge after I4. If the header in
  // I4 missed on the same stream, its entry has been rewritten since, and
  // the revocation concerns the slot that the miss replaced, so it is
  // dropped.
  for (genvar index = 0; index < REVOKES; index++) begin : g_revoke
    assign revoke_current[index] = revoke_valid[index]
                                && !(i4_valid && i4_new_slot && i4_stream == revoke_stream[index]);
  end

  // A fence revokes every stream for one cycle, with the same exception for
  // the stream whose entry the miss in I4 has just rewritten
  assign fence_spared = i4_valid && i4_new_slot;

  function automatic logic fenced(
    input logic                   fence,
    input logic                   spared,
    input logic [STREAM_BITS-1:0] spared_stream,
    input logic [STREAM_BITS-1:0] stream
  );
    return fence && !(spared && spared_stream == stream);
  endfunction

  // Owner tags, one clock gate a row. The valid bit of a row is set by the
  // row's miss and cleared by a revocation. A miss wins, because a
  // revocation in the same cycle concerns the slot that the miss replaces.
  for (genvar row = 0; row < STREAMS; row++) begin : g_owner
    logic                  row_clk;
    logic                  written;
    logic [OWNER_BITS-1:0] tag;
    logic                  valid;

    assign written            = entry_write && i3_stream == STREAM_BITS'(row);
    assign entry_revoked[row] = revoked(revoke_current, revoke_stream, STREAM_BITS'(row))
                             || fenced(fence_valid, fence_spared, i4_stream, STREAM_BITS'(row));

    wob_clock_gate u_gate (
      .clk       (clk),
      .enable    (written),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      tag <= i3_owner;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else if (written) begin
        valid <= 1'b1;
      end else if (entry_revoked[row]) begin
        valid <= 1'b0;
      end
    end

    assign owner_match[row] = tag == border.owner;
    assign entry_valid[row] = valid;
  end

  // Owner check, an AND-OR over the rows. Each row compares its own tag
  // with the border's owner, so that one match bit a row reaches the AND-OR
  // in place of the 30 tag bits, which took thousands of repair buffers
  // across the channels.
  always_comb begin
    border_owner_match  = 1'b0;
    border_stored_valid = 1'b0;
    for (int row = 0; row < STREAMS; row++) begin
      if (border_rows[16 + row / 16] && border_rows[row % 16]) begin
        border_owner_match  = border_owner_match | owner_match[row];
        border_stored_valid = border_stored_valid | entry_valid[row];
      end
    end
  end

  assign border_revoked = revoked(revoke_current, revoke_stream, border.stream)
                       || fenced(fence_valid, fence_spared, i4_stream, border.stream);

  // ======================================================================
  // I2 register
  // ======================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i2_valid <= 1'b0;
    end else begin
      i2_valid <= lookup_take;
    end
  end

  always_ff @(posedge clk) begin
    i2_stream       <= border.stream;
    i2_owner        <= border.owner;
    i2_vpn          <= border.vpn;
    i2_line         <= border.line;
    i2_rid          <= border.rid;
    i2_pasid        <= border.pasid;
    i2_pasid_valid  <= border.pasid_valid;
    i2_owner_match  <= border_owner_match;
    i2_entry_valid  <= border_stored_valid && !border_revoked;
    i2_near_stream  <= i2_stream == border.stream;
    i2_near_page    <= i2_owner == border.owner && i2_vpn == border.vpn;
    i2_far_stream   <= i3_stream == border.stream;
    i2_far_page     <= i3_owner == border.owner && i3_vpn == border.vpn;
  end

  // ======================================================================
  // Compare (I2 to I3)
  // ======================================================================

  assign read_word   = i2_stream[STREAM_BITS-1] ? high_data : low_data;
  assign stored_slot = read_word[ENTRY_BITS_USED-1 -: SLOT_BITS];
  assign stored_vpn  = read_word[VPN_BITS-1:0];
  assign unused_word = ^read_word[63:ENTRY_BITS_USED];

  // Revocations of this cycle, for the headers in I2, I3 and I4
  assign i2_revoked = revoked(revoke_current, revoke_stream, i2_stream)
                   || fenced(fence_valid, fence_spared, i4_stream, i2_stream);
  assign i3_revoked = revoked(revoke_current, revoke_stream, i3_stream)
                   || fenced(fence_valid, fence_spared, i4_stream, i3_stream);
  assign i4_revoked = revoked(revoke_current, revoke_stream, i4_stream)
                   || fenced(fence_valid, fence_spared, i4_stream, i4_stream);

  // Updates one and two headers ahead have not reached the entry yet. The
  // headers that are in I3 and I4 now were in I2 and I3 when this one was
  // admitted, so their streams and pages were compared then.
  assign near_forward = i3_valid && i2_near_stream;
  assign far_forward  = i4_valid && i2_far_stream;

  // A slot taken by a miss ahead stays named. A slot hit ahead loses its
  // name with a revocation of its stream, and a slot that the header in
  // I3 or I4 is taking from another stream still shows its old owner here,
  // because the revocation leaves the slot manager an edge after I4.
  assign near_named   = !i3_hit || !i3_revoked;
  assign far_named    = i4_named && (i4_new_slot || !i4_revoked);
  assign stored_named = i2_entry_valid
                     && !i2_revoked
                     && !(i3_valid && !i3_hit && i3_slot == stored_slot)
                     && !(i4_valid && i4_new_slot && i4_slot == stored_slot);

  assign stored_hit = i2_owner_match && stored_vpn == i2_vpn && stored_named;
  assign near_hit   = i2_near_page && near_named;
  assign far_hit    = i2_far_page && far_named;

  always_comb begin
    if (near_forward) begin
      hit      = near_hit;
      named    = near_named;
      hit_slot = i3_slot;
    end else if (far_forward) begin
      hit      = far_hit;
      named    = far_named;
      hit_slot = i4_slot;
    end else begin
      hit      = stored_hit;
      named    = stored_named;
      hit_slot = stored_slot;
    end
  end

  // The candidates do not yet show the decisions in I3 and I4. Each of them
  // has taken the candidate that it names, by a miss or by a hit on an idle
  // slot, and the first candidate left goes to this header.
  assign candidate_taken[0] = i3_valid && i3_slot == victim_first
                           || i4_valid && i4_slot == victim_first;
  assign candidate_taken[1] = i3_valid && i3_slot == victim_second
                           || i4_valid && i4_slot == victim_second;
  assign candidate_taken[2] = i3_valid && i3_slot == victim_third
                           || i4_valid && i4_slot == victim_third;

  always_comb begin
    if (!candidate_taken[0]) begin
      victim       = victim_first;
      victim_fresh = victim_first_fresh;
    end else if (!candidate_taken[1]) begin
      victim       = victim_second;
      victim_fresh = victim_second_fresh;
    end else begin
      victim       = victim_third;
      victim_fresh = victim_third_fresh;
    end
  end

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
    i3_slot           <= hit ? hit_slot : victim;
    i3_fresh          <= !hit && victim_fresh;
    i3_stream         <= i2_stream;
    i3_previous_slot  <= hit_slot;
    i3_previous_named <= named;
    i3_owner          <= i2_owner;
    i3_vpn            <= i2_vpn;
    i3_line           <= i2_line;
    i3_rid            <= i2_rid;
    i3_pasid          <= i2_pasid;
    i3_pasid_valid    <= i2_pasid_valid;
  end

  assign decide_valid          = i3_valid;
  assign decide_hit            = i3_hit;
  assign decide_slot           = i3_slot;
  assign decide_fresh          = i3_fresh;
  assign decide_stream         = i3_stream;
  assign decide_previous_slot  = i3_previous_slot;
  assign decide_previous_named = i3_previous_named;
  assign decide_vpn            = i3_vpn;
  assign decide_rid            = i3_rid;
  assign decide_pasid          = i3_pasid;
  assign decide_pasid_valid    = i3_pasid_valid;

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
    i4_named       <= near_named;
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

  // ======================================================================
  // Assertions
  // ======================================================================

  border_rows_agree : assert property (
    @(posedge clk) disable iff (!rst_n || !sync_rst_n)
    border_valid |-> border_rows == stream_rows(border.stream)
  );

  spare_behind_border : assert property (
    @(posedge clk) disable iff (!rst_n || !sync_rst_n) spare_valid |-> border_valid
  );

endmodule
