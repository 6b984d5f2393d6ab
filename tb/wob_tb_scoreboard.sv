// ----------------------------------------------------------------------
// wob_tb_scoreboard.sv  Expected fabric writes, order and counters
// ----------------------------------------------------------------------

module wob_tb_scoreboard
  import wob_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rp_valid,
  input  logic         rp_ready,
  input  logic [511:0] rp_data,
  input  logic [63:0]  rp_be,
  input  logic [63:0]  rp_addr,
  input  logic [15:0]  rp_rid,
  input  logic [19:0]  rp_pasid,
  input  logic         rp_pasid_valid,
  input  logic         fab_valid,
  input  logic [45:0]  fab_addr,
  input  logic [511:0] fab_data,
  input  logic [63:0]  fab_be
);

  typedef struct {
    logic [36:0]  identity;
    logic [63:0]  addr;
    logic [45:0]  fab_addr;
    logic [511:0] data;
    logic [63:0]  be;
    int           stream;
    longint       order;
    bit           fault;
    longint       accepted;
  } expect_t;

  expect_t expected [int unsigned];
  bit      delivered [int unsigned];
  longint  next_order [STREAMS];
  longint  last_order [STREAMS];

  // Counters as the block should hold them, cleared with the block's
  longint writes_in   = 0;
  longint writes_out  = 0;
  longint fault_drops = 0;

  // Totals over the run, for the rate figures
  longint accept_count  = 0;
  longint deliver_count = 0;
  longint accept_cycle  [$];
  longint deliver_cycle [$];
  bit     keep_times    = 0;
  longint discarded     = 0;

  // Writes transferred at the first edge of a core reset, and discarded
  bit     taken_in_reset [int unsigned];

  // Latency probes: the write number and the edge of its fabric write
  int unsigned watch_id = 0;
  longint      watch_cycle = -1;

  int reset_edges = 0;

  function automatic int waiting_writes();
    int count;
    count = 0;
    foreach (expected[id]) if (!expected[id].fault) count++;
    return count;
  endfunction

  function automatic int faulting_writes();
    int count;
    count = 0;
    foreach (expected[id]) if (expected[id].fault) count++;
    return count;
  endfunction

  function automatic void clear_counters();
    writes_in   = 0;
    writes_out  = 0;
    fault_drops = 0;
  endfunction

  // Faulting writes count once the block has had time to drop them
  function automatic void settle_faults();
    int unsigned dropped [$];
    foreach (expected[id]) if (expected[id].fault) dropped.push_back(id);
    foreach (dropped[index]) expected.delete(dropped[index]);
    fault_drops += dropped.size();
  endfunction

  function automatic void list_waiting(int most);
    int shown;
    shown = 0;
    foreach (expected[id]) begin
      if (!expected[id].fault && shown < most) begin
        note($sformatf("  waiting write %0d stream %0d order %0d accepted at %0d, fabric address %h",
                       id, expected[id].stream, expected[id].order, expected[id].accepted,
                       expected[id].fab_addr));
        shown++;
      end
    end
  endfunction

  initial begin
    foreach (next_order[stream]) begin
      next_order[stream] = 0;
      last_order[stream] = -1;
    end
  end

  // A core reset discards every buffered write and counter
  always @(negedge rst_n) begin
    discarded += expected.num();
    expected.delete();
    clear_counters();
    reset_edges = 2;
  end

  always @(posedge clk) begin
    expect_t     write;
    int unsigned id;

    // A transfer at the first edge of a core reset is discarded with the
    // buffered writes, also when a short reset has already ended
    if (rp_valid && rp_ready && (!rst_n || reset_edges != 0)) begin
      id = rp_data[31:0];
      taken_in_reset[id] = 1'b1;
      discarded++;
    end

    // Root-port transfer
    if (rp_valid && rp_ready && rst_n && reset_edges == 0) begin
      write.identity = canonical({rp_pasid_valid, rp_pasid, rp_rid});
      write.addr     = rp_addr;
      write.fab_addr = fabric_address(write.identity, rp_addr);
      write.data     = rp_data;
      write.be       = rp_be;
      write.stream   = int'(stream_of(write.identity));
      write.order    = next_order[write.stream];
      write.fault    = fault_of(write.identity, rp_addr[63:12]);
      write.accepted = cycle;
      next_order[write.stream]++;
      id = rp_data[31:0];
      if (expected.exists(id) || delivered.exists(id) || taken_in_reset.exists(id)) begin
        fail($sformatf("scoreboard: write %0d transferred twice", id));
      end
      expected[id] = write;
      writes_in++;
      accept_count++;
      if (keep_times) accept_cycle.push_back(cycle);
    end

    // Fabric write, void at the two edges after the reset asserted
    if (fab_valid && rst_n && reset_edges == 0) begin
      id = fab_data[31:0];
      deliver_count++;
      if (keep_times) deliver_cycle.push_back(cycle);
      if (id == watch_id) watch_cycle = cycle;
      if (!expected.exists(id)) begin
        if (delivered.exists(id)) fail($sformatf("scoreboard: write %0d delivered twice, address %h", id, fab_addr));
        else if (taken_in_reset.exists(id)) begin
          fail($sformatf("scoreboard: write %0d, taken at the first edge of a core reset, reached the fabric", id));
        end else fail($sformatf("scoreboard: fabric write %h names no waiting write (%0d)", fab_addr, id));
      end else begin
        write = expected[id];
        if (write.fault) begin
          fail($sformatf("scoreboard: write %0d to faulting page %h of stream %0d reached the fabric",
                         id, write.addr[63:12], write.stream));
        end
        if (fab_addr !== write.fab_addr) begin
          fail($sformatf("scoreboard: write %0d of stream %0d (vpn %h line %0d) at %h, expected %h",
                         id, write.stream, write.addr[63:12], write.addr[11:6], fab_addr, write.fab_addr));
        end
        if (fab_data !== write.data) fail($sformatf("scoreboard: write %0d data differs", id));
        if (fab_be !== write.be) fail($sformatf("scoreboard: write %0d byte enables %h, expected %h", id, fab_be, write.be));
        if (write.order <= last_order[write.stream]) begin
          fail($sformatf("scoreboard: stream %0d write %0d (order %0d) after order %0d",
                         write.stream, id, write.order, last_order[write.stream]));
        end
        last_order[write.stream] = write.order;
        expected.delete(id);
        delivered[id] = 1'b1;
        writes_out++;
      end
    end
    if (reset_edges != 0) reset_edges--;
  end

endmodule
