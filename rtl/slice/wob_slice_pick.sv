// ----------------------------------------------------------------------
// wob_slice_pick.sv  Round-robin choice of the next stream to drain
// ----------------------------------------------------------------------

module wob_slice_pick
  import wob_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     grant,
  input  logic [SLICE_STREAMS-1:0] head_ready,
  input  logic [SLICE_STREAMS-1:0] second_ready,
  output logic [SLICE_STREAMS-1:0] choice,
  output logic                     choice_valid,
  output logic [SLICE_STREAMS-1:0] next_choice
);

  // The choice is made one cycle ahead of its grant, from the registered
  // ready bits with this cycle's pop applied, so a stream popped now offers
  // its second entry. Wakeups and appends of this cycle count one cycle
  // later, which never leaves a granted slice without a choice. Both
  // outcomes of the grant are worked out in parallel to keep the grant
  // register off the front of the path.
  typedef struct packed {
    logic [SLICE_STREAMS-1:0] choice;
    logic [SLICE_STREAMS-1:0] after;
  } pick_t;

  logic [SLICE_STREAMS-1:0] choice_after;
  logic [SLICE_STREAMS-1:0] popped_after;
  logic [SLICE_STREAMS-1:0] popped_request;
  pick_t                    popped_pick;
  pick_t                    held_pick;
  logic [SLICE_STREAMS-1:0] next_after;
  logic                     next_valid;

  // Bit i is set when a bit below i is set
  function automatic logic [SLICE_STREAMS-1:0] below(input logic [SLICE_STREAMS-1:0] bits);
    logic [SLICE_STREAMS-1:0] result;
    result = bits << 1;
    for (int step = 1; step < SLICE_STREAMS; step *= 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  // First request after the mask, else the first request
  function automatic pick_t round_robin(input logic [SLICE_STREAMS-1:0] request,
                                        input logic [SLICE_STREAMS-1:0] mask);
    logic [SLICE_STREAMS-1:0] high;
    logic [SLICE_STREAMS-1:0] high_below;
    logic [SLICE_STREAMS-1:0] request_below;
    pick_t                    pick;
    high          = request & mask;
    high_below    = below(high);
    request_below = below(request);
    if (high != '0) begin
      pick.choice = high & ~high_below;
      pick.after  = high_below;
    end else begin
      pick.choice = request & ~request_below;
      pick.after  = request_below;
    end
    return pick;
  endfunction

  // Current choice popped at this edge
  assign popped_request = (choice & second_ready) | (~choice & head_ready);
  assign popped_pick    = round_robin(popped_request, choice_after);

  // No pop at this edge
  assign held_pick = round_robin(head_ready, popped_after);

  assign next_choice = grant ? popped_pick.choice : held_pick.choice;
  assign next_after  = grant ? popped_pick.after : held_pick.after;
  assign next_valid  = grant ? popped_request != '0 : head_ready != '0;

  // Choice registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice       <= '0;
      choice_valid <= 1'b0;
      choice_after <= '0;
      popped_after <= '0;
    end else begin
      choice       <= next_choice;
      choice_valid <= next_valid;
      choice_after <= next_after;
      if (grant) begin
        popped_after <= choice_after;
      end
    end
  end

endmodule
