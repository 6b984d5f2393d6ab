// ----------------------------------------------------------------------
// wob_slice_advert.sv  Count of writes drainable without wakeups
// ----------------------------------------------------------------------

module wob_slice_advert
  import wob_pkg::*;
#(
  parameter int COUNT_BITS = $clog2(WINDOW + 1)
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [SLICE_STREAMS*WINDOW-1:0] ready,
  output logic [COUNT_BITS-1:0]           count
);

  localparam int LEVELS = $clog2(SLICE_STREAMS);

  // Counts are thermometer codes saturating at WINDOW: bit k is set when
  // the count is at least k+1. Each stream counts the ready run from its
  // head, and a balanced tree of saturating adders sums the streams.
  typedef logic [WINDOW-1:0] run_t;

  function automatic run_t saturating_add(input run_t a, input run_t b);
    run_t sum;
    for (int k = 0; k < WINDOW; k++) begin
      sum[k] = a[k] | b[k];
      for (int i = 0; i < k; i++) begin
        sum[k] = sum[k] | (a[i] & b[k-1-i]);
      end
    end
    return sum;
  endfunction

  function automatic logic [COUNT_BITS-1:0] run_length(input run_t run);
    logic [COUNT_BITS-1:0] length;
    length = '0;
    for (int k = 0; k < WINDOW; k++) begin
      if (run[k]) begin
        length = COUNT_BITS'(k + 1);
      end
    end
    return length;
  endfunction

  run_t node [LEVELS+1][SLICE_STREAMS];
  run_t total;

  // Ready run of each stream
  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int index = 0; index < SLICE_STREAMS; index++) begin
        node[level][index] = '0;
      end
    end

    for (int stream = 0; stream < SLICE_STREAMS; stream++) begin
      node[0][stream][0] = ready[stream*WINDOW];
      for (int k = 1; k < WINDOW; k++) begin
        node[0][stream][k] = node[0][stream][k-1] & ready[stream*WINDOW+k];
      end
    end

    // Adder tree
    for (int level = 1; level <= LEVELS; level++) begin
      for (int index = 0; index < SLICE_STREAMS >> level; index++) begin
        node[level][index] = saturating_add(node[level-1][2*index], node[level-1][2*index+1]);
      end
    end
  end

  assign total = node[LEVELS][0];

  // Advertisement register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= run_length(total);
    end
  end

endmodule
