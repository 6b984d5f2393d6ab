// ----------------------------------------------------------------------
// wob_slice_slots.sv  Slot ready and fault bits of one slice
// ----------------------------------------------------------------------

module wob_slice_slots
  import wob_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 wake_valid,
  input  logic [SLOT_BITS-1:0] wake_slot,
  input  logic                 wake_fault,
  output logic                 woken,
  output logic [SLOT_BITS-1:0] woken_slot,
  input  logic                 insert,
  input  logic                 insert_new,
  input  logic [SLOT_BITS-1:0] insert_slot,
  output logic                 insert_ready,
  input  logic [SLOT_BITS-1:0] drain_slot,
  output logic                 drain_fault
);

  logic             woken_fault;
  logic [SLOTS-1:0] ready;
  logic [SLOTS-1:0] fault;
  logic             clear;

  // Wakeup port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      woken <= 1'b0;
    end else begin
      woken <= wake_valid;
    end
  end

  always_ff @(posedge clk) begin
    woken_slot  <= wake_slot;
    woken_fault <= wake_fault;
  end

  // Slot bits
  // A new slot's clear wins over a wakeup of the same slot, because such a
  // wakeup answers the previous owner's request.
  assign clear = insert && insert_new;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
      fault <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (clear && insert_slot == SLOT_BITS'(slot)) begin
          ready[slot] <= 1'b0;
          fault[slot] <= 1'b0;
        end else if (woken && woken_slot == SLOT_BITS'(slot)) begin
          ready[slot] <= 1'b1;
          fault[slot] <= woken_fault;
        end
      end
    end
  end

  // Lookups, with the registered wakeup forwarded to an insertion
  assign insert_ready = !insert_new && (ready[insert_slot] || (woken && woken_slot == insert_slot));
  assign drain_fault  = fault[drain_slot];

endmodule
