// ----------------------------------------------------------------------
// wob_slot_manager.sv  Translation slots, idle order and age limit
// ----------------------------------------------------------------------

module wob_slot_manager
  import wob_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [15:0]            age_limit,

  // Lookup checks
  input  logic [SLOT_BITS-1:0]   check_slot,
  input  logic [STREAM_BITS-1:0] check_stream,
  output logic                   check_usable,
  input  logic [SLOT_BITS-1:0]   near_slot,
  output logic                   near_hittable,
  input  logic [SLOT_BITS-1:0]   far_slot,
  output logic                   far_hittable,

  // Candidates for a miss
  output logic [SLOT_BITS-1:0]   victim_first,
  output logic                   victim_first_fresh,
  output logic [SLOT_BITS-1:0]   victim_second,
  output logic                   victim_second_fresh,
  output logic [SLOT_BITS:0]     slots_available,

  // Lookup decision, applied at I4
  input  logic                   apply_valid,
  input  logic                   apply_hit,
  input  logic [SLOT_BITS-1:0]   apply_slot,
  input  logic                   apply_fresh,
  input  logic [STREAM_BITS-1:0] apply_stream,

  // Request transferred, response accepted, write drained
  input  logic                   sent_valid,
  input  logic [SLOT_BITS-1:0]   sent_slot,
  input  logic                   wake_valid,
  input  logic [SLOT_BITS-1:0]   wake_slot,
  input  logic                   wake_fault,
  input  logic                   release_valid,
  input  logic [SLOT_BITS-1:0]   release_slot,

  // Response check
  input  logic [SLOT_BITS-1:0]   response_slot,
  output logic                   response_waiting
);

  localparam int REF_BITS   = $clog2(SLICE_ENTRIES + 1);
  localparam int TIME_BITS  = 17;
  localparam int TICK_BITS  = 7;
  localparam int STAMP_BITS = TIME_BITS - TICK_BITS;
  localparam int PAIR_BITS  = SLOT_BITS - 1;

  // Slot states
  localparam logic [2:0] FREE  = 3'd0;
  localparam logic [2:0] ALLOC = 3'd1;
  localparam logic [2:0] WAIT  = 3'd2;
  localparam logic [2:0] READY = 3'd3;
  localparam logic [2:0] FAULT = 3'd4;
  localparam logic [2:0] AGED  = 3'd5;

  logic [2:0]             state         [SLOTS];
  logic [STREAM_BITS-1:0] owner_stream  [SLOTS];
  logic [REF_BITS-1:0]    references    [SLOTS];
  logic [STAMP_BITS-1:0]  stamp         [SLOTS];
  logic [SLOT_BITS-1:0]   next_slot     [SLOTS];
  logic [SLOT_BITS-1:0]   previous_slot [SLOTS];
  logic [SLOTS-1:0]       hittable;
  logic [SLOTS-1:0]       idle;

  logic                   released;
  logic [SLOT_BITS-1:0]   released_slot;

  logic [SLOT_BITS:0]     fresh_next;
  logic [SLOT_BITS-1:0]   head;
  logic [SLOT_BITS-1:0]   tail;
  logic [SLOT_BITS:0]     list_count;

  logic                   remove;
  logic                   append;
  logic [SLOT_BITS-1:0]   prior;
  logic [SLOT_BITS-1:0]   following;
  logic                   remove_head;
  logic                   remove_tail;
  logic [SLOT_BITS:0]     count_after;
  logic [SLOT_BITS-1:0]   head_after;
  logic [SLOT_BITS-1:0]   tail_after;

  logic [TIME_BITS-1:0]   now;
  logic [TIME_BITS-1:0]   age_bound;
  logic [PAIR_BITS-1:0]   sweep_pair;
  logic [1:0]             aged;

  // ======================================================================
  // Slot views
  // ======================================================================

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_view
    assign hittable[slot] = state[slot] == ALLOC || state[slot] == WAIT || state[slot] == READY;
    assign idle[slot]     = state[slot] != FREE && references[slot] == '0;
  end

  assign check_usable     = hittable[check_slot] && owner_stream[check_slot] == check_stream;
  assign near_hittable    = hittable[near_slot];
  assign far_hittable     = hittable[far_slot];
  assign response_waiting = state[response_slot] == WAIT;

  // ======================================================================
  // Miss candidates
  // ======================================================================

  // Slots never used since reset go first, in number order, then the idle
  // list from its oldest end
  always_comb begin
    victim_first_fresh  = fresh_next < (SLOT_BITS+1)'(SLOTS);
    victim_second_fresh = fresh_next < (SLOT_BITS+1)'(SLOTS - 1);
    victim_first        = victim_first_fresh ? fresh_next[SLOT_BITS-1:0] : head;
    if (victim_second_fresh) begin
      victim_second = fresh_next[SLOT_BITS-1:0] + SLOT_BITS'(1);
    end else if (victim_first_fresh) begin
      victim_second = head;
    end else begin
      victim_second = next_slot[head];
    end
  end

  assign slots_available = (SLOT_BITS+1)'(SLOTS) - fresh_next + list_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_next <= '0;
    end else if (apply_valid && !apply_hit && apply_fresh) begin
      fresh_next <= fresh_next + 1'b1;
    end
  end

  // ======================================================================
  // Releases
  // ======================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    released_slot <= release_slot;
  end

  // ======================================================================
  // Idle list
  // ======================================================================

  // One removal (a hit on an idle slot, or a miss taking one) and one append
  // (a last release) can meet at an edge. A hit and the last release of the
  // same slot cancel, so that slot is neither removed nor appended.
  assign remove = apply_valid && (apply_hit ? idle[apply_slot] : !apply_fresh);
  assign append = released
               && references[released_slot] == REF_BITS'(1)
               && !(apply_valid && apply_slot == released_slot);

  assign prior       = previous_slot[apply_slot];
  assign following   = next_slot[apply_slot];
  assign remove_head = remove && apply_slot == head;
  assign remove_tail = remove && apply_slot == tail;
  assign count_after = list_count - (SLOT_BITS+1)'(remove);
  assign head_after  = remove_head ? following : head;
  assign tail_after  = remove_tail ? prior : tail;

  always_ff @(posedge clk) begin
    if (remove && !remove_head) begin
      next_slot[prior] <= following;
    end
    if (append && count_after != '0) begin
      next_slot[tail_after] <= released_slot;
    end
    if (remove && !remove_tail) begin
      previous_slot[following] <= prior;
    end
    if (append) begin
      previous_slot[released_slot] <= tail_after;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head       <= '0;
      tail       <= '0;
      list_count <= '0;
    end else begin
      head       <= append && count_after == '0 ? released_slot : head_after;
      tail       <= append ? released_slot : tail_after;
      list_count <= count_after + (SLOT_BITS+1)'(append);
    end
  end

  // ======================================================================
  // Age sweep
  // ======================================================================

  // Stamps count 128-cycle ticks and the sweep visits two slots a cycle. A
  // slot stops taking hits between AGE_LIMIT + 3 and AGE_LIMIT + 194 cycles
  // after its response register.
  assign age_bound = TIME_BITS'(age_limit) + TIME_BITS'((1 << TICK_BITS) - 1);

  for (genvar half = 0; half < 2; half++) begin : g_sweep
    logic [SLOT_BITS-1:0] slot;
    logic [TIME_BITS-1:0] elapsed;

    assign slot    = {sweep_pair, half[0]};
    assign elapsed = {now[TIME_BITS-1:TICK_BITS] - stamp[slot], now[TICK_BITS-1:0]};
    assign aged[half] = state[slot] == READY && elapsed > age_bound;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now        <= '0;
      sweep_pair <= '0;
    end else begin
      now        <= now + 1'b1;
      sweep_pair <= sweep_pair + 1'b1;
    end
  end

  // ======================================================================
  // Slot state
  // ======================================================================

  // Later assignments win. Each event finds the slot in a different state,
  // except that a miss may take an idle slot that the sweep has just aged.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic taken;
    logic increment;
    logic decrement;

    assign taken     = apply_valid && !apply_hit && apply_slot == SLOT_BITS'(slot);
    assign increment = apply_valid && apply_slot == SLOT_BITS'(slot);
    assign decrement = released && released_slot == SLOT_BITS'(slot);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[slot]      <= FREE;
        references[slot] <= '0;
      end else begin
        if (sweep_pair == PAIR_BITS'(slot >> 1) && aged[slot & 1]) begin
          state[slot] <= AGED;
        end
        if (wake_valid && wake_slot == SLOT_BITS'(slot)) begin
          state[slot] <= wake_fault ? FAULT : READY;
        end
        if (sent_valid && sent_slot == SLOT_BITS'(slot)) begin
          state[slot] <= WAIT;
        end
        if (taken) begin
          state[slot] <= ALLOC;
        end
        if (increment && !decrement) begin
          references[slot] <= references[slot] + 1'b1;
        end
        if (decrement && !increment) begin
          references[slot] <= references[slot] - 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (taken) begin
        owner_stream[slot] <= apply_stream;
      end
      if (wake_valid && wake_slot == SLOT_BITS'(slot)) begin
        stamp[slot] <= now[TIME_BITS-1:TICK_BITS];
      end
    end
  end

  // ======================================================================
  // Assertions
  // ======================================================================

  fresh_in_order : assert property (
    @(posedge clk) disable iff (!rst_n)
    apply_valid && !apply_hit && apply_fresh |-> apply_slot == fresh_next[SLOT_BITS-1:0]
  );

  taken_slot_idle : assert property (
    @(posedge clk) disable iff (!rst_n)
    apply_valid && !apply_hit && !apply_fresh |-> idle[apply_slot] && apply_slot == head
  );

  release_held : assert property (
    @(posedge clk) disable iff (!rst_n)
    released |-> references[released_slot] != '0
  );

  release_translated : assert property (
    @(posedge clk) disable iff (!rst_n)
    released |-> state[released_slot] == READY || state[released_slot] == FAULT
              || state[released_slot] == AGED
  );

endmodule
