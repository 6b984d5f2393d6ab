// ----------------------------------------------------------------------
// wob_slice.sv  Slice partition: buffers and orders translated writes
// ----------------------------------------------------------------------

module wob_slice
  import wob_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  ing_in_valid,
  input  logic [HOP_BITS-1:0]   ing_in_hop,
  input  logic [DATA_BITS-1:0]  ing_in_data,
  input  logic [BE_BITS-1:0]    ing_in_be,
  output logic                  ing_out_valid,
  output logic [HOP_BITS-1:0]   ing_out_hop,
  output logic [DATA_BITS-1:0]  ing_out_data,
  output logic [BE_BITS-1:0]    ing_out_be,

  input  logic                  hdr_in_valid,
  input  logic [HOP_BITS-1:0]   hdr_in_hop,
  input  logic [INDEX_BITS-1:0] hdr_in_stream,
  input  logic [SLOT_BITS-1:0]  hdr_in_slot,
  input  logic                  hdr_in_new_slot,
  input  logic [LINE_BITS-1:0]  hdr_in_line,
  input  logic [RID_BITS-1:0]   hdr_in_rid,
  input  logic [PASID_BITS-1:0] hdr_in_pasid,
  input  logic                  hdr_in_pasid_valid,
  output logic                  hdr_out_valid,
  output logic [HOP_BITS-1:0]   hdr_out_hop,
  output logic [INDEX_BITS-1:0] hdr_out_stream,
  output logic [SLOT_BITS-1:0]  hdr_out_slot,
  output logic                  hdr_out_new_slot,
  output logic [LINE_BITS-1:0]  hdr_out_line,
  output logic [RID_BITS-1:0]   hdr_out_rid,
  output logic [PASID_BITS-1:0] hdr_out_pasid,
  output logic                  hdr_out_pasid_valid,

  input  logic                  egr_in_valid,
  input  logic [DATA_BITS-1:0]  egr_in_data,
  input  logic [BE_BITS-1:0]    egr_in_be,
  input  logic [LINE_BITS-1:0]  egr_in_line,
  output logic                  egr_out_valid,
  output logic [DATA_BITS-1:0]  egr_out_data,
  output logic [BE_BITS-1:0]    egr_out_be,
  output logic [LINE_BITS-1:0]  egr_out_line,

  input  logic                  wake_valid,
  input  logic [SLOT_BITS-1:0]  wake_slot,
  input  logic                  wake_fault,
  input  logic                  grant,
  output logic [2:0]            adv_count,
  output logic                  slot_valid,
  output logic [SLOT_BITS-1:0]  slot_id,
  output logic                  slot_fault,
  output logic                  free_entry,

  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  localparam int PAYLOAD_BITS = DATA_BITS + BE_BITS;
  localparam int HEADER_BITS  = INDEX_BITS + SLOT_BITS + 1 + LINE_BITS + RID_BITS + PASID_BITS + 1;

  // Ingress
  logic                    payload_take;
  logic [DATA_BITS-1:0]    payload_data;
  logic [BE_BITS-1:0]      payload_be;
  logic                    header_take;
  logic [INDEX_BITS-1:0]   header_stream;
  logic [SLOT_BITS-1:0]    header_slot;
  logic                    header_new_slot;
  logic [LINE_BITS-1:0]    header_line;
  logic [RID_BITS-1:0]     header_rid;
  logic [PASID_BITS-1:0]   header_pasid;
  logic                    header_pasid_valid;

  // Entries
  logic [ENTRY_BITS-1:0]   free_head;
  logic [ENTRY_BITS-1:0]   insert_entry;

  // Slots and stream table
  logic                    woken;
  logic [SLOT_BITS-1:0]    woken_slot;
  logic                    insert_ready;
  logic                    drain_fault;
  logic                    link_write;
  logic [ENTRY_BITS-1:0]   link_index;
  logic [ENTRY_BITS-1:0]   fetch_index;
  logic [ENTRY_BITS-1:0]   fetch_entry;
  logic [SLOT_BITS-1:0]    fetch_slot;
  logic                    fetch_ready;
  logic [ENTRY_BITS-1:0]   drain_entry;
  logic [SLOT_BITS-1:0]    drain_slot;
  logic [SLICE_STREAMS*WINDOW-1:0] ready;
  logic [SLICE_STREAMS-1:0] head_ready;
  logic [SLICE_STREAMS-1:0] second_ready;

  // Drain
  logic                    granted;
  logic [SLICE_STREAMS-1:0] choice;
  logic [SLICE_STREAMS-1:0] next_choice;
  logic                    choice_valid;
  logic                    pop;
  logic                    drained;
  logic [DATA_BITS-1:0]    read_data;
  logic [BE_BITS-1:0]      read_be;
  logic [LINE_BITS-1:0]    read_line;

  // ======================================================================
  // Ingress pass-through
  // ======================================================================

  wob_slice_hop #(
    .WIDTH (PAYLOAD_BITS),
    .LANES (PAYLOAD_BITS / 64)
  ) u_payload_hop (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (ing_in_valid),
    .in_hop    (ing_in_hop),
    .in_data   ({ing_in_be, ing_in_data}),
    .out_valid (ing_out_valid),
    .out_hop   (ing_out_hop),
    .out_data  ({ing_out_be, ing_out_data}),
    .take      (payload_take)
  );

  assign payload_data = ing_out_data;
  assign payload_be   = ing_out_be;

  wob_slice_hop #(
    .WIDTH (HEADER_BITS),
    .LANES (1)
  ) u_header_hop (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (hdr_in_valid),
    .in_hop    (hdr_in_hop),
    .in_data   ({hdr_in_stream, hdr_in_slot, hdr_in_new_slot, hdr_in_line,
                 hdr_in_rid, hdr_in_pasid, hdr_in_pasid_valid}),
    .out_valid (hdr_out_valid),
    .out_hop   (hdr_out_hop),
    .out_data  ({hdr_out_stream, hdr_out_slot, hdr_out_new_slot, hdr_out_line,
                 hdr_out_rid, hdr_out_pasid, hdr_out_pasid_valid}),
    .take      (header_take)
  );

  assign header_stream      = hdr_out_stream;
  assign header_slot        = hdr_out_slot;
  assign header_new_slot    = hdr_out_new_slot;
  assign header_line        = hdr_out_line;
  assign header_rid         = hdr_out_rid;
  assign header_pasid       = hdr_out_pasid;
  assign header_pasid_valid = hdr_out_pasid_valid;

  // ======================================================================
  // Entry allocation
  // ======================================================================

  // Free entries, all free after reset
  wob_slice_fifo #(
    .DEPTH  (SLICE_ENTRIES),
    .WIDTH  (ENTRY_BITS),
    .FILLED (1'b1)
  ) u_free (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (pop),
    .push_data (drain_entry),
    .pop       (payload_take),
    .head      (free_head)
  );

  // Entries waiting for their header
  wob_slice_fifo #(
    .DEPTH  (32),
    .WIDTH  (ENTRY_BITS),
    .FILLED (1'b0)
  ) u_pending (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (payload_take),
    .push_data (free_head),
    .pop       (header_take),
    .head      (insert_entry)
  );

  // ======================================================================
  // Memories
  // ======================================================================

  wob_slice_store u_store (
    .clk                (clk),
    .payload_write      (payload_take),
    .payload_entry      (free_head),
    .payload_data       (payload_data),
    .payload_be         (payload_be),
    .header_write       (header_take),
    .header_entry       (insert_entry),
    .header_rid         (header_rid),
    .header_pasid       (header_pasid),
    .header_pasid_valid (header_pasid_valid),
    .header_line        (header_line),
    .header_slot        (header_slot),
    .read               (pop),
    .read_entry         (drain_entry),
    .read_data          (read_data),
    .read_be            (read_be),
    .read_line          (read_line)
  );

  // ======================================================================
  // Slot bits and stream table
  // ======================================================================

  wob_slice_slots u_slots (
    .clk          (clk),
    .rst_n        (rst_n),
    .wake_valid   (wake_valid),
    .wake_slot    (wake_slot),
    .wake_fault   (wake_fault),
    .woken        (woken),
    .woken_slot   (woken_slot),
    .insert       (header_take),
    .insert_new   (header_new_slot),
    .insert_slot  (header_slot),
    .insert_ready (insert_ready),
    .drain_slot   (drain_slot),
    .drain_fault  (drain_fault)
  );

  wob_slice_links u_links (
    .clk         (clk),
    .write       (link_write),
    .write_index (link_index),
    .write_entry (insert_entry),
    .write_slot  (header_slot),
    .write_ready (insert_ready),
    .woken       (woken),
    .woken_slot  (woken_slot),
    .read_index  (fetch_index),
    .read_entry  (fetch_entry),
    .read_slot   (fetch_slot),
    .read_ready  (fetch_ready)
  );

  wob_slice_streams u_streams (
    .clk           (clk),
    .rst_n         (rst_n),
    .append        (header_take),
    .append_stream (header_stream),
    .append_entry  (insert_entry),
    .append_slot   (header_slot),
    .append_ready  (insert_ready),
    .grant         (granted),
    .choice        (choice),
    .next_choice   (next_choice),
    .fetch_entry   (fetch_entry),
    .fetch_slot    (fetch_slot),
    .fetch_ready   (fetch_ready),
    .woken         (woken),
    .woken_slot    (woken_slot),
    .link_write    (link_write),
    .link_index    (link_index),
    .fetch_index   (fetch_index),
    .drain_entry   (drain_entry),
    .drain_slot    (drain_slot),
    .ready         (ready)
  );

  // ======================================================================
  // Drain
  // ======================================================================

  // Grant register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= 1'b0;
    end else begin
      granted <= grant;
    end
  end

  // Stream choice
  for (genvar stream = 0; stream < SLICE_STREAMS; stream++) begin : g_head
    assign head_ready[stream]   = ready[stream*WINDOW];
    assign second_ready[stream] = ready[stream*WINDOW+1];
  end

  wob_slice_pick u_pick (
    .clk          (clk),
    .rst_n        (rst_n),
    .grant        (granted),
    .head_ready   (head_ready),
    .second_ready (second_ready),
    .choice       (choice),
    .choice_valid (choice_valid),
    .next_choice  (next_choice)
  );

  assign pop = granted && choice_valid;

  // Slot port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained    <= 1'b0;
      slot_id    <= '0;
      slot_fault <= 1'b0;
    end else begin
      drained    <= pop;
      slot_id    <= pop ? drain_slot : '0;
      slot_fault <= pop && drain_fault;
    end
  end

  assign slot_valid = drained;
  assign free_entry = drained;

  // Egress
  wob_slice_egress u_egress (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .load          (drained),
    .read_data     (read_data),
    .read_be       (read_be),
    .read_line     (read_line),
    .egr_in_valid  (egr_in_valid),
    .egr_in_data   (egr_in_data),
    .egr_in_be     (egr_in_be),
    .egr_in_line   (egr_in_line),
    .egr_out_valid (egr_out_valid),
    .egr_out_data  (egr_out_data),
    .egr_out_be    (egr_out_be),
    .egr_out_line  (egr_out_line)
  );

  // Advertisement
  wob_slice_advert u_advert (
    .clk   (clk),
    .rst_n (rst_n),
    .ready (ready),
    .count (adv_count)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ======================================================================
  // Assertions
  // ======================================================================

  // The top grants only against the advertisement
  grant_finds_ready_head : assert property (
    @(posedge clk) rst_n !== 1'b1 || !granted || head_ready != '0
  );

  grant_finds_choice : assert property (
    @(posedge clk) rst_n !== 1'b1 || !granted || choice_valid
  );

endmodule
