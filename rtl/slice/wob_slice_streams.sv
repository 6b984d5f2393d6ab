// ----------------------------------------------------------------------
// wob_slice_streams.sv  Stream table of one slice
// ----------------------------------------------------------------------

module wob_slice_streams
  import wob_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            append,
  input  logic [INDEX_BITS-1:0]           append_stream,
  input  logic [ENTRY_BITS-1:0]           append_entry,
  input  logic [SLOT_BITS-1:0]            append_slot,
  input  logic                            append_ready,
  input  logic                            grant,
  input  logic [SLICE_STREAMS-1:0]        choice,
  input  logic [SLICE_STREAMS-1:0]        next_choice,
  input  logic [ENTRY_BITS-1:0]           fetch_entry,
  input  logic [SLOT_BITS-1:0]            fetch_slot,
  input  logic                            fetch_ready,
  input  logic                            woken,
  input  logic [SLOT_BITS-1:0]            woken_slot,
  output logic                            link_write,
  output logic [ENTRY_BITS-1:0]           link_index,
  output logic [ENTRY_BITS-1:0]           fetch_index,
  output logic [ENTRY_BITS-1:0]           drain_entry,
  output logic [SLOT_BITS-1:0]            drain_slot,
  output logic [SLICE_STREAMS*WINDOW-1:0] ready
);

  logic [SLICE_STREAMS-1:0] occupied;
  logic [ENTRY_BITS-1:0]    tail            [SLICE_STREAMS];
  logic [ENTRY_BITS-1:0]    head_entry       [SLICE_STREAMS];
  logic [SLOT_BITS-1:0]     head_slot        [SLICE_STREAMS];
  logic [ENTRY_BITS-1:0]    shift_last_entry [SLICE_STREAMS];
  logic [ENTRY_BITS-1:0]    chosen_last_entry;

  // Streams
  for (genvar stream = 0; stream < SLICE_STREAMS; stream++) begin : g_stream
    wob_slice_window u_window (
      .clk              (clk),
      .rst_n            (rst_n),
      .pop              (grant && choice[stream]),
      .append           (append && append_stream == INDEX_BITS'(stream)),
      .append_entry     (append_entry),
      .append_slot      (append_slot),
      .append_ready     (append_ready),
      .fetch_entry      (fetch_entry),
      .fetch_slot       (fetch_slot),
      .fetch_ready      (fetch_ready),
      .woken            (woken),
      .woken_slot       (woken_slot),
      .ready            (ready[stream*WINDOW +: WINDOW]),
      .occupied         (occupied[stream]),
      .tail             (tail[stream]),
      .head_entry       (head_entry[stream]),
      .head_slot        (head_slot[stream]),
      .shift_last_entry (shift_last_entry[stream])
    );
  end

  // Link of the appended entry
  // An empty stream's tail may name an entry that is in use again, so its
  // link is left alone.
  assign link_write = append && occupied[append_stream];
  assign link_index = tail[append_stream];

  // Head of the stream popped at this edge
  always_comb begin
    drain_entry = '0;
    drain_slot  = '0;
    for (int stream = 0; stream < SLICE_STREAMS; stream++) begin
      drain_entry = drain_entry | ({ENTRY_BITS{choice[stream]}} & head_entry[stream]);
      drain_slot  = drain_slot | ({SLOT_BITS{choice[stream]}} & head_slot[stream]);
    end
  end

  // Fetch index of the next choice
  // The last position of the stream chosen for the next edge is registered
  // here, so that a fetch starts from flip-flops.
  always_comb begin
    chosen_last_entry = '0;
    for (int stream = 0; stream < SLICE_STREAMS; stream++) begin
      chosen_last_entry = chosen_last_entry | ({ENTRY_BITS{next_choice[stream]}} & shift_last_entry[stream]);
    end
  end

  always_ff @(posedge clk) begin
    fetch_index <= chosen_last_entry;
  end

endmodule
