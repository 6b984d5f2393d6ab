// ----------------------------------------------------------------------
// wob_tb_root_port.sv  Root-port write source for the testbench
// ----------------------------------------------------------------------

module wob_tb_root_port
  import wob_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rp_ready,
  output logic         rp_valid,
  output logic [511:0] rp_data,
  output logic [63:0]  rp_be,
  output logic [63:0]  rp_addr,
  output logic [15:0]  rp_rid,
  output logic [19:0]  rp_pasid,
  output logic         rp_pasid_valid
);

  typedef struct {
    int unsigned id;
    logic [36:0] identity;
    logic [19:0] wire_pasid;
    logic [63:0] addr;
    longint      not_before;
  } write_t;

  write_t queue [$];

  int unsigned next_id       = 1;
  int          rate_permille = 1000;
  bit          wiggle        = 0;
  bit          pasid_junk    = 1;
  longint      accepted      = 0;
  longint      last_accept_cycle = -1;
  int unsigned last_accept_id    = 0;
  longint      accept_at [int unsigned];

  // Drawn from a hash, so that the tests' own random draws stay as they were
  function automatic logic [19:0] junk(longint seed);
    logic [63:0] hash;
    hash = mix64(64'(seed) ^ 64'h7A5C_0000_0000_0000);
    return hash[19:0];
  endfunction

  // Queueing. A write without a PASID carries random PASID bits unless the
  // test names them, and is kept under its identity with a PASID of 0.
  function automatic int unsigned push_wire(logic [36:0] identity, logic [19:0] wire_pasid, logic [63:0] addr,
                                            longint not_before = 0);
    write_t write;
    write.id         = next_id;
    write.identity   = canonical(identity);
    write.wire_pasid = identity[36] ? identity[35:16] : wire_pasid;
    write.addr       = addr;
    write.not_before = not_before;
    next_id++;
    queue.push_back(write);
    return write.id;
  endfunction

  function automatic int unsigned push(logic [36:0] identity, logic [63:0] addr, longint not_before = 0);
    return push_wire(identity, pasid_junk ? junk(next_id) : 20'h0, addr, not_before);
  endfunction

  function automatic int pending();
    return queue.size();
  endfunction

  function automatic void clear();
    queue.delete();
  endfunction

  task automatic wait_empty(longint limit);
    longint start;
    start = cycle;
    while (queue.size() != 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("root port: %0d writes still queued after %0d cycles, rp_ready %b",
                       queue.size(), limit, rp_ready));
        queue.delete();
      end
    end
  endtask

  // Offer
  task automatic drive_head();
    write_t head;
    head = queue[0];
    rp_valid       <= 1'b1;
    rp_data        <= data_of(head.id);
    rp_be          <= be_of(head.id);
    rp_addr        <= head.addr;
    rp_rid         <= head.identity[15:0];
    rp_pasid       <= head.wire_pasid;
    rp_pasid_valid <= head.identity[36];
  endtask

  initial begin
    int setting;
    if ($value$plusargs("pasid_junk=%d", setting)) pasid_junk = setting != 0;
    rp_valid       = 1'b0;
    rp_data        = '0;
    rp_be          = '0;
    rp_addr        = '0;
    rp_rid         = '0;
    rp_pasid       = '0;
    rp_pasid_valid = 1'b0;
  end

  always @(posedge clk) begin
    bit offered;
    offered = rp_valid;

    if (rp_valid && rp_ready && queue.size() != 0) begin
      last_accept_cycle = cycle;
      last_accept_id    = queue[0].id;
      accept_at[queue[0].id] = cycle;
      accepted++;
      void'(queue.pop_front());
      offered = 1'b0;
    end

    // A write once offered stays offered until it is taken
    if (queue.size() != 0 && queue[0].not_before <= cycle + 1 &&
        (offered || $urandom_range(999) < rate_permille)) begin
      drive_head();
    end else begin
      rp_valid       <= 1'b0;
      rp_data        <= '0;
      rp_addr        <= '0;
      rp_pasid_valid <= 1'b0;
      rp_pasid       <= pasid_junk ? junk(cycle) : 20'h0;
    end
  end

  // Pulse the valid between edges to show that rp_ready does not follow it
  always @(negedge clk) begin
    if (wiggle) begin
      #(0.05);
      rp_valid = !rp_valid;
      #(0.1);
      rp_valid = !rp_valid;
    end
  end

endmodule
