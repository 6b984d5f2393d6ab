// ----------------------------------------------------------------------
// wob_slice_window.sv  Head window and tail of one stream
// ----------------------------------------------------------------------

module wob_slice_window
  import wob_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pop,
  input  logic                  append,
  input  logic [ENTRY_BITS-1:0] append_entry,
  input  logic [SLOT_BITS-1:0]  append_slot,
  input  logic                  append_ready,
  input  logic [ENTRY_BITS-1:0] fetch_entry,
  input  logic [SLOT_BITS-1:0]  fetch_slot,
  input  logic                  fetch_ready,
  input  logic                  woken,
  input  logic [SLOT_BITS-1:0]  woken_slot,
  output logic [WINDOW-1:0]     ready,
  output logic                  occupied,
  output logic [ENTRY_BITS-1:0] tail,
  output logic [ENTRY_BITS-1:0] head_entry,
  output logic [SLOT_BITS-1:0]  head_slot,
  output logic [ENTRY_BITS-1:0] shift_last_entry
);

  localparam int LAST = WINDOW - 1;

  // Position 0 is the head. Valid positions are contiguous from the head,
  // and a ready bit is kept clear in an empty position.
  logic [WINDOW-1:0]     valid;
  logic [ENTRY_BITS-1:0] entry [WINDOW];
  logic [SLOT_BITS-1:0]  slot  [WINDOW];

  logic [WINDOW-1:0]     held_ready;
  logic                  beyond;
  logic [WINDOW-1:0]     shift_valid;
  logic [WINDOW-1:0]     shift_ready;
  logic [ENTRY_BITS-1:0] shift_entry [WINDOW];
  logic [SLOT_BITS-1:0]  shift_slot  [WINDOW];
  logic [WINDOW-1:0]     place;
  logic [WINDOW-1:0]     next_valid;
  logic [WINDOW-1:0]     next_ready;
  logic [ENTRY_BITS-1:0] next_entry [WINDOW];
  logic [SLOT_BITS-1:0]  next_slot  [WINDOW];

  // Wakeup of held positions
  always_comb begin
    for (int index = 0; index < WINDOW; index++) begin
      held_ready[index] = ready[index] || (woken && valid[index] && slot[index] == woken_slot);
    end
  end

  // Entries behind the last position
  assign beyond = valid[LAST] && tail != entry[LAST];

  // Pop shifts by one and fetches the successor of the last position
  always_comb begin
    for (int index = 0; index < LAST; index++) begin
      shift_valid[index] = pop ? valid[index+1] : valid[index];
      shift_ready[index] = pop ? held_ready[index+1] : held_ready[index];
      shift_entry[index] = pop ? entry[index+1] : entry[index];
      shift_slot[index]  = pop ? slot[index+1] : slot[index];
    end
    shift_valid[LAST] = pop ? beyond : valid[LAST];
    shift_ready[LAST] = pop ? beyond && fetch_ready : held_ready[LAST];
    shift_entry[LAST] = pop ? fetch_entry : entry[LAST];
    shift_slot[LAST]  = pop ? fetch_slot : slot[LAST];
  end

  // Append into the first free position after the shift
  // A stream that held exactly four before a pop takes the appended entry
  // here, because its link is written at the same edge.
  always_comb begin
    place[0] = append && !shift_valid[0];
    for (int index = 1; index < WINDOW; index++) begin
      place[index] = append && !shift_valid[index] && shift_valid[index-1];
    end
  end

  always_comb begin
    for (int index = 0; index < WINDOW; index++) begin
      next_valid[index] = shift_valid[index] || place[index];
      next_ready[index] = place[index] ? append_ready : shift_ready[index];
      next_entry[index] = place[index] ? append_entry : shift_entry[index];
      next_slot[index]  = place[index] ? append_slot : shift_slot[index];
    end
  end

  // Window registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      ready <= '0;
    end else begin
      valid <= next_valid;
      ready <= next_ready;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < WINDOW; index++) begin
      entry[index] <= next_entry[index];
      slot[index]  <= next_slot[index];
    end
    if (append) begin
      tail <= append_entry;
    end
  end

  // Last position after a pop, before any append. An entry appended into
  // it becomes the tail, and then nothing is fetched behind it.
  assign occupied         = valid[0];
  assign head_entry       = entry[0];
  assign head_slot        = slot[0];
  assign shift_last_entry = shift_entry[LAST];

endmodule
