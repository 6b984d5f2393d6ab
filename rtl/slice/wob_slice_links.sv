// ----------------------------------------------------------------------
// wob_slice_links.sv  Entry links with successor slot and ready
// ----------------------------------------------------------------------

module wob_slice_links
  import wob_pkg::*;
(
  input  logic                  clk,
  input  logic                  write,
  input  logic [ENTRY_BITS-1:0] write_index,
  input  logic [ENTRY_BITS-1:0] write_entry,
  input  logic [SLOT_BITS-1:0]  write_slot,
  input  logic                  write_ready,
  input  logic                  woken,
  input  logic [SLOT_BITS-1:0]  woken_slot,
  input  logic [ENTRY_BITS-1:0] read_index,
  output logic [ENTRY_BITS-1:0] read_entry,
  output logic [SLOT_BITS-1:0]  read_slot,
  output logic                  read_ready
);

  // Each entry holds its successor's number, slot and ready bit, so that a
  // fetch is a single lookup. Only a stream's tail has no successor, and
  // its fields are never read.
  logic [ENTRY_BITS-1:0]    next_entry [SLICE_ENTRIES];
  logic [SLOT_BITS-1:0]     next_slot  [SLICE_ENTRIES];
  logic [SLICE_ENTRIES-1:0] next_ready;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < SLICE_ENTRIES; entry++) begin
      if (write && write_index == ENTRY_BITS'(entry)) begin
        next_entry[entry] <= write_entry;
        next_slot[entry]  <= write_slot;
        next_ready[entry] <= write_ready;
      end else if (woken && next_slot[entry] == woken_slot) begin
        next_ready[entry] <= 1'b1;
      end
    end
  end

  // Fetch, with the registered wakeup forwarded
  assign read_entry = next_entry[read_index];
  assign read_slot  = next_slot[read_index];
  assign read_ready = next_ready[read_index] || (woken && read_slot == woken_slot);

endmodule
