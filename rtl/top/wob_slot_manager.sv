// ----------------------------------------------------------------------
// wob_slot_manager.sv  Translation slots, idle order and age limit
// ----------------------------------------------------------------------

module wob_slot_manager
  import wob_pkg::*;
#(
  localparam int REVOKES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   sync_rst_n,
  input  logic                   scan_en,
  input  logic [15:0]            age_limit,

  // Candidates for a miss, registered
  output logic [SLOT_BITS-1:0]   victim_first,
  output logic                   victim_first_fresh,
  output logic [SLOT_BITS-1:0]   victim_second,
  output logic                   victim_second_fresh,
  output logic [SLOT_BITS-1:0]   victim_third,
  output logic                   victim_third_fresh,
  output logic [SLOT_BITS:0]     slots_available,

  // Lookup decision (I3), registered here and applied at the edge after
  input  logic                   apply_valid,
  input  logic                   apply_hit,
  input  logic [SLOT_BITS-1:0]   apply_slot,
  input  logic                   apply_fresh,
  input  logic [STREAM_BITS-1:0] apply_stream,
  input  logic [SLOT_BITS-1:0]   apply_previous_slot,
  input  logic                   apply_previous_named,

  // Streams whose entry no longer names a hittable slot, registered
  output logic [REVOKES-1:0]                  revoke_valid,
  output logic [REVOKES-1:0][STREAM_BITS-1:0] revoke_stream,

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
  output logic                   response_waiting,

  // Translation fence and the revocation of every stream, registered
  input  logic                   fence_request,
  output logic                   fence_valid,
  output logic                   fence_busy
);

  localparam int REF_BITS   = $clog2(SLICE_ENTRIES + 1);
  localparam int TIME_BITS  = 17;
  localparam int TICK_BITS  = 7;
  localparam int STAMP_BITS = TIME_BITS - TICK_BITS;
  localparam int PAIR_BITS  = SLOT_BITS - 1;
  localparam int HIGH_BITS  = 3;
  localparam int LOW_BITS   = SLOT_BITS - HIGH_BITS;

  // Slot states, encoded so that bit 2 is clear exactly in the hittable ones
  localparam logic [2:0] ALLOC = 3'b000;
  localparam logic [2:0] WAIT  = 3'b001;
  localparam logic [2:0] READY = 3'b010;
  localparam logic [2:0] FREE  = 3'b100;
  localparam logic [2:0] FAULT = 3'b110;
  localparam logic [2:0] AGED  = 3'b111;

  // Slot selects, decoded in two groups. The upper index bits select a
  // group only when the event is valid.
  localparam int HIGHS = 1 << HIGH_BITS;
  localparam int LOWS  = 1 << LOW_BITS;

  typedef struct packed {
    logic [HIGHS-1:0] high;
    logic [LOWS-1:0]  low;
  } select_t;

  function automatic select_t decode(input logic valid, input logic [SLOT_BITS-1:0] slot);
    select_t select;
    select = '0;
    select.high[slot[SLOT_BITS-1 -: HIGH_BITS]] = valid;
    select.low[slot[LOW_BITS-1:0]]              = 1'b1;
    return select;
  endfunction

  function automatic logic selected(input select_t select, input int slot);
    return select.high[slot / LOWS] && select.low[slot % LOWS];
  endfunction

  logic [2:0]             state         [SLOTS];
  logic [STREAM_BITS-1:0] owner_stream  [SLOTS];
  logic [REF_BITS-1:0]    references    [SLOTS];
  logic [STAMP_BITS-1:0]  stamp         [SLOTS];
  logic [SLOT_BITS-1:0]   next_slot     [SLOTS];
  logic [SLOT_BITS-1:0]   previous_slot [SLOTS];
  logic [SLOTS-1:0]       hittable;
  logic [SLOTS-1:0]       waiting;
  logic [SLOTS-1:0]       named;
  logic [SLOTS-1:0]       lost;
  logic [SLOTS-1:0]       fenced;
  logic [SLOTS-1:0]       held;

  logic                   decided_valid;
  logic                   decided_hit;
  logic [SLOT_BITS-1:0]   decided_slot;
  logic                   decided_fresh;
  logic [STREAM_BITS-1:0] decided_stream;
  logic [SLOT_BITS-1:0]   decided_previous_slot;
  logic                   decided_previous_named;

  logic                   released;
  logic [SLOT_BITS-1:0]   released_slot;
  logic [REF_BITS-1:0]    released_references;
  logic [REF_BITS-1:0]    released_after;
  logic                   draining;
  logic [SLOT_BITS-1:0]   draining_slot;
  logic [REF_BITS-1:0]    draining_references;

  // Decoded slot numbers
  select_t                apply_select;
  select_t                release_select;
  select_t                wake_select;
  select_t                sent_select;
  select_t                moved_select;
  select_t                next_remove_select;
  select_t                next_append_select;
  select_t                previous_remove_select;
  select_t                previous_append_select;

  // Shared reference counts
  logic [REF_BITS-1:0]    apply_references;
  logic [REF_BITS-1:0]    apply_count;
  logic [REF_BITS-1:0]    release_references;
  logic [REF_BITS-1:0]    release_count;
  logic                   apply_idle;
  logic                   moved_valid;
  logic                   apply_moved;
  logic                   wake_moved;
  logic                   wake_taken;
  logic                   wake_expired;

  logic [SLOT_BITS:0]     fresh_next;
  logic [SLOT_BITS:0]     fresh_after;
  logic [SLOT_BITS-1:0]   head;
  logic [SLOT_BITS-1:0]   second;
  logic [SLOT_BITS-1:0]   third;
  logic [SLOT_BITS-1:0]   tail;
  logic [SLOT_BITS:0]     list_count;

  logic                   remove;
  logic                   append;
  logic                   link_append;
  logic [SLOT_BITS-1:0]   prior;
  logic [SLOT_BITS-1:0]   following;
  logic [SLOT_BITS-1:0]   third_following;
  logic                   next_remove_write;
  logic                   next_append_write;
  logic                   previous_remove_write;
  logic                   previous_append_write;
  logic [SLOT_BITS-1:0]   written_prior;
  logic [SLOT_BITS-1:0]   written_following;
  logic [SLOT_BITS-1:0]   written_tail;
  logic [SLOT_BITS-1:0]   written_slot;
  logic                   remove_head;
  logic                   remove_tail;
  logic [SLOT_BITS:0]     count_after;
  logic [SLOT_BITS:0]     count_less;
  logic [SLOT_BITS:0]     count_more;
  logic [SLOT_BITS-1:0]   head_after;
  logic [SLOT_BITS-1:0]   second_after;
  logic [SLOT_BITS-1:0]   third_after;
  logic [SLOT_BITS-1:0]   tail_after;
  logic [SLOT_BITS-1:0]   head_next;
  logic [SLOT_BITS-1:0]   second_next;
  logic [SLOT_BITS-1:0]   third_next;
  logic [SLOT_BITS:0]     count_next;

  logic                   fence_settled;

  logic [STAMP_BITS-1:0]  tick;
  logic [TICK_BITS-1:0]   phase;
  logic                   phase_full;
  logic [TIME_BITS-1:0]   age_bound;
  logic [PAIR_BITS-1:0]   sweep_pair;
  logic [PAIR_BITS-1:0]   read_pair;
  logic [STAMP_BITS-1:0]  read_stamp [2];
  logic [1:0]             read_ready;
  logic [1:0]             aged;
  logic [PAIR_BITS-1:0]   swept_pair;
  logic [1:0]             swept_aged;
  logic [SLOT_BITS-1:0]   swept_slot [2];

  // ======================================================================
  // Decision register
  // ======================================================================

  // The decision is applied one edge after the page table's I3 register, so
  // that the 128-way reads and row decodes below start from flip-flops on
  // this side of the channels. The candidates lag by that decision, and the
  // page table skips what it takes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided_valid <= 1'b0;
    end else begin
      decided_valid <= apply_valid;
    end
  end

  always_ff @(posedge clk) begin
    decided_hit            <= apply_hit;
    decided_slot           <= apply_slot;
    decided_fresh          <= apply_fresh;
    decided_stream         <= apply_stream;
    decided_previous_slot  <= apply_previous_slot;
    decided_previous_named <= apply_previous_named;
  end

  // ======================================================================
  // Slot views
  // ======================================================================

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_view
    assign hittable[slot] = !state[slot][2];
    assign waiting[slot]  = state[slot] == WAIT;
  end

  assign response_waiting = waiting[response_slot];

  // ======================================================================
  // Miss candidates
  // ======================================================================

  // Slots never used since reset go first, in number order, then the idle
  // list from its oldest end. The candidates are formed from the state after
  // the edge and registered, so the lookup reads them from flip-flops. Three
  // are kept, because the decisions in I3 and in the register above can
  // each take one before the lookup's next miss.
  assign fresh_after = fresh_next + (SLOT_BITS+1)'(decided_valid && !decided_hit && decided_fresh);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_next          <= '0;
      victim_first        <= '0;
      victim_first_fresh  <= 1'b1;
      victim_second       <= SLOT_BITS'(1);
      victim_second_fresh <= 1'b1;
      victim_third        <= SLOT_BITS'(2);
      victim_third_fresh  <= 1'b1;
      slots_available     <= (SLOT_BITS+1)'(SLOTS);
    end else begin
      fresh_next          <= fresh_after;
      victim_first_fresh  <= fresh_after < (SLOT_BITS+1)'(SLOTS);
      victim_second_fresh <= fresh_after < (SLOT_BITS+1)'(SLOTS - 1);
      victim_third_fresh  <= fresh_after < (SLOT_BITS+1)'(SLOTS - 2);
      slots_available     <= (SLOT_BITS+1)'(SLOTS) - fresh_after + count_next;
      if (fresh_after < (SLOT_BITS+1)'(SLOTS)) begin
        victim_first <= fresh_after[SLOT_BITS-1:0];
      end else begin
        victim_first <= head_next;
      end
      if (fresh_after < (SLOT_BITS+1)'(SLOTS - 1)) begin
        victim_second <= fresh_after[SLOT_BITS-1:0] + SLOT_BITS'(1);
      end else if (fresh_after < (SLOT_BITS+1)'(SLOTS)) begin
        victim_second <= head_next;
      end else begin
        victim_second <= second_next;
      end
      if (fresh_after < (SLOT_BITS+1)'(SLOTS - 2)) begin
        victim_third <= fresh_after[SLOT_BITS-1:0] + SLOT_BITS'(2);
      end else if (fresh_after < (SLOT_BITS+1)'(SLOTS - 1)) begin
        victim_third <= head_next;
      end else if (fresh_after < (SLOT_BITS+1)'(SLOTS)) begin
        victim_third <= second_next;
      end else begin
        victim_third <= third_next;
      end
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

  // A release is applied one edge after it is registered, from a count read
  // in between, so that no 128-way read of the released slot's count lies on
  // the idle list's paths. The read takes in the changes of the edge that
  // ends it, which are a hit on the slot and the release ahead of it.
  //
  // The count drops at G + 5, two edges after the merge has read the
  // write's physical page at G + 3. A fence therefore cannot end while a
  // drained write still has an old translation to read.
  assign released_references = references[released_slot];
  assign released_after      = released_references
                             + REF_BITS'(decided_valid && decided_slot == released_slot)
                             - REF_BITS'(draining && draining_slot == released_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
    end else begin
      draining <= released;
    end
  end

  always_ff @(posedge clk) begin
    draining_slot       <= released_slot;
    draining_references <= released_after;
  end

  // ======================================================================
  // Reference counts
  // ======================================================================

  // Only the applied slot and the drained slot change in a cycle, so one
  // incrementer and one decrementer serve all slots. Both give zero during
  // reset, when every count is clocked.
  assign apply_references   = references[decided_slot];
  assign apply_count        = rst_n ? apply_references + 1'b1 : '0;
  assign release_references = draining_references;
  assign release_count      = rst_n ? release_references - 1'b1 : '0;

  // Slots are taken in number order, so the FREE ones are those from
  // fresh_next up
  assign apply_idle = {1'b0, decided_slot} < fresh_next && apply_references == '0;

  // Event slots
  assign apply_select   = decode(decided_valid, decided_slot);
  assign release_select = decode(draining, draining_slot);
  assign wake_select    = decode(wake_valid, wake_slot);
  assign sent_select    = decode(sent_valid, sent_slot);
  assign moved_valid    = decided_valid && !decided_hit && decided_previous_named;
  assign moved_select   = decode(moved_valid, decided_previous_slot);

  // ======================================================================
  // Idle list
  // ======================================================================

  // One removal (a hit on an idle slot, or a miss taking one) and one append
  // (a last release) can meet at an edge. A hit and the last release of the
  // same slot cancel, so that slot is neither removed nor appended.
  assign remove = decided_valid && (decided_hit ? apply_idle : !decided_fresh);
  assign append = draining
               && release_references == REF_BITS'(1)
               && !(decided_valid && decided_slot == draining_slot);

  // Link reads take in the writes of the edge before, which reach the rows
  // one edge late
  function automatic logic [SLOT_BITS-1:0] next_of(input logic [SLOT_BITS-1:0] slot,
                                                   input logic [SLOT_BITS-1:0] stored);
    if (next_append_write && written_tail == slot) begin
      return written_slot;
    end else if (next_remove_write && written_prior == slot) begin
      return written_following;
    end else begin
      return stored;
    end
  endfunction

  function automatic logic [SLOT_BITS-1:0] previous_of(input logic [SLOT_BITS-1:0] slot,
                                                       input logic [SLOT_BITS-1:0] stored);
    if (previous_append_write && written_slot == slot) begin
      return written_tail;
    end else if (previous_remove_write && written_following == slot) begin
      return written_prior;
    end else begin
      return stored;
    end
  endfunction

  always_comb begin
    prior            = previous_of(decided_slot, previous_slot[decided_slot]);
    following        = next_of(decided_slot, next_slot[decided_slot]);
    third_following  = next_of(third, next_slot[third]);
  end
  assign remove_head = remove && decided_slot == head;
  assign remove_tail = remove && decided_slot == tail;
  assign count_less  = list_count - 1'b1;
  assign count_more  = list_count + 1'b1;
  assign count_after = remove ? count_less : list_count;
  assign head_after  = remove_head ? second : head;
  assign tail_after  = remove_tail ? prior : tail;
  assign link_append = append && count_after != '0;

  // The second and third entries are kept in registers beside the head, so
  // that all three candidates can be formed for the next cycle
  always_comb begin
    second_after = second;
    third_after  = third;
    if (remove_head || (remove && decided_slot == second)) begin
      second_after = third;
      third_after  = third_following;
    end else if (remove && decided_slot == third) begin
      third_after  = third_following;
    end
  end

  assign head_next   = append && count_after == '0 ? draining_slot : head_after;
  assign second_next = append && count_after == (SLOT_BITS+1)'(1) ? draining_slot : second_after;
  assign third_next  = append && count_after == (SLOT_BITS+1)'(2) ? draining_slot : third_after;
  assign count_next  = remove == append ? list_count : (remove ? count_less : count_more);

  // Link writes are registered and decoded at the next edge, so that no
  // 128-way decode of a slot read in the same cycle lies on their paths
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_remove_write     <= 1'b0;
      next_append_write     <= 1'b0;
      previous_remove_write <= 1'b0;
      previous_append_write <= 1'b0;
    end else begin
      next_remove_write     <= remove && !remove_head;
      next_append_write     <= link_append;
      previous_remove_write <= remove && !remove_tail;
      previous_append_write <= append;
    end
  end

  always_ff @(posedge clk) begin
    written_prior     <= prior;
    written_following <= following;
    written_tail      <= tail_after;
    written_slot      <= draining_slot;
  end

  assign next_remove_select     = decode(next_remove_write, written_prior);
  assign next_append_select     = decode(next_append_write, written_tail);
  assign previous_remove_select = decode(previous_remove_write, written_following);
  assign previous_append_select = decode(previous_append_write, written_slot);

  // Each row has its own clock gate, so a row is clocked only when one of
  // the two link writes lands on it. The append wins where both do.
  for (genvar row = 0; row < SLOTS; row++) begin : g_link
    logic                 next_by_remove;
    logic                 next_by_append;
    logic                 previous_by_remove;
    logic                 previous_by_append;
    logic                 next_clk;
    logic                 previous_clk;
    logic [SLOT_BITS-1:0] next;
    logic [SLOT_BITS-1:0] previous;

    assign next_by_remove     = selected(next_remove_select, row);
    assign next_by_append     = selected(next_append_select, row);
    assign previous_by_remove = selected(previous_remove_select, row);
    assign previous_by_append = selected(previous_append_select, row);

    wob_clock_gate u_next_gate (
      .clk       (clk),
      .enable    (next_by_remove || next_by_append),
      .scan_en   (scan_en),
      .gated_clk (next_clk)
    );

    wob_clock_gate u_previous_gate (
      .clk       (clk),
      .enable    (previous_by_remove || previous_by_append),
      .scan_en   (scan_en),
      .gated_clk (previous_clk)
    );

    always_ff @(posedge next_clk) begin
      next <= next_by_append ? written_slot : written_following;
    end

    always_ff @(posedge previous_clk) begin
      previous <= previous_by_append ? written_tail : written_prior;
    end

    assign next_slot[row]     = next;
    assign previous_slot[row] = previous;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head       <= '0;
      second     <= '0;
      third      <= '0;
      tail       <= '0;
      list_count <= '0;
    end else begin
      head       <= head_next;
      second     <= second_next;
      third      <= third_next;
      tail       <= append ? draining_slot : tail_after;
      list_count <= count_next;
    end
  end

  // ======================================================================
  // Age sweep
  // ======================================================================

  // Stamps count 128-cycle ticks and the sweep visits two slots a cycle. The
  // sweep reads a pair at one edge, compares at the next and applies at the
  // third, if the slot is still READY by then. A slot stops taking hits
  // between AGE_LIMIT + 4 and AGE_LIMIT + 195 cycles after its response
  // register.
  assign age_bound = TIME_BITS'(age_limit) + TIME_BITS'((1 << TICK_BITS) - 1);

  for (genvar half = 0; half < 2; half++) begin : g_sweep
    logic [SLOT_BITS-1:0] slot;
    logic [TIME_BITS-1:0] elapsed;

    assign slot             = {sweep_pair, half[0]};
    assign swept_slot[half] = {swept_pair, half[0]};

    always_ff @(posedge clk) begin
      read_stamp[half] <= stamp[slot];
      read_ready[half] <= state[slot] == READY;
    end

    assign elapsed    = {tick - read_stamp[half], phase};
    assign aged[half] = read_ready[half] && elapsed > age_bound;
  end

  // The tick steps when the phase wraps, which a registered flag tells ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= '0;
      tick       <= '0;
      phase_full <= 1'b0;
      sweep_pair <= '0;
      read_pair  <= '0;
      swept_pair <= '0;
      swept_aged <= '0;
    end else begin
      phase      <= phase + 1'b1;
      tick       <= phase_full ? tick + 1'b1 : tick;
      phase_full <= phase == TICK_BITS'((1 << TICK_BITS) - 2);
      sweep_pair <= sweep_pair + 1'b1;
      read_pair  <= sweep_pair;
      swept_pair <= read_pair;
      swept_aged <= aged;
    end
  end

  // ======================================================================
  // Slot state
  // ======================================================================

  // Each slot has clock gates for its state, its count, its owner and its
  // stamp. Later events of the state win. Each event finds the slot in a
  // different state, except that a miss may take an idle slot that the
  // sweep has just aged.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                   applied;
    logic                   taken;
    logic                   drained;
    logic                   counted;
    logic                   woken;
    logic                   sent;
    logic                   expired;
    logic                   moved;
    logic                   entry;
    logic                   fence;
    logic                   state_clk;
    logic                   count_clk;
    logic                   owner_clk;
    logic                   stamp_clk;
    logic [2:0]             state_next;
    logic [2:0]             current;
    logic [REF_BITS-1:0]    count;
    logic [STREAM_BITS-1:0] owner;
    logic [STAMP_BITS-1:0]  response_tick;

    assign applied = selected(apply_select, slot);
    assign drained = selected(release_select, slot);
    assign taken   = applied && !decided_hit;
    assign counted = applied != drained;
    assign woken   = selected(wake_select, slot);
    assign sent    = selected(sent_select, slot);
    assign expired = swept_aged[slot & 1]
                  && swept_pair == PAIR_BITS'(slot >> 1)
                  && state[slot] == READY;
    assign moved   = selected(moved_select, slot);

    always_comb begin
      if (!rst_n) begin
        state_next = FREE;
      end else if (taken) begin
        state_next = ALLOC;
      end else if (sent) begin
        state_next = WAIT;
      end else if (woken) begin
        state_next = wake_fault ? FAULT : READY;
      end else begin
        state_next = AGED;
      end
    end

    wob_clock_gate u_state_gate (
      .clk       (clk),
      .enable    (!rst_n || taken || sent || woken || expired),
      .scan_en   (scan_en),
      .gated_clk (state_clk)
    );

    wob_clock_gate u_count_gate (
      .clk       (clk),
      .enable    (!rst_n || counted),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    wob_clock_gate u_owner_gate (
      .clk       (clk),
      .enable    (taken),
      .scan_en   (scan_en),
      .gated_clk (owner_clk)
    );

    wob_clock_gate u_stamp_gate (
      .clk       (clk),
      .enable    (woken),
      .scan_en   (scan_en),
      .gated_clk (stamp_clk)
    );

    always_ff @(posedge state_clk) begin
      current <= state_next;
    end

    always_ff @(posedge count_clk) begin
      count <= applied ? apply_count : release_count;
    end

    always_ff @(posedge owner_clk) begin
      owner <= decided_stream;
    end

    always_ff @(posedge stamp_clk) begin
      response_tick <= tick;
    end

    // Named while the owner stream's last-page entry holds this slot and
    // the page table has not been told otherwise. A miss names its new slot
    // and unnames the one that its stream held before. A fence unnames
    // every slot but the one that the miss in I4 names, as the page table
    // keeps only that stream's entry.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry <= 1'b0;
      end else if (taken) begin
        entry <= 1'b1;
      end else if (moved || lost[slot] || fence_valid) begin
        entry <= 1'b0;
      end
    end

    // Set by a fence on a slot in use, cleared when a miss takes the slot
    // again. The slot is never hit in between, except by the headers that
    // were in I3 and I4 at the fence.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fence <= 1'b0;
      end else if (fence_request) begin
        fence <= taken || current != FREE;
      end else if (taken) begin
        fence <= 1'b0;
      end
    end

    assign fenced[slot] = fence;
    assign held[slot]   = count != '0;

    assign named[slot] = entry;
    assign lost[slot]  = entry && !moved && (taken || (woken && wake_fault) || expired);

    assign state[slot]        = current;
    assign references[slot]   = count;
    assign owner_stream[slot] = owner;
    assign stamp[slot]        = response_tick;
  end

  // ======================================================================
  // Revocations
  // ======================================================================

  // A named slot is lost when another stream takes it, when it faults or
  // when it ages. Each event has its own message, carrying the old owner, so
  // the page table can clear that stream's valid bit a cycle later. A miss
  // that moves its stream off a slot in the same cycle sends none.
  //
  // The taken and woken slots' terms of lost are formed from their slot
  // numbers rather than read back from the 128 decoded rows.
  assign apply_moved  = moved_valid && decided_previous_slot == decided_slot;
  assign wake_moved   = moved_valid && decided_previous_slot == wake_slot;
  assign wake_taken   = decided_valid && !decided_hit && decided_slot == wake_slot;
  assign wake_expired = swept_aged[wake_slot[0]]
                     && swept_pair == wake_slot[SLOT_BITS-1:1]
                     && state[wake_slot] == READY;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      revoke_valid <= '0;
    end else begin
      revoke_valid[0] <= decided_valid && !decided_hit && named[decided_slot] && !apply_moved;
      revoke_valid[1] <= wake_valid && named[wake_slot] && !wake_moved
                      && (wake_taken || wake_fault || wake_expired);
      revoke_valid[2] <= swept_aged[0] && lost[swept_slot[0]];
      revoke_valid[3] <= swept_aged[1] && lost[swept_slot[1]];
    end
  end

  always_ff @(posedge clk) begin
    revoke_stream[0] <= owner_stream[decided_slot];
    revoke_stream[1] <= owner_stream[wake_slot];
    revoke_stream[2] <= owner_stream[swept_slot[0]];
    revoke_stream[3] <= owner_stream[swept_slot[1]];
  end

  // ======================================================================
  // Translation fence
  // ======================================================================

  // A fence is busy while any fenced slot holds a reference. The page
  // table revokes every stream in the cycle after the fence, and the
  // headers then in I3 and I4 have already hit and apply one and two edges
  // later, so the fence stays busy for three edges before the slots' counts
  // decide, which they do one edge late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_valid   <= 1'b0;
      fence_settled <= 1'b0;
      fence_busy    <= 1'b0;
    end else begin
      fence_valid   <= fence_request;
      fence_settled <= fence_valid;
      fence_busy    <= fence_request || fence_valid || fence_settled || (fenced & held) != '0;
    end
  end

  // ======================================================================
  // Assertions
  // ======================================================================

  fresh_in_order : assert property (
    @(posedge clk) disable iff (!rst_n || !sync_rst_n)
    decided_valid && !decided_hit && decided_fresh |-> decided_slot == fresh_next[SLOT_BITS-1:0]
  );

  taken_slot_idle : assert property (
    @(posedge clk) disable iff (!rst_n || !sync_rst_n)
    decided_valid && !decided_hit && !decided_fresh |-> apply_idle && decided_slot == head
  );

  release_held : assert property (
    @(posedge clk) disable iff (!rst_n || !sync_rst_n)
    draining |-> release_references != '0
  );

  release_translated : assert property (
    @(posedge clk) disable iff (!rst_n || !sync_rst_n)
    draining |-> state[draining_slot] == READY || state[draining_slot] == FAULT
              || state[draining_slot] == AGED
  );

  named_hittable : assert property (
    @(posedge clk) disable iff (!rst_n || !sync_rst_n) (named & ~hittable) == '0
  );

endmodule
