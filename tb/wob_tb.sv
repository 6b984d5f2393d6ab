// ----------------------------------------------------------------------
// wob_tb.sv  Self-checking top-level testbench of the ordering buffer
// ----------------------------------------------------------------------

module wob_tb;

  import wob_tb_pkg::*;

  // ====================================================================
  // Clocks and resets
  // ====================================================================

  localparam real REG_PERIOD_NS = 5.0;
  localparam real REG_PHASE_NS  = 1.37;

  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n;
  logic reg_rst_n;

  // One test, or several separated by commas that run in turn
  string test_name = "workload";
  string tests [$];
  int    seed      = 1;
  real   watchdog_ns = 0.0;

  function automatic real watchdog_of(string name);
    case (name)
      "sweep", "protocol": return 100000.0;
      "registers":         return 120000.0;
      default:             return 60000.0;
    endcase
  endfunction

  initial begin
    int first;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    void'($urandom(seed));
    first = 0;
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        tests.push_back(test_name.substr(first, index - 1));
        first = index + 1;
      end
    end
    foreach (tests[index]) watchdog_ns += watchdog_of(tests[index]);
  end

  initial begin
    #(0.001);
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = !reg_clk;
  end

  always @(negedge clk) cycle++;

  // ====================================================================
  // Design and its neighbors
  // ====================================================================

  logic         rp_valid;
  logic         rp_ready;
  logic [511:0] rp_data;
  logic [63:0]  rp_be;
  logic [63:0]  rp_addr;
  logic [15:0]  rp_rid;
  logic [19:0]  rp_pasid;
  logic         rp_pasid_valid;
  logic         iommu_req_valid;
  logic         iommu_req_ready;
  logic [6:0]   iommu_req_tag;
  logic [51:0]  iommu_req_vpn;
  logic [15:0]  iommu_req_rid;
  logic [19:0]  iommu_req_pasid;
  logic         iommu_req_pasid_valid;
  logic         iommu_rsp_valid;
  logic         iommu_rsp_ready;
  logic [6:0]   iommu_rsp_tag;
  logic [39:0]  iommu_rsp_ppn;
  logic         iommu_rsp_fault;
  logic         fab_valid;
  logic [45:0]  fab_addr;
  logic [511:0] fab_data;
  logic [63:0]  fab_be;
  logic         fab_credit;
  logic         csr_req;
  logic         csr_write;
  logic [7:0]   csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in   = '0;
  logic [8:0]   scan_out;

  wob dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .reg_clk               (reg_clk),
    .reg_rst_n             (reg_rst_n),
    .rp_valid              (rp_valid),
    .rp_ready              (rp_ready),
    .rp_data               (rp_data),
    .rp_be                 (rp_be),
    .rp_addr               (rp_addr),
    .rp_rid                (rp_rid),
    .rp_pasid              (rp_pasid),
    .rp_pasid_valid        (rp_pasid_valid),
    .iommu_req_valid       (iommu_req_valid),
    .iommu_req_ready       (iommu_req_ready),
    .iommu_req_tag         (iommu_req_tag),
    .iommu_req_vpn         (iommu_req_vpn),
    .iommu_req_rid         (iommu_req_rid),
    .iommu_req_pasid       (iommu_req_pasid),
    .iommu_req_pasid_valid (iommu_req_pasid_valid),
    .iommu_rsp_valid       (iommu_rsp_valid),
    .iommu_rsp_ready       (iommu_rsp_ready),
    .iommu_rsp_tag         (iommu_rsp_tag),
    .iommu_rsp_ppn         (iommu_rsp_ppn),
    .iommu_rsp_fault       (iommu_rsp_fault),
    .fab_valid             (fab_valid),
    .fab_addr              (fab_addr),
    .fab_data              (fab_data),
    .fab_be                (fab_be),
    .fab_credit            (fab_credit),
    .csr_req               (csr_req),
    .csr_write             (csr_write),
    .csr_addr              (csr_addr),
    .csr_wdata             (csr_wdata),
    .csr_ack               (csr_ack),
    .csr_rdata             (csr_rdata),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  wob_tb_root_port u_root_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .rp_ready       (rp_ready),
    .rp_valid       (rp_valid),
    .rp_data        (rp_data),
    .rp_be          (rp_be),
    .rp_addr        (rp_addr),
    .rp_rid         (rp_rid),
    .rp_pasid       (rp_pasid),
    .rp_pasid_valid (rp_pasid_valid)
  );

  wob_tb_iommu u_iommu (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .iommu_req_valid       (iommu_req_valid),
    .iommu_req_ready       (iommu_req_ready),
    .iommu_req_tag         (iommu_req_tag),
    .iommu_req_vpn         (iommu_req_vpn),
    .iommu_req_rid         (iommu_req_rid),
    .iommu_req_pasid       (iommu_req_pasid),
    .iommu_req_pasid_valid (iommu_req_pasid_valid),
    .iommu_rsp_valid       (iommu_rsp_valid),
    .iommu_rsp_ready       (iommu_rsp_ready),
    .iommu_rsp_tag         (iommu_rsp_tag),
    .iommu_rsp_ppn         (iommu_rsp_ppn),
    .iommu_rsp_fault       (iommu_rsp_fault)
  );

  wob_tb_fabric u_fabric (
    .clk         (clk),
    .rst_n       (rst_n),
    .block_ready (iommu_rsp_ready),
    .fab_valid   (fab_valid),
    .fab_addr    (fab_addr),
    .fab_data    (fab_data),
    .fab_be      (fab_be),
    .fab_credit  (fab_credit)
  );

  wob_tb_register_port u_register_port (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .csr_req   (csr_req),
    .csr_write (csr_write),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata)
  );

  wob_tb_scoreboard u_scoreboard (
    .clk            (clk),
    .rst_n          (rst_n),
    .rp_valid       (rp_valid),
    .rp_ready       (rp_ready),
    .rp_data        (rp_data),
    .rp_be          (rp_be),
    .rp_addr        (rp_addr),
    .rp_rid         (rp_rid),
    .rp_pasid       (rp_pasid),
    .rp_pasid_valid (rp_pasid_valid),
    .fab_valid      (fab_valid),
    .fab_addr       (fab_addr),
    .fab_data       (fab_data),
    .fab_be         (fab_be)
  );

  wob_tb_port_checks u_port_checks (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .reg_clk               (reg_clk),
    .reg_rst_n             (reg_rst_n),
    .rp_valid              (rp_valid),
    .rp_ready              (rp_ready),
    .iommu_req_valid       (iommu_req_valid),
    .iommu_req_ready       (iommu_req_ready),
    .iommu_req_tag         (iommu_req_tag),
    .iommu_req_vpn         (iommu_req_vpn),
    .iommu_req_rid         (iommu_req_rid),
    .iommu_req_pasid       (iommu_req_pasid),
    .iommu_req_pasid_valid (iommu_req_pasid_valid),
    .iommu_rsp_valid       (iommu_rsp_valid),
    .iommu_rsp_ready       (iommu_rsp_ready),
    .fab_valid             (fab_valid),
    .fab_addr              (fab_addr),
    .fab_be                (fab_be),
    .csr_req               (csr_req),
    .csr_ack               (csr_ack),
    .csr_rdata             (csr_rdata)
  );

  // ====================================================================
  // Common steps
  // ====================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) @(posedge clk);
  endtask

  // Both resets asserted at power-up and released at odd times. Each reset
  // starts high and falls before the first clock edge, so the synchronizers
  // see a falling edge whatever state they power up in.
  task automatic start_up();
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    #(period_ns * 0.1);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(12);
    #(period_ns * 0.31);
    reg_rst_n = 1'b1;
    wait_cycles(3);
    #(period_ns * 0.43);
    rst_n = 1'b1;
    wait_ready(200);
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (rp_ready !== 1'b1 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (rp_ready !== 1'b1) fail($sformatf("rp_ready not 1 within %0d cycles of the core reset", limit));
  endtask

  // Asserts the core reset now and checks the first edge after it. A write
  // offered while rp_ready is 1 is taken at that edge, and then discarded.
  task automatic assert_core_reset();
    longint      taken;
    bit          offered;
    int unsigned head;
    taken   = u_root_port.accepted;
    offered = rp_valid === 1'b1 && rp_ready === 1'b1;
    head    = u_root_port.pending() != 0 ? u_root_port.queue[0].id : 0;
    rst_n   = 1'b0;
    note($sformatf("core reset asserted, write offered %b, rp_ready %b", rp_valid, rp_ready));
    @(posedge clk);
    @(negedge clk);
    if (offered && u_root_port.accepted != taken + 1) begin
      fail($sformatf("write %0d offered with rp_ready at 1 as the core reset asserted was not taken at the next edge",
                     head));
    end
    if (!offered && u_root_port.accepted != taken) begin
      fail("a write was taken at the first edge of the core reset with rp_ready at 0 as it asserted");
    end
    if (offered && u_root_port.accepted == taken + 1 && !u_scoreboard.taken_in_reset.exists(head)) begin
      fail($sformatf("write %0d taken at the first edge of the core reset is not marked as discarded", head));
    end
    if (rp_ready !== 1'b0) fail($sformatf("rp_ready is %b after the first edge of the core reset", rp_ready));
  endtask

  // Core reset alone, asserted and released away from the clock edges
  task automatic core_reset(int cycles);
    @(posedge clk);
    #(period_ns * 0.37);
    assert_core_reset();
    wait_cycles(cycles - 1);
    #(period_ns * 0.61);
    rst_n = 1'b1;
    note("core reset released");
  endtask

  task automatic register_reset(real nanoseconds);
    reg_rst_n = 1'b0;
    #(nanoseconds);
    reg_rst_n = 1'b1;
  endtask

  // Everything accepted has left, every response has come and every
  // credit is back with the block
  function automatic bit quiet();
    return u_root_port.pending() == 0 && u_scoreboard.waiting_writes() == 0 &&
           u_iommu.outstanding() == 0 && !u_iommu.presenting && u_fabric.credits_outside() == 0;
  endfunction

  task automatic wait_quiet(longint limit, string step);
    longint start;
    start = cycle;
    while (!quiet() && cycle - start < limit) @(posedge clk);
    if (!quiet()) begin
      fail($sformatf("%s: not drained after %0d cycles: %0d queued, %0d writes waiting, %0d requests waiting, %0d credits outside",
                     step, limit, u_root_port.pending(), u_scoreboard.waiting_writes(),
                     u_iommu.outstanding(), u_fabric.credits_outside()));
      u_scoreboard.list_waiting(8);
      u_root_port.clear();
    end
    wait_cycles(40);
    u_scoreboard.settle_faults();
  endtask

  // Counters and status against the bench's own count
  task automatic check_counters(string step);
    logic [31:0] value;
    u_register_port.expect_value(REG_WRITES_IN, 32'(u_scoreboard.writes_in), {step, " WRITES_IN"});
    u_register_port.expect_value(REG_WRITES_OUT, 32'(u_scoreboard.writes_out), {step, " WRITES_OUT"});
    u_register_port.expect_value(REG_FAULT_DROPS, 32'(u_scoreboard.fault_drops), {step, " FAULT_DROPS"});
    u_register_port.expect_value(REG_STRAY_RESPONSES, 32'(u_iommu.strays), {step, " STRAY_RESPONSES"});
    u_register_port.expect_value(REG_IOMMU_REQUESTS, 32'(u_iommu.requests), {step, " IOMMU_REQUESTS"});
    u_register_port.read(REG_STATUS, value);
    if (value[7:0] !== 8'(u_fabric.capacity)) begin
      fail($sformatf("%s STATUS: %0d credits held when quiet, expected %0d", step, value[7:0], u_fabric.capacity));
    end
    if (value[15:8] !== 8'(SLOTS)) begin
      fail($sformatf("%s STATUS: %0d free or idle slots when quiet, expected %0d", step, value[15:8], SLOTS));
    end
  endtask

  // Identities spread over the slices, each with a stream of its own
  logic [36:0] identities [$];

  function automatic void pick_identities(int count, int slice_mask, int start);
    bit used [STREAMS];
    int rid;
    int pick;
    logic [36:0] identity;
    logic [6:0]  stream;
    identities.delete();
    rid  = start;
    pick = 0;
    while (identities.size() < count && rid < start + 200000) begin
      identity = make_identity(rid[0], 20'(rid * 7 + 3), 16'(rid));
      stream   = stream_of(identity);
      if (!used[stream] && slice_mask[stream[1:0]]) begin
        used[stream] = 1'b1;
        identities.push_back(identity);
      end
      rid++;
    end
    if (identities.size() < count) fail("could not pick the identities");
  endfunction

  function automatic logic [63:0] address(logic [51:0] vpn, int line);
    return {vpn, 6'(line), 6'h15};
  endfunction

  // ====================================================================
  // Test: sustained random traffic, the power workload
  // ====================================================================

  task automatic test_workload();
    int          writes;
    logic [51:0] page [$];
    int          which;
    longint      first;
    longint      last;
    longint      start_cycle;
    real         ingress;
    real         egress;

    writes = 6000;
    u_iommu.latency_min = 1;
    u_iommu.latency_max = 60;
    u_fabric.capacity   = 64;
    fault_permille      = 0;
    pick_identities(32, 4'hF, 100 + seed * 977);
    foreach (identities[index]) page.push_back(52'(64'h1_0000 + index * 4096 + seed));
    u_scoreboard.keep_times = 1;

    // Warm every stream's page, then the steady run
    foreach (identities[index]) void'(u_root_port.push(identities[index], address(page[index], 0)));
    wait_quiet(4000, "workload warm-up");
    start_cycle = cycle;
    u_scoreboard.accept_cycle.delete();
    u_scoreboard.deliver_cycle.delete();
    for (int count = 0; count < writes; count++) begin
      which = $urandom_range(identities.size() - 1);
      if ($urandom_range(99) == 0) page[which] = page[which] + 1;
      void'(u_root_port.push(identities[which], address(page[which], $urandom_range(63))));
    end

    // Hold the fabric briefly so that a backlog absorbs the stalls of
    // streams that miss; without one every miss costs an egress cycle.
    u_fabric.stall = 1;
    wait_cycles(100);
    u_fabric.stall = 0;
    wait_quiet(40000, "workload");

    // Rate over the middle 80% of the writes
    if (u_scoreboard.accept_cycle.size() == writes && u_scoreboard.deliver_cycle.size() == writes) begin
      first   = u_scoreboard.accept_cycle[writes / 10];
      last    = u_scoreboard.accept_cycle[writes * 9 / 10];
      ingress = gbps(writes * 8 / 10, real'(last - first) * period_ns);
      first   = u_scoreboard.deliver_cycle[writes / 10];
      last    = u_scoreboard.deliver_cycle[writes * 9 / 10];
      egress  = gbps(writes * 8 / 10, real'(last - first) * period_ns);
      $display("FIGURE ingress_gbps %.2f", ingress);
      $display("FIGURE egress_gbps %.2f", egress);
      $display("FIGURE cycles %0d", cycle - start_cycle);
    end else begin
      fail($sformatf("workload: %0d writes in and %0d out of %0d", u_scoreboard.accept_cycle.size(),
                     u_scoreboard.deliver_cycle.size(), writes));
    end
    check_counters("workload");
  endtask

  // ====================================================================
  // Test: response-to-fabric latency without contention
  // ====================================================================

  task automatic test_latency();
    int unsigned first_id;
    int          tag;
    longint      respond;
    longint      latency;
    longint      worst;
    logic [51:0] vpn;

    worst = 0;
    u_iommu.hold = 1;
    pick_identities(8, 4'hF, 4000);
    foreach (identities[index]) begin
      vpn = 52'h2_0000 + 52'(index);
      first_id = u_root_port.push(identities[index], address(vpn, 3));
      if (index % 2 == 1) begin
        void'(u_root_port.push(identities[index], address(vpn, 4)));
        void'(u_root_port.push(identities[index], address(vpn, 5)));
      end
      wait_cycles(40);
      if (u_iommu.outstanding() != 1) begin
        fail($sformatf("latency: %0d requests waiting after one miss", u_iommu.outstanding()));
        break;
      end
      tag = u_iommu.last_request_tag;
      u_scoreboard.watch_id    = first_id;
      u_scoreboard.watch_cycle = -1;
      respond = cycle + 3;
      u_iommu.respond_at(tag, respond);
      wait_cycles(60);
      if (u_iommu.last_response_cycle != respond) begin
        fail($sformatf("latency: response left at %0d, not %0d", u_iommu.last_response_cycle, respond));
      end
      if (u_scoreboard.watch_cycle < 0) begin
        fail($sformatf("latency: write %0d not on the fabric 57 cycles after its response", first_id));
        break;
      end
      latency = u_scoreboard.watch_cycle - respond;
      note($sformatf("latency: slice %0d, %0d cycles", stream_of(identities[index]) % 4, latency));
      if (latency > worst) worst = latency;
      wait_quiet(200, "latency");
    end
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > 10) fail($sformatf("latency: %0d cycles from response to fabric, more than 10", worst));
    u_iommu.hold = 0;
    check_counters("latency");
  endtask

  // ====================================================================
  // Test: one stream of one slice back to back
  // ====================================================================

  task automatic test_one_stream();
    int     writes;
    int     gaps;
    longint first;
    longint last;
    logic [36:0] identity;

    writes = 2000;
    u_fabric.capacity = 64;
    for (int slice = 0; slice < 4; slice += 3) begin
      pick_identities(1, 1 << slice, 7000 + slice * 100);
      identity = identities[0];
      void'(u_root_port.push(identity, address(52'h3_0000 + 52'(slice), 0)));
      wait_quiet(400, "one stream warm-up");

      u_scoreboard.keep_times = 1;
      u_scoreboard.accept_cycle.delete();
      u_scoreboard.deliver_cycle.delete();
      for (int count = 0; count < writes; count++) begin
        void'(u_root_port.push(identity, address(52'h3_0000 + 52'(slice), count % 64)));
      end
      wait_quiet(6000, "one stream");
      u_scoreboard.keep_times = 0;

      if (u_scoreboard.deliver_cycle.size() != writes) begin
        fail($sformatf("one stream: %0d of %0d writes delivered", u_scoreboard.deliver_cycle.size(), writes));
        continue;
      end
      gaps = 0;
      for (int index = 100; index < writes - 100; index++) begin
        if (u_scoreboard.accept_cycle[index] != u_scoreboard.accept_cycle[index - 1] + 1) gaps++;
        if (u_scoreboard.deliver_cycle[index] != u_scoreboard.deliver_cycle[index - 1] + 1) gaps++;
      end
      first = u_scoreboard.deliver_cycle[100];
      last  = u_scoreboard.deliver_cycle[writes - 100];
      $display("FIGURE single_stream_egress_gbps %.2f",
               gbps(writes - 200, real'(last - first) * period_ns));
      if (gaps != 0) begin
        fail($sformatf("one stream in slice %0d: %0d idle cycles in the steady window", slice, gaps));
      end
    end
    check_counters("one stream");
  endtask

  // ====================================================================
  // Test: slots recycled under a backlog
  // ====================================================================

  task automatic test_recycle();
    int          writes;
    int          which;
    logic [51:0] page [$];
    int          first_tags [int];

    writes = 1600;
    u_iommu.latency_min = 100;
    u_iommu.latency_max = 300;
    pick_identities(8, 4'hF, 9000);
    foreach (identities[index]) page.push_back(52'h4_0000 + 52'(index * 65536));
    for (int count = 0; count < writes; count++) begin
      which = count % identities.size();
      if ((count / identities.size()) % 2 == 0) page[which] = page[which] + 1;
      void'(u_root_port.push(identities[which], address(page[which], count % 64)));
    end
    wait_quiet(60000, "recycle");

    // Never-used slots first, then every slot reused
    if (u_iommu.tag_order.size() < SLOTS) begin
      fail($sformatf("recycle: only %0d requests", u_iommu.tag_order.size()));
    end else begin
      for (int index = 0; index < SLOTS; index++) first_tags[u_iommu.tag_order[index]] = 1;
      if (first_tags.num() != SLOTS) begin
        fail($sformatf("recycle: the first %0d requests used %0d distinct slots", SLOTS, first_tags.num()));
      end
    end
    foreach (u_iommu.tag_uses[tag]) begin
      if (u_iommu.tag_uses[tag] < 2) fail($sformatf("recycle: slot %0d used %0d times", tag, u_iommu.tag_uses[tag]));
    end
    note($sformatf("recycle: %0d requests for %0d writes", u_iommu.requests, writes));
    check_counters("recycle");
  endtask

  // ====================================================================
  // Test: a response at each offset around a hit on its slot
  // ====================================================================

  task automatic test_race();
    int          tag;
    longint      start;
    longint      requests;
    int unsigned hit_id;
    logic [51:0] vpn;
    logic [36:0] identity;

    pick_identities(28, 4'hF, 11000);
    u_iommu.hold = 1;
    for (int offset = -3; offset <= 10; offset++) begin
      for (int follow = 0; follow < 2; follow++) begin
        identity = identities[(offset + 3) * 2 + follow];
        vpn      = 52'h5_0000 + 52'((offset + 3) * 2 + follow);
        requests = u_iommu.requests;
        void'(u_root_port.push(identity, address(vpn, 0)));
        wait_cycles(30);
        if (u_iommu.requests != requests + 1) begin
          fail($sformatf("race offset %0d: no request for the first write", offset));
          continue;
        end
        tag = u_iommu.last_request_tag;

        // The hit is offered at start; a second one follows it when asked
        start  = cycle + 10;
        hit_id = u_root_port.push(identity, address(vpn, 1), start);
        if (follow) void'(u_root_port.push(identity, address(vpn, 2), start + 1));
        u_iommu.respond_at(tag, start + offset);
        wait_cycles(20);
        if (!u_root_port.accept_at.exists(hit_id) || u_root_port.accept_at[hit_id] != start) begin
          fail($sformatf("race offset %0d: the hit was not taken at edge %0d", offset, start));
        end
        wait_quiet(300, $sformatf("race offset %0d follow %0d", offset, follow));
        if (u_iommu.requests != requests + 1) begin
          fail($sformatf("race offset %0d: %0d requests for one page", offset, u_iommu.requests - requests));
        end
      end
    end
    u_iommu.hold = 0;

    // Responses in the cycle after their request
    u_iommu.latency_min = 1;
    u_iommu.latency_max = 1;
    foreach (identities[index]) begin
      void'(u_root_port.push(identities[index], address(52'h5_1000 + 52'(index), 0)));
      void'(u_root_port.push(identities[index], address(52'h5_1000 + 52'(index), 1)));
    end
    wait_quiet(2000, "race latency 1");
    check_counters("race");
  endtask

  // ====================================================================
  // Test: back-pressure on every port
  // ====================================================================

  task automatic test_backpressure();
    logic [31:0] status;
    longint      requests;
    bit          fell;

    pick_identities(16, 4'hF, 13000);

    // IOMMU rarely ready, rp_valid pulsed between edges
    u_root_port.wiggle = 1;
    u_iommu.ready_permille = 100;
    for (int count = 0; count < 600; count++) begin
      void'(u_root_port.push(identities[count % 16], address(52'h6_0000 + 52'(count / 16), count % 64)));
    end
    wait_quiet(20000, "backpressure iommu");
    u_iommu.ready_permille = 1000;
    u_root_port.wiggle = 0;

    // Fabric stopped: credits run out and the slices fill
    u_fabric.stall = 1;
    fell = 0;
    for (int count = 0; count < 1200; count++) begin
      void'(u_root_port.push(identities[count % 4], address(52'h6_1000 + 52'(count % 4), count % 64)));
    end
    for (int step = 0; step < 3000; step++) begin
      @(posedge clk);
      if (rp_ready === 1'b0) fell = 1;
    end
    if (!fell) fail("backpressure: rp_ready never fell with the fabric stopped");
    if (u_root_port.pending() == 0) fail("backpressure: every write taken with the fabric stopped");
    u_register_port.read(REG_STATUS, status);
    if (status[7:0] !== 8'd0) fail($sformatf("backpressure: STATUS shows %0d credits with none returned", status[7:0]));
    u_fabric.stall = 0;
    wait_quiet(20000, "backpressure fabric");

    // Every slot waiting for a response
    u_iommu.hold = 1;
    requests = u_iommu.requests;
    for (int count = 0; count < 200; count++) begin
      void'(u_root_port.push(identities[count % 16], address(52'h6_2000 + 52'(count), 0)));
    end
    wait_cycles(800);
    if (u_iommu.outstanding() != SLOTS) begin
      fail($sformatf("backpressure: %0d requests waiting with every slot taken", u_iommu.outstanding()));
    end
    u_register_port.read(REG_STATUS, status);
    if (status[15:8] !== 8'd0) fail($sformatf("backpressure: STATUS shows %0d free slots, expected 0", status[15:8]));
    u_iommu.release_all();
    wait_quiet(20000, "backpressure slots");
    if (u_iommu.requests - requests != 200) begin
      fail($sformatf("backpressure: %0d requests for 200 pages", u_iommu.requests - requests));
    end
    check_counters("backpressure");
  endtask

  // ====================================================================
  // Test: a directed case and the reference model's results
  // ====================================================================

  localparam int CASE_WORDS = 4096;
  localparam int CASE_BITS  = 768;

  localparam logic [7:0] CASE_WRITE     = 8'h01;
  localparam logic [7:0] CASE_STRAY     = 8'h02;
  localparam logic [7:0] CASE_AGE_LIMIT = 8'h03;
  localparam logic [7:0] CASE_LATENCY   = 8'h04;
  localparam logic [7:0] CASE_FAULT     = 8'h05;
  localparam logic [7:0] CASE_FINISH    = 8'h06;
  localparam logic [7:0] CASE_FABRIC    = 8'h10;
  localparam logic [7:0] CASE_COUNTER   = 8'h11;
  localparam logic [7:0] CASE_END       = 8'hFF;

  logic [CASE_BITS-1:0] case_memory [0:CASE_WORDS-1];

  typedef struct {
    logic [45:0]  addr;
    logic [511:0] data;
    logic [63:0]  be;
  } fabric_write_t;

  fabric_write_t fabric_log [$];
  bit            logging = 0;

  always @(posedge clk) begin
    if (logging && rst_n && fab_valid) fabric_log.push_back('{addr: fab_addr, data: fab_data, be: fab_be});
  end

  task automatic replay_case(string name);
    string        file;
    logic [7:0]   kind;
    logic [39:0]  time_field;
    logic [15:0]  aux;
    logic [36:0]  identity;
    logic [63:0]  addr;
    longint       base;
    longint       finish;
    int unsigned  id;
    int           tag;
    int           position [int unsigned];
    longint       scheduled [int unsigned];
    int           last_position [int];
    int           last_order [int];
    int           expected_writes;
    int           stream;
    logic [31:0]  value;
    fabric_write_t seen;

    file = {"tests/cases/", name, ".hex"};
    fabric_log.delete();
    fault_pages.delete();
    foreach (case_memory[index]) case_memory[index] = '0;
    $readmemh(file, case_memory);
    if (case_memory[0][767:760] == 8'h00) begin
      fail({"case: cannot read ", file});
      return;
    end
    note({"case: ", file});

    // Settings ahead of the traffic
    for (int index = 0; index < CASE_WORDS; index++) begin
      kind = case_memory[index][767:760];
      if (kind == CASE_END || kind == 8'h00) break;
      case (kind)
        CASE_AGE_LIMIT: begin
          u_register_port.write(REG_AGE_LIMIT, case_memory[index][31:0]);
          u_register_port.expect_value(REG_AGE_LIMIT, case_memory[index][31:0], "AGE_LIMIT");
        end
        CASE_LATENCY: begin
          u_iommu.latency_min = int'(case_memory[index][15:0]);
          u_iommu.latency_max = int'(case_memory[index][15:0]);
        end
        CASE_FAULT: fault_pages[{canonical(case_memory[index][676:640]), case_memory[index][639:588]}] = 1'b1;
        default: ;
      endcase
    end

    // Traffic at the stated edges
    wait_cycles(20);
    base   = cycle + 20;
    finish = base;
    logging = 1;
    for (int index = 0; index < CASE_WORDS; index++) begin
      kind       = case_memory[index][767:760];
      time_field = case_memory[index][759:720];
      aux        = case_memory[index][719:704];
      if (kind == CASE_END || kind == 8'h00) break;
      case (kind)
        CASE_WRITE: begin
          identity = case_memory[index][676:640];
          addr     = case_memory[index][639:576];
          wait_until_cycle(base + longint'(time_field) - 8);
          id = u_root_port.push(identity, addr, base + longint'(time_field));
          scheduled[id] = base + longint'(time_field);
          if (data_of(id) !== case_memory[index][511:0] || be_of(id) !== case_memory[index][575:512]) begin
            fail($sformatf("case: write %0d of the file differs from the bench's payload", id));
          end
          if (stream_of(identity) != 7'(aux)) begin
            fail($sformatf("case: identity %h hashes to stream %0d, the file says %0d",
                           identity, stream_of(identity), aux));
          end
        end
        CASE_STRAY: begin
          wait_until_cycle(base + longint'(time_field) - 3);
          tag = aux[15] ? u_iommu.last_request_tag : int'(aux[6:0]);
          if (u_iommu.outstanding() != 0) fail("case: a stray response is due while requests wait");
          u_iommu.inject_stray(tag, base + longint'(time_field));
        end
        CASE_FINISH: finish = base + longint'(time_field);
        default: ;
      endcase
    end
    wait_until_cycle(finish);
    wait_quiet(20000, "case");
    logging = 0;

    // The model's timing rests on every write being taken on time
    foreach (scheduled[write_id]) begin
      if (!u_root_port.accept_at.exists(write_id)) begin
        fail($sformatf("case: write %0d never taken", write_id));
      end else if (u_root_port.accept_at[write_id] > scheduled[write_id] + 4) begin
        fail($sformatf("case: write %0d taken at edge %0d, offered from %0d", write_id,
                       u_root_port.accept_at[write_id], scheduled[write_id]));
      end
    end

    // Fabric writes: the same multiset and each stream in order
    foreach (fabric_log[index]) position[fabric_log[index].data[31:0]] = index;
    if (position.num() != fabric_log.size()) fail("case: a write reached the fabric twice");
    expected_writes = 0;
    for (int index = 0; index < CASE_WORDS; index++) begin
      kind = case_memory[index][767:760];
      if (kind == CASE_END || kind == 8'h00) break;
      if (kind == CASE_FABRIC) begin
        expected_writes++;
        id     = case_memory[index][31:0];
        stream = int'(case_memory[index][719:704]);
        if (!position.exists(id)) begin
          fail($sformatf("case: expected write %0d of stream %0d never reached the fabric", id, stream));
          continue;
        end
        seen = fabric_log[position[id]];
        if (seen.addr !== case_memory[index][621:576] || seen.data !== case_memory[index][511:0] ||
            seen.be !== case_memory[index][575:512]) begin
          fail($sformatf("case: write %0d at %h, the model expects %h", id, seen.addr, case_memory[index][621:576]));
        end
        if (last_order.exists(stream) && int'(case_memory[index][759:720]) <= last_order[stream]) begin
          fail("case: the file lists a stream out of order");
        end
        if (last_position.exists(stream) && position[id] < last_position[stream]) begin
          fail($sformatf("case: stream %0d write %0d reached the fabric ahead of an older write", stream, id));
        end
        last_order[stream]    = int'(case_memory[index][759:720]);
        last_position[stream] = position[id];
      end
    end
    if (expected_writes != fabric_log.size()) begin
      fail($sformatf("case: %0d fabric writes, the model expects %0d", fabric_log.size(), expected_writes));
    end

    // Counters as the model gives them
    for (int index = 0; index < CASE_WORDS; index++) begin
      kind = case_memory[index][767:760];
      if (kind == CASE_END || kind == 8'h00) break;
      if (kind == CASE_COUNTER) begin
        u_register_port.read(case_memory[index][711:704], value);
        if (value !== case_memory[index][31:0]) begin
          fail($sformatf("case: register 0x%02h reads %0d, the model expects %0d",
                         case_memory[index][711:704], value, case_memory[index][31:0]));
        end
      end
    end
    note($sformatf("case: %0d fabric writes, %0d requests, %0d faulting writes, %0d strays",
                   fabric_log.size(), u_iommu.requests, u_scoreboard.fault_drops, u_iommu.strays));
    check_counters("case");
  endtask

  // Every case file in turn unless one is named. A core reset between
  // files restarts the slots, the counters and the write numbers, which
  // the files take from 1.
  string case_files [$] = '{"identities", "faults", "reuse", "protocol"};

  task automatic test_case();
    string chosen;
    if ($value$plusargs("case=%s", chosen)) begin
      replay_case(chosen);
      return;
    end
    foreach (case_files[index]) begin
      if (index > 0) begin
        core_reset(4);
        wait_ready(200);
        u_root_port.next_id = 1;
        u_root_port.accept_at.delete();
        u_scoreboard.delivered.delete();
        u_scoreboard.taken_in_reset.delete();
      end
      replay_case(case_files[index]);
    end
  endtask

  // ====================================================================
  // Test: counterexamples of the protocol models
  // ====================================================================

  // Streams S and T share slice 1, U is in slice 2 and the far stream in
  // slice 3. A and B are two identities of S, C is T's identity.
  localparam int STREAM_S   = 5;
  localparam int STREAM_T   = 9;
  localparam int STREAM_U   = 18;
  localparam int STREAM_FAR = 7;

  logic [36:0] identity_a;
  logic [36:0] identity_b;
  logic [36:0] identity_c;
  logic [36:0] identity_u;
  logic [36:0] identity_far;
  logic [36:0] filler_identity [32];
  int          filled;
  int unsigned next_protocol_page = 0;
  int          request_delay = 0;

  // Fabric edge and address of each write, and the edge at which
  // iommu_req_valid rose
  longint      fabric_at [int unsigned];
  logic [45:0] fabric_address_of [int unsigned];
  longint      request_rise = -1;
  logic        request_before = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && fab_valid === 1'b1) begin
      fabric_at[fab_data[31:0]]         = cycle;
      fabric_address_of[fab_data[31:0]] = fab_addr;
    end
    if (iommu_req_valid === 1'b1 && request_before !== 1'b1) request_rise = cycle - 1;
    request_before = iommu_req_valid;
  end

  // An identity that a write can carry, with no PASID bits without pasid_valid
  function automatic bit carried(logic [36:0] identity);
    return canonical(identity) === identity;
  endfunction

  function automatic logic [51:0] new_page();
    next_protocol_page++;
    return 52'hC_1000 + 52'(next_protocol_page);
  endfunction

  // Latest transfer of a request for this identity and page from an edge on, or -1
  function automatic int transfer_of(logic [36:0] identity, logic [51:0] vpn, longint since);
    for (int index = u_iommu.transfers.size() - 1; index >= 0; index--) begin
      if (u_iommu.transfers[index].identity == identity && u_iommu.transfers[index].vpn == vpn &&
          u_iommu.transfers[index].at >= since) return index;
    end
    return -1;
  endfunction

  task automatic await_transfer(logic [36:0] identity, logic [51:0] vpn, longint since, string step, output int index);
    longint start;
    start = cycle;
    index = transfer_of(identity, vpn, since);
    while (index < 0 && cycle - start < 2000) begin
      @(posedge clk);
      index = transfer_of(identity, vpn, since);
    end
    if (index < 0) fail($sformatf("%s: no request for stream %0d vpn %h", step, stream_of(identity), vpn));
  endtask

  task automatic await_fabric(int unsigned id, string step);
    longint start;
    start = cycle;
    while (!fabric_at.exists(id) && cycle - start < 2000) @(posedge clk);
    if (!fabric_at.exists(id)) fail($sformatf("%s: write %0d not on the fabric", step, id));
  endtask

  task automatic expect_taken(int unsigned id, longint at, string step);
    if (!u_root_port.accept_at.exists(id) || u_root_port.accept_at[id] != at) begin
      fail($sformatf("%s: write %0d not taken at edge %0d", step, id, at));
    end
  endtask

  // A held request answered at an edge, which the write must wait for
  task automatic answer_late(int index, int unsigned id, int delay, string step);
    longint at;
    at = cycle + longint'(delay);
    u_iommu.respond_at(u_iommu.transfers[index].tag, at);
    wait_until_cycle(at);
    if (fabric_at.exists(id)) fail($sformatf("%s: write %0d on the fabric before its response at %0d", step, id, at));
  endtask

  task automatic protocol_start(int number, string run);
    core_reset(4);
    wait_ready(200);
    fabric_at.delete();
    fabric_address_of.delete();
    fault_pages.delete();
    u_iommu.hold           = 1;
    u_iommu.ready_permille = 1000;
    u_iommu.latency_min    = 1;
    u_iommu.latency_max    = 1;
    filled = 0;
    note($sformatf("protocol case %0d, %s", number, run));
  endtask

  // Held misses on other streams, one a slot in number order
  task automatic fill_slots(int count);
    longint start;
    for (int index = 0; index < count; index++) begin
      void'(u_root_port.push(filler_identity[index % 32], address(52'hF_0000 + 52'(index), index % 64)));
    end
    start = cycle;
    while (u_iommu.outstanding() < count && cycle - start < 2000) @(posedge clk);
    if (u_iommu.outstanding() < count) fail($sformatf("fill: %0d of %0d slots held", u_iommu.outstanding(), count));
    filled = count;
  endtask

  // Write, answered at once and drained, leaving its slot idle
  task automatic use_slot(logic [36:0] identity, logic [51:0] vpn, int expected_tag, string step);
    int unsigned id;
    int          index;
    bit          held;
    held = u_iommu.hold;
    u_iommu.hold = 0;
    id = u_root_port.push(identity, address(vpn, 0));
    await_transfer(identity, vpn, 0, step, index);
    if (index >= 0 && u_iommu.transfers[index].tag != expected_tag) begin
      fail($sformatf("%s: slot %0d requested, %0d expected", step, u_iommu.transfers[index].tag, expected_tag));
    end
    await_fabric(id, step);
    u_iommu.hold = held;
  endtask

  task automatic protocol_end(string step, int requests, int strays, int drops);
    u_iommu.release_all();
    wait_quiet(4000, step);
    check_counters(step);
    u_register_port.expect_value(REG_IOMMU_REQUESTS, 32'(filled + requests), {step, " IOMMU_REQUESTS"});
    u_register_port.expect_value(REG_STRAY_RESPONSES, 32'(strays), {step, " STRAY_RESPONSES"});
    u_register_port.expect_value(REG_FAULT_DROPS, 32'(drops), {step, " FAULT_DROPS"});
  endtask

  // ====================================================================
  // Protocol cases
  // ====================================================================

  // A faulted slot reallocated by the other owner tag (case 1)
  task automatic protocol_fault_reuse();
    logic [51:0] page;
    int unsigned id;
    int          first;
    int          second;

    protocol_start(1, "message-no-NEW_SLOT_CLEAR");
    fill_slots(SLOTS - 1);
    page = new_page();
    fault_pages[{identity_a, page}] = 1'b1;
    u_iommu.hold = 0;
    void'(u_root_port.push(identity_a, address(page, 0)));
    await_transfer(identity_a, page, 0, "case 1", first);
    wait_cycles(60);
    u_iommu.hold = 1;
    id = u_root_port.push(identity_b, address(page, 1));
    await_transfer(identity_b, page, 0, "case 1", second);
    if (first >= 0 && second >= 0) begin
      if (u_iommu.transfers[second].tag != u_iommu.transfers[first].tag) begin
        fail($sformatf("case 1: B took slot %0d, not the faulted slot %0d", u_iommu.transfers[second].tag,
                       u_iommu.transfers[first].tag));
      end
      answer_late(second, id, 30, "case 1");
    end
    protocol_end("case 1", 2, 0, 1);
  endtask

  // A miss in slice 3 answered at the first chance (case 2)
  task automatic protocol_request_after_insert();
    logic [51:0] page;
    int unsigned id;
    int          index;
    longint      start;

    protocol_start(2, "message-no-REQUEST_AFTER_INSERT");
    u_iommu.hold = 0;
    page  = new_page();
    start = cycle + 4;
    id    = u_root_port.push(identity_far, address(page, 0), start);
    await_transfer(identity_far, page, 0, "case 2", index);
    expect_taken(id, start, "case 2");
    if (index >= 0) begin
      request_delay = int'(u_iommu.transfers[index].at - start);
      note($sformatf("case 2: iommu_req_valid rose %0d edges after the write", request_rise - start));
      if (request_rise - start < 7) begin
        fail($sformatf("case 2: iommu_req_valid rose %0d edges after the write, fewer than 7", request_rise - start));
      end
    end
    await_fabric(id, "case 2");
    protocol_end("case 2", 1, 0, 0);
  endtask

  // The same tag before and after a core reset (case 4)
  task automatic protocol_reset_drop();
    logic [51:0] old_page;
    logic [51:0] page;
    int          first;
    int          first_tag;
    int          second;

    protocol_start(4, "message-no-IOMMU_RESET_DROP");
    old_page = new_page();
    page     = new_page();
    void'(u_root_port.push(identity_a, address(old_page, 0)));
    await_transfer(identity_a, old_page, 0, "case 4", first);
    first_tag = first >= 0 ? u_iommu.transfers[first].tag : -1;
    if (first >= 0) u_iommu.respond_at(first_tag, cycle + 8);
    core_reset(4);
    wait_ready(200);
    u_iommu.hold = 0;
    void'(u_root_port.push(identity_a, address(page, 1)));
    await_transfer(identity_a, page, 0, "case 4", second);
    if (second >= 0 && u_iommu.transfers[second].tag != first_tag) begin
      fail($sformatf("case 4: slot %0d after the reset, %0d before", u_iommu.transfers[second].tag, first_tag));
    end
    protocol_end("case 4", 1, 0, 0);
  endtask

  // A stray naming the new slot before its request is valid (case 5)
  task automatic protocol_stray_early();
    logic [51:0] page;
    int unsigned id;
    int          index;
    int          strays;
    longint      start;

    protocol_start(5, "message-no-WAIT_NEEDS_REQUEST");
    strays = 0;
    for (int offset = 1; offset < request_delay; offset++) begin
      page  = new_page();
      start = cycle + 6;
      id    = u_root_port.push(identity_a, address(page, offset), start);
      u_iommu.inject_stray(offset - 1, start + offset);
      await_transfer(identity_a, page, 0, "case 5", index);
      expect_taken(id, start, "case 5");
      if (index < 0) continue;
      strays++;
      if (u_iommu.transfers[index].tag != offset - 1) fail($sformatf("case 5: slot %0d requested", u_iommu.transfers[index].tag));
      if (request_rise < start + offset) fail($sformatf("case 5: stray at %0d after iommu_req_valid rose", start + offset));
      answer_late(index, id, 20, "case 5");
      await_fabric(id, "case 5");
    end
    protocol_end("case 5", request_delay - 1, strays, 0);
  endtask

  // Strays for the reallocated slot before its transfer and for an idle
  // slot (case 6)
  task automatic protocol_stray_valid();
    logic [51:0] page;
    int unsigned id;
    int          index;
    longint      start;
    longint      requests;

    protocol_start(6, "message-no-STRAY_NO_WAKEUP");
    fill_slots(SLOTS - 2);
    use_slot(identity_u, new_page(), SLOTS - 2, "case 6");
    use_slot(identity_c, new_page(), SLOTS - 1, "case 6");
    u_iommu.ready_permille = 0;
    wait_cycles(2);
    page     = new_page();
    requests = u_iommu.requests;
    id       = u_root_port.push(identity_a, address(page, 0));
    start    = cycle;
    while (iommu_req_valid !== 1'b1 && cycle - start < 100) @(posedge clk);
    if (iommu_req_tag !== 7'(SLOTS - 2)) fail($sformatf("case 6: slot %0d requested, not the oldest idle", iommu_req_tag));
    u_iommu.inject_stray(SLOTS - 2, cycle + 3);
    u_iommu.inject_stray(SLOTS - 1, cycle + 6);
    wait_cycles(12);
    if (u_iommu.requests != requests || iommu_req_valid !== 1'b1) fail("case 6: the request did not wait for iommu_req_ready");
    u_iommu.ready_permille = 1000;
    await_transfer(identity_a, page, 0, "case 6", index);
    if (index >= 0) answer_late(index, id, 20, "case 6");
    protocol_end("case 6", 3, 2, 0);
  endtask

  // A page reallocated on the stream's own slot, then the old page (case 7)
  task automatic protocol_forward(int gap);
    logic [51:0] first_page;
    logic [51:0] page;
    int          index;
    longint      start;

    protocol_start(7, $sformatf("pipeline-no-FORWARD_LAST_PAGE, gap %0d", gap));
    fill_slots(SLOTS - 2);
    first_page = new_page();
    use_slot(identity_a, first_page, SLOTS - 2, "case 7");
    use_slot(identity_u, new_page(), SLOTS - 1, "case 7");
    u_iommu.hold = 0;
    page  = new_page();
    start = cycle + 6;
    void'(u_root_port.push(identity_a, address(page, 1), start));
    void'(u_root_port.push(identity_a, address(first_page, 2), start + gap));
    await_transfer(identity_a, page, 0, "case 7", index);
    if (index >= 0 && u_iommu.transfers[index].tag != SLOTS - 2) fail("case 7: the new page did not take the oldest idle slot");
    await_transfer(identity_a, first_page, start, "case 7", index);
    if (index >= 0 && u_iommu.transfers[index].tag != SLOTS - 1) begin
      fail($sformatf("case 7 gap %0d: the old page took slot %0d", gap, u_iommu.transfers[index].tag));
    end
    protocol_end("case 7", 4, 0, 0);
  endtask

  // A hit meeting the release of its slot, then another stream's miss (case 8)
  task automatic protocol_hit_keeps_slot();
    logic [51:0] page;
    int unsigned first;
    int unsigned second;
    int          index;
    int          count;
    longint      start;

    protocol_start(8, "pipeline-no-HIT_KEEPS_SLOT");
    fill_slots(SLOTS - 1);
    u_iommu.hold = 0;
    count = 0;
    for (int offset = request_delay - 2; offset <= request_delay + 14; offset++) begin
      page   = new_page();
      start  = cycle + 6;
      first  = u_root_port.push(identity_a, address(page, 0), start);
      second = u_root_port.push(identity_a, address(page, 1), start + offset);
      void'(u_root_port.push(identity_c, address(page, 2), start + offset + 5));
      await_transfer(identity_c, page, 0, "case 8", index);
      await_fabric(second, "case 8");
      if (index >= 0 && fabric_at.exists(second) && u_iommu.transfers[index].at <= fabric_at[second]) begin
        fail($sformatf("case 8 offset %0d: the other stream took the slot before the hit drained", offset));
      end
      if (fabric_at.exists(first)) begin
        note($sformatf("case 8: hit at %0d, first write on the fabric at %0d", offset, fabric_at[first] - start));
      end
      count += 2;
      wait_cycles(30);
    end
    protocol_end("case 8", count, 0, 0);
  endtask

  // Another stream of the slice reallocates an answered slot (case 9)
  task automatic protocol_new_slot_clear();
    logic [51:0] first_page;
    logic [51:0] second_page;
    int unsigned first;
    int unsigned id;
    int          index;
    int          held;
    longint      start;

    protocol_start(9, "pipeline-no-NEW_SLOT_CLEAR");
    fill_slots(SLOTS - 2);
    u_iommu.hold = 0;
    first_page  = new_page();
    second_page = new_page();
    start = cycle + 6;
    first = u_root_port.push(identity_a, address(first_page, 0), start);
    void'(u_root_port.push(identity_a, address(second_page, 1), start + request_delay + 1));
    await_transfer(identity_a, first_page, 0, "case 9", index);
    u_iommu.hold = 1;
    await_transfer(identity_a, second_page, 0, "case 9", held);
    await_fabric(first, "case 9");
    id = u_root_port.push(identity_c, address(second_page, 2));
    await_transfer(identity_c, second_page, 0, "case 9", index);
    if (index >= 0) begin
      if (u_iommu.transfers[index].tag != SLOTS - 2) fail("case 9: T did not reallocate the answered slot");
      answer_late(index, id, 30, "case 9");
    end
    protocol_end("case 9", 3, 0, 0);
  endtask

  // A wakeup meeting the insertion of a second write (case 10). A second
  // write taken late cannot leave 10 cycles after the response, so it is
  // held to the latency of a translated hit instead.
  task automatic protocol_wakeup_forward();
    logic [36:0] identity;
    logic [51:0] page;
    int unsigned first;
    int unsigned second;
    longint      start;
    longint      answered;
    longint      hit_latency;
    longint      limit;
    int          count;

    protocol_start(10, "pipeline-no-WAKEUP_FORWARD");
    u_iommu.hold = 0;
    count = 0;
    for (int which = 0; which < 2; which++) begin
      identity = which == 0 ? identity_a : identity_far;

      // Latency of a translated hit
      page  = new_page();
      first = u_root_port.push(identity, address(page, 0));
      await_fabric(first, "case 10");
      start  = cycle + 6;
      second = u_root_port.push(identity, address(page, 1), start);
      await_fabric(second, "case 10");
      hit_latency = fabric_at.exists(second) ? fabric_at[second] - start : 0;
      count++;

      for (int offset = 1; offset <= request_delay + 2; offset++) begin
        page   = new_page();
        start  = cycle + 6;
        first  = u_root_port.push(identity, address(page, 0), start);
        second = u_root_port.push(identity, address(page, 1), start + offset);
        await_fabric(second, "case 10");
        expect_taken(second, start + offset, "case 10");
        answered = u_iommu.last_response_cycle;
        limit    = answered + 10 > start + offset + hit_latency ? answered + 10 : start + offset + hit_latency;
        if (fabric_at.exists(first) && fabric_at[first] - answered > 10) begin
          fail($sformatf("case 10 offset %0d: first write %0d cycles after the response", offset, fabric_at[first] - answered));
        end
        if (fabric_at.exists(second) && fabric_at[second] > limit) begin
          fail($sformatf("case 10 offset %0d: second write %0d cycles after the response, limit %0d", offset,
                         fabric_at[second] - answered, limit - answered));
        end
        count++;
        wait_cycles(20);
      end
      note($sformatf("case 10: stream %0d, translated hit in %0d cycles", stream_of(identity), hit_latency));
    end
    protocol_end("case 10", count, 0, 0);
  endtask

  // A miss behind a hit on the only idle slot (case 11)
  task automatic protocol_skip_hit_slot(int gap);
    logic [51:0] page;
    logic [51:0] other_page;
    int unsigned hit;
    int          index;
    longint      start;

    protocol_start(11, $sformatf("pipeline-no-SKIP_HIT_SLOT, gap %0d", gap));
    fill_slots(SLOTS - 1);
    u_iommu.hold = 0;
    page       = new_page();
    other_page = new_page();
    start = cycle + 6;
    void'(u_root_port.push(identity_a, address(page, 0), start));
    hit = u_root_port.push(identity_a, address(page, 1), start + 1);
    await_fabric(hit, "case 11");
    start = cycle + 6;
    hit = u_root_port.push(identity_a, address(page, 2), start);
    void'(u_root_port.push(identity_a, address(other_page, 3), start + gap));
    await_transfer(identity_a, other_page, 0, "case 11", index);
    await_fabric(hit, "case 11");
    if (index >= 0 && fabric_at.exists(hit) && u_iommu.transfers[index].at <= fabric_at[hit]) begin
      fail($sformatf("case 11 gap %0d: the miss took the slot of the hit in the lookup", gap));
    end
    protocol_end("case 11", 2, 0, 0);
  endtask

  // A reallocation one cycle ahead of a hit on the same slot (case 12)
  task automatic protocol_owner_at_choice(int gap);
    logic [51:0] page;
    int          index;
    longint      start;

    protocol_start(12, $sformatf("pipeline-no-OWNER_AT_CHOICE, gap %0d", gap));
    fill_slots(SLOTS - 2);
    page = new_page();
    use_slot(identity_a, page, SLOTS - 2, "case 12");
    use_slot(identity_u, new_page(), SLOTS - 1, "case 12");
    u_iommu.hold = 0;
    start = cycle + 6;
    void'(u_root_port.push(identity_c, address(page, 1), start));
    void'(u_root_port.push(identity_a, address(page, 2), start + gap));
    await_transfer(identity_c, page, 0, "case 12", index);
    if (index >= 0 && u_iommu.transfers[index].tag != SLOTS - 2) fail("case 12: T did not reallocate the oldest idle slot");
    await_transfer(identity_a, page, start, "case 12", index);
    if (index >= 0 && u_iommu.transfers[index].tag != SLOTS - 1) begin
      fail($sformatf("case 12 gap %0d: S took slot %0d", gap, u_iommu.transfers[index].tag));
    end
    protocol_end("case 12", 4, 0, 0);
  endtask

  // A miss waiting for the request register behind a reallocation (case 13)
  task automatic protocol_stall_reread();
    logic [51:0] first_page;
    logic [51:0] second_page;
    int unsigned first;
    int          index;
    longint      start;

    protocol_start(13, "pipeline-no-STALL_REREAD");
    fill_slots(SLOTS - 2);
    u_iommu.hold = 0;
    first_page  = new_page();
    second_page = new_page();
    start = cycle + 6;
    first = u_root_port.push(identity_a, address(first_page, 0), start);
    void'(u_root_port.push(identity_c, address(first_page, 1), start + request_delay + 1));
    await_transfer(identity_a, first_page, 0, "case 13", index);
    u_iommu.hold = 1;
    await_transfer(identity_c, first_page, 0, "case 13", index);
    await_fabric(first, "case 13");

    // The register stays busy with the reallocation's request
    u_iommu.hold = 0;
    u_iommu.ready_permille = 0;
    wait_cycles(2);
    start = cycle + 4;
    void'(u_root_port.push(identity_a, address(second_page, 2), start));
    void'(u_root_port.push(identity_a, address(first_page, 3), start + 2));
    wait_cycles(request_delay + 16);
    u_iommu.ready_permille = 1000;
    await_transfer(identity_a, second_page, 0, "case 13", index);
    if (index >= 0 && u_iommu.transfers[index].tag != SLOTS - 2) fail("case 13: S did not reallocate the answered slot");
    await_transfer(identity_a, first_page, start, "case 13", index);
    protocol_end("case 13", 4, 0, 0);
  endtask

  // Two misses while the IOMMU is not ready (case 14)
  task automatic protocol_request_stall();
    logic [51:0] page;
    longint      start;
    int          first;
    int          second;

    protocol_start(14, "pipeline-no-REQUEST_MISS_STALL");
    u_iommu.hold = 0;
    u_iommu.ready_permille = 0;
    wait_cycles(2);
    page  = new_page();
    start = cycle + 4;
    void'(u_root_port.push(identity_c, address(page, 0), start));
    void'(u_root_port.push(identity_a, address(page, 1), start + 1));
    while (iommu_req_valid !== 1'b1 && cycle - start < 100) @(posedge clk);
    wait_cycles(10);
    if (u_iommu.requests != 0) fail("case 14: a request transferred while iommu_req_ready was 0");
    u_iommu.ready_permille = 1000;
    await_transfer(identity_c, page, 0, "case 14", first);
    await_transfer(identity_a, page, 0, "case 14", second);
    if (first >= 0 && second >= 0 && u_iommu.transfers[first].tag == u_iommu.transfers[second].tag) begin
      fail("case 14: both misses requested one slot");
    end
    protocol_end("case 14", 2, 0, 0);
  endtask

  // Four translated writes on four credits (case 15)
  task automatic protocol_full_window();
    logic [51:0] page;
    int unsigned ids [4];
    int          index;

    u_fabric.capacity = 4;
    protocol_start(15, "pipeline-drain-no-FULL_WINDOW");
    page = new_page();
    foreach (ids[write]) ids[write] = u_root_port.push(identity_far, address(page, write));
    await_transfer(identity_far, page, 0, "case 15", index);
    wait_cycles(30);
    if (index >= 0) u_iommu.respond_at(u_iommu.transfers[index].tag, cycle + 2);
    foreach (ids[write]) await_fabric(ids[write], "case 15");
    for (int write = 1; write < 4; write++) begin
      if (fabric_at.exists(ids[write]) && fabric_at.exists(ids[write - 1]) &&
          fabric_at[ids[write]] != fabric_at[ids[write - 1]] + 1) begin
        fail($sformatf("case 15: write %0d of 4 not on the fabric the cycle after the one before", write + 1));
      end
    end
    protocol_end("case 15", 1, 0, 0);
    u_fabric.capacity = 64;
  endtask

  // A fifth write of the page appended as the head is popped (case 16)
  task automatic protocol_pop_append();
    logic [51:0] page;
    int unsigned ids [5];
    int          index;
    longint      answer_at;
    int          count;

    protocol_start(16, "pipeline-drain-no-POP_APPEND");
    count = 0;
    for (int offset = -10; offset <= 6; offset++) begin
      page = new_page();
      for (int write = 0; write < 4; write++) ids[write] = u_root_port.push(identity_a, address(page, write));
      await_transfer(identity_a, page, 0, "case 16", index);
      if (index < 0) break;
      answer_at = cycle + 16;
      u_iommu.respond_at(u_iommu.transfers[index].tag, answer_at);
      ids[4] = u_root_port.push(identity_a, address(page, 4), answer_at + offset);
      foreach (ids[write]) await_fabric(ids[write], "case 16");
      if (fabric_at.exists(ids[3]) && fabric_at[ids[3]] - answer_at > 13) begin
        fail($sformatf("case 16 offset %0d: the fourth write left %0d cycles after the response", offset,
                       fabric_at[ids[3]] - answer_at));
      end
      count++;
      wait_cycles(10);
    end
    protocol_end("case 16", count, 0, 0);
  endtask

  // Two owner tags shared by many streams, so that rows other than the
  // looked-up stream's hold the tag of the write (case 17). A second tag on
  // a stream's page must still miss, on streams of two slices. Only half
  // of the rows can take a given tag, because the other half's identities
  // would need PASID bits without pasid_valid. Streams S and FAR are in the
  // first tag's half, and the second tag is chosen to share it.
  task automatic protocol_shared_owner();
    logic [29:0] first_owner;
    logic [29:0] second_owner;
    logic [36:0] identity;
    logic [51:0] page;
    int          streams [2];
    int unsigned id;
    int          index;
    int          count;
    longint      since;

    protocol_start(17, "shared owner tags");
    first_owner  = 30'h2B5_1C3A;
    second_owner = 30'h0D4_6E91;
    streams      = '{STREAM_S, STREAM_FAR};
    while (!carried(identity_of(second_owner, 7'(STREAM_S)))) second_owner++;
    u_iommu.hold = 0;

    // Every row that can carry the first tag takes it
    count = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      identity = identity_of(first_owner, 7'(stream));
      if (carried(identity)) begin
        void'(u_root_port.push(identity, address(52'hD_0000 + 52'(stream), stream % 64)));
        count++;
      end
    end
    foreach (streams[which]) begin
      if (!carried(identity_of(first_owner, 7'(streams[which]))) ||
          !carried(identity_of(second_owner, 7'(streams[which])))) begin
        fail($sformatf("case 17: stream %0d cannot take both tags", streams[which]));
      end
    end
    wait_quiet(4000, "case 17 fill");

    foreach (streams[which]) begin
      page = new_page();
      id   = u_root_port.push(identity_of(second_owner, 7'(streams[which])), address(page, 1));
      await_fabric(id, "case 17");
      since    = cycle;
      identity = identity_of(first_owner, 7'(streams[which]));
      id       = u_root_port.push(identity, address(page, 2));
      await_transfer(identity, page, since, $sformatf("case 17 stream %0d", streams[which]), index);
      await_fabric(id, "case 17");
      count += 2;
    end
    protocol_end("case 17", count, 0, 0);
  endtask

  task automatic test_protocol();
    identity_a   = identity_in_stream(STREAM_S, 1'b1, 20'h0_5A5A, 100);
    identity_b   = identity_in_stream(STREAM_S, 1'b0, 20'h0_0000, 200);
    identity_c   = identity_in_stream(STREAM_T, 1'b1, 20'h0_1234, 300);
    identity_u   = identity_in_stream(STREAM_U, 1'b1, 20'h0_4321, 400);
    identity_far = identity_in_stream(STREAM_FAR, 1'b0, 20'h0_0000, 500);
    foreach (filler_identity[index]) begin
      filler_identity[index] = identity_in_stream(32 + index, 1'b1, 20'(index * 3 + 11), 2000 + index * 10);
    end

    protocol_request_after_insert();
    protocol_fault_reuse();
    protocol_reset_drop();
    protocol_stray_early();
    protocol_stray_valid();
    protocol_forward(2);
    protocol_forward(1);
    protocol_hit_keeps_slot();
    protocol_new_slot_clear();
    protocol_wakeup_forward();
    for (int gap = 1; gap <= 3; gap++) protocol_skip_hit_slot(gap);
    for (int gap = 1; gap <= 3; gap++) protocol_owner_at_choice(gap);
    protocol_stall_reread();
    protocol_request_stall();
    protocol_full_window();
    protocol_pop_append();
    protocol_shared_owner();
  endtask

  // ====================================================================
  // Test: each reset alone in mid-traffic
  // ====================================================================

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] rdata;
    bit          done;

    pick_identities(16, 4'hF, 15000);
    u_iommu.latency_min = 40;
    u_iommu.latency_max = 200;
    u_fabric.capacity   = 40;

    // Core reset with requests and writes in flight, a write offered at the edge
    for (int round = 0; round < 3; round++) begin
      for (int count = 0; count < 1500; count++) begin
        void'(u_root_port.push(identities[count % 16], address(52'h7_0000 + 52'(round * 64 + count / 24), count % 64)));
      end
      wait_cycles(300 + round * 157);
      if (u_iommu.outstanding() == 0) fail("resets: no request outstanding at the core reset");
      if (rp_valid !== 1'b1) fail("resets: no write offered at the core reset");
      core_reset(6 + round);

      // A read at once after the reset ends answers when the core is up
      u_register_port.read(REG_WRITES_IN, value);
      if (value > u_scoreboard.writes_in) fail($sformatf("resets: WRITES_IN %0d after the core reset", value));
      wait_quiet(40000, "resets core");
      check_counters("resets core");
    end

    // Register reset alone, mid-handshake, with core traffic running
    u_register_port.write(REG_AGE_LIMIT, 32'h0000_1234);
    for (int count = 0; count < 800; count++) begin
      void'(u_root_port.push(identities[count % 16], address(52'h7_1000 + 52'(count / 32), count % 64)));
    end
    for (int round = 0; round < 4; round++) begin
      fork
        u_register_port.access(1'b0, REG_ID, '0, rdata, done);
        begin
          #(REG_PERIOD_NS * (1.3 + 0.9 * round));
          register_reset(REG_PERIOD_NS * 2.7);
        end
      join
      if (done && rdata !== ID_VALUE) fail($sformatf("resets: ID read as %h around a register reset", rdata));
      u_register_port.read(REG_ID, rdata);
      if (rdata !== ID_VALUE) fail($sformatf("resets: ID read as %h just after a register reset", rdata));
    end
    u_register_port.expect_value(REG_AGE_LIMIT, 32'h0000_1234, "AGE_LIMIT after a register reset");
    wait_quiet(20000, "resets register");
    check_counters("resets register");

    // A register read that meets the core reset: the old value or the reset value
    for (int round = 0; round < 10; round++) begin
      u_register_port.write(REG_AGE_LIMIT, 32'h0000_2345);
      fork
        u_register_port.access(1'b0, REG_AGE_LIMIT, '0, rdata, done);
        begin
          #(REG_PERIOD_NS * 0.5 + period_ns * (0.37 + 1.3 * round));
          rst_n = 1'b0;
          wait_cycles(4);
          #(period_ns * 0.61);
          rst_n = 1'b1;
        end
      join
      if (!done) fail("resets: read abandoned by a core reset");
      else if (rdata[15:0] !== 16'h2345 && rdata[15:0] !== AGE_LIMIT_RESET[15:0]) begin
        fail($sformatf("resets: AGE_LIMIT read as %h across a core reset", rdata));
      end
      wait_ready(200);
    end
    wait_quiet(2000, "resets read");
    check_counters("resets read");

    // Core reset pulses while the fabric takes a write every cycle: one
    // between two edges, one over an edge and one over two. The block holds
    // no credit after each, so a write that outlives the reset shows.
    u_iommu.latency_min = 2;
    u_iommu.latency_max = 8;
    for (int pulse = 0; pulse < 3; pulse++) begin
      for (int count = 0; count < 600; count++) begin
        void'(u_root_port.push(identities[count % 16], address(52'h7_2000 + 52'(pulse * 16 + count % 16), count % 64)));
      end
      wait_cycles(150);
      for (int step = 0; step < 400 && fab_valid !== 1'b1; step++) @(posedge clk);
      if (fab_valid !== 1'b1) fail($sformatf("resets pulse %0d: no fabric write to meet", pulse));
      #(period_ns * 0.2);
      rst_n = 1'b0;
      #(period_ns * (pulse == 0 ? 0.5 : real'(pulse)));
      rst_n = 1'b1;
      note($sformatf("core reset pulse of %.1f cycles", pulse == 0 ? 0.5 : real'(pulse)));
      wait_ready(200);
      wait_quiet(20000, "resets pulse");
      check_counters("resets pulse");
    end
  endtask

  // ====================================================================
  // Test: every register
  // ====================================================================

  task automatic test_registers();
    logic [31:0] value;

    // Reset values and the unmapped space
    u_register_port.expect_value(REG_ID, ID_VALUE, "ID");
    u_register_port.expect_value(8'h03, ID_VALUE, "ID at byte 3");
    u_register_port.expect_value(REG_AGE_LIMIT, AGE_LIMIT_RESET, "AGE_LIMIT");
    for (int address = 'h08; address <= 'h18; address += 4) begin
      u_register_port.expect_value(8'(address), 32'h0, $sformatf("counter 0x%02h", address));
    end
    wait_cycles(100);
    u_register_port.read(REG_STATUS, value);
    if (value[15:0] !== {8'(SLOTS), 8'(u_fabric.capacity)}) begin
      fail($sformatf("STATUS reads %h after reset, expected %h in bits 15:0", value, {8'(SLOTS), 8'(u_fabric.capacity)}));
    end
    u_register_port.expect_value(REG_FENCE, 32'h0, "FENCE");
    for (int address = 'h24; address < 'h100; address += 4) begin
      u_register_port.expect_value(8'(address), 32'h0, $sformatf("unmapped 0x%02h", address));
    end

    // Writes: read-only registers ignore them, AGE_LIMIT keeps 16 bits
    u_register_port.write(REG_ID, 32'hFFFF_FFFF);
    u_register_port.expect_value(REG_ID, ID_VALUE, "ID after a write");
    u_register_port.write(8'h40, 32'hFFFF_FFFF);
    u_register_port.expect_value(8'h40, 32'h0, "unmapped after a write");
    u_register_port.write(REG_STATUS, 32'hFFFF_FFFF);
    u_register_port.read(REG_STATUS, value);
    if (value[15:0] !== {8'(SLOTS), 8'(u_fabric.capacity)}) fail($sformatf("STATUS reads %h after a write", value));
    u_register_port.write(REG_AGE_LIMIT, 32'hDEAD_BEEF);
    u_register_port.read(REG_AGE_LIMIT, value);
    if (value[15:0] !== 16'hBEEF) fail($sformatf("AGE_LIMIT reads %h after writing deadbeef", value));

    // FENCE reads 0 with no write buffered, whatever was written
    u_register_port.write(REG_FENCE, 32'hFFFF_FFFE);
    u_register_port.expect_value(REG_FENCE, 32'h0, "FENCE after writing fffffffe");
    u_register_port.write(REG_FENCE, 32'hFFFF_FFFF);
    u_register_port.expect_value(REG_FENCE, 32'h0, "FENCE after a fence with nothing buffered");

    // Only bits 15:0 of AGE_LIMIT are specified, so the rest is left unchecked
    u_register_port.write(8'h06, 32'h0000_1000);
    u_register_port.read(REG_AGE_LIMIT, value);
    if (value[15:0] !== 16'h1000) fail($sformatf("AGE_LIMIT reads %h after a write at byte 6", value));

    // Counters count, read back and clear on a write
    pick_identities(8, 4'hF, 17000);
    fault_permille = 150;
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < 400; index++) begin
        void'(u_root_port.push(identities[index % 8], address(52'h8_0000 + 52'(index / 8), index % 64)));
      end
      wait_quiet(10000, "registers traffic");
      u_iommu.inject_stray(5, cycle + 4);
      u_iommu.inject_stray(77, cycle + 9);
      wait_cycles(40);
      check_counters("registers");
      if (u_scoreboard.fault_drops == 0) fail("registers: no faulting write in the traffic");

      for (int address = 'h08; address <= 'h18; address += 4) begin
        u_register_port.write(8'(address), round == 0 ? 32'h0 : 32'hFFFF_FFFF);
        u_register_port.expect_value(8'(address), 32'h0, $sformatf("counter 0x%02h after its clear", address));
      end
      u_scoreboard.clear_counters();
      u_iommu.requests = 0;
      u_iommu.strays   = 0;
    end
    fault_permille = 0;
    u_register_port.read(REG_AGE_LIMIT, value);
    if (value[15:0] !== 16'h1000) fail($sformatf("AGE_LIMIT reads %h after traffic", value));
    age_after_long_run();
  endtask

  // Age limit across 2^16 cycles of uptime. Two pages are answered shortly
  // before the mark and written again after it, one inside the limit and
  // one past its tolerance. Reaching the mark takes about 65,000 idle
  // cycles, most of this run's time.
  localparam longint LONG_RUN_ANSWER = 60000;
  localparam int     LONG_RUN_LIMIT  = 'h2000;

  task automatic age_after_long_run();
    logic [51:0] pages [2];
    int          tags [2];
    longint      origin;
    longint      answered;
    longint      requests;
    longint      age;
    int          index;

    core_reset(4);
    origin = cycle;
    wait_ready(200);
    u_register_port.write(REG_AGE_LIMIT, 32'(LONG_RUN_LIMIT));
    pick_identities(2, 4'hA, 19000);
    pages = '{52'hE_0100, 52'hE_0200};
    u_iommu.hold = 1;

    wait_until_cycle(origin + LONG_RUN_ANSWER);
    foreach (pages[which]) begin
      void'(u_root_port.push(identities[which], address(pages[which], 0)));
      await_transfer(identities[which], pages[which], origin, "age", index);
      tags[which] = index >= 0 ? u_iommu.transfers[index].tag : 0;
    end
    answered = cycle + 4;
    foreach (tags[which]) u_iommu.respond_at(tags[which], answered + which);
    wait_quiet(400, "age answers");
    u_iommu.hold = 0;

    // Inside the limit: a hit, with no request
    wait_until_cycle(answered + LONG_RUN_LIMIT - 600);
    if (cycle - origin < 65536 + 400) fail("age: the hit inside the limit comes before the 2^16 mark");
    requests = u_iommu.requests;
    age      = cycle - answered;
    void'(u_root_port.push(identities[0], address(pages[0], 1)));
    wait_quiet(400, "age hit");
    if (u_iommu.requests != requests) begin
      fail($sformatf("age: page answered %0d cycles before its write, inside the limit of %0d, missed", age, LONG_RUN_LIMIT));
    end

    // Past the limit and its tolerance: a miss
    wait_until_cycle(answered + 1 + LONG_RUN_LIMIT + AGE_TOLERANCE + 200);
    requests = u_iommu.requests;
    age      = cycle - answered - 1;
    void'(u_root_port.push(identities[1], address(pages[1], 1)));
    wait_quiet(400, "age miss");
    if (u_iommu.requests != requests + 1) begin
      fail($sformatf("age: page answered %0d cycles before its write, past the limit of %0d and its tolerance, hit",
                     age, LONG_RUN_LIMIT));
    end
    check_counters("age");
  endtask

  // ====================================================================
  // Test: every stream, slot and window position against a slot model
  // ====================================================================

  // The model decides each write's reuse as the interface specification
  // does, and takes never-used slots in number order, then idle slots in
  // the order in which they became idle. Every miss must then request
  // exactly the slot that the model took for it.

  typedef enum int {SLOT_UNUSED, SLOT_HELD, SLOT_READY, SLOT_FAULT} slot_state_t;

  typedef struct {
    logic [36:0] identity;
    logic [51:0] vpn;
    int          slot;
  } expected_request_t;

  // Chain beyond the window, misses a step, entries a slice takes a step,
  // cycles for a faulting chain to drop
  localparam int CHAIN     = 6;
  localparam int BATCH     = 32;
  localparam int SLICE_CAP = 72;
  localparam int DROP_GAP  = 26;

  // Slots, stream entries and writes
  bit                model_on = 0;
  int                model_fresh;
  int                model_idle [$];
  int                model_refs [SLOTS];
  int                model_owner [SLOTS];
  slot_state_t       model_state [SLOTS];
  longint            model_answered [SLOTS];
  int                model_age_limit;
  bit                entry_valid [STREAMS];
  logic [36:0]       entry_identity [STREAMS];
  logic [51:0]       entry_vpn [STREAMS];
  int                entry_slot [STREAMS];
  int                write_slot [int unsigned];
  expected_request_t expected_requests [$];
  longint            model_hits = 0;
  longint            model_misses = 0;

  // Two identities a stream, and fresh pages
  logic [36:0]       home_identity [STREAMS];
  logic [36:0]       other_identity [STREAMS];
  int unsigned       next_page = 0;

  function automatic void model_reset();
    model_fresh = 0;
    model_idle.delete();
    foreach (model_refs[slot]) begin
      model_refs[slot]     = 0;
      model_owner[slot]    = -1;
      model_state[slot]    = SLOT_UNUSED;
      model_answered[slot] = 0;
    end
    foreach (entry_valid[stream]) entry_valid[stream] = 1'b0;
    write_slot.delete();
    expected_requests.delete();
    model_age_limit = int'(AGE_LIMIT_RESET);
  endfunction

  // 0 while a hit is certain, 1 once the limit has certainly passed, 2 between
  function automatic int age_of(int slot, longint earliest, longint latest);
    if (latest - model_answered[slot] < longint'(model_age_limit) - 8) return 0;
    if (earliest - model_answered[slot] > longint'(model_age_limit + AGE_TOLERANCE) + 8) return 1;
    return 2;
  endfunction

  // 1 for a hit, 0 for a miss, 2 when the age leaves it open
  function automatic int reuse_of(logic [36:0] identity, logic [51:0] vpn, longint earliest, longint latest);
    int stream;
    int slot;
    stream = int'(stream_of(identity));
    slot   = entry_slot[stream];
    if (!entry_valid[stream] || entry_vpn[stream] != vpn || entry_identity[stream] != identity) return 0;
    if (model_owner[slot] != stream) return 0;
    if (model_state[slot] == SLOT_HELD) return 1;
    if (model_state[slot] != SLOT_READY) return 0;
    case (age_of(slot, earliest, latest))
      0:       return 1;
      1:       return 0;
      default: return 2;
    endcase
  endfunction

  function automatic int victim();
    if (model_fresh < SLOTS) return model_fresh;
    if (model_idle.size() == 0) return -1;
    return model_idle[0];
  endfunction

  // One write through the model. Expect is 1 or 0 where the plan needs a
  // hit or a miss, so that a slip in the plan shows.
  function automatic int model_write(logic [36:0] identity, logic [51:0] vpn, int line, int expect_hit = -1);
    int          stream;
    int          slot;
    int          decision;
    int unsigned id;

    stream   = int'(stream_of(identity));
    decision = reuse_of(identity, vpn, cycle + 2, cycle + 2 * longint'(u_root_port.pending()) + 48);
    if (decision == 2) fail($sformatf("sweep: the age of slot %0d leaves a reuse open", entry_slot[stream]));
    if (expect_hit >= 0 && decision != expect_hit) begin
      fail($sformatf("sweep: the plan needs a %s for stream %0d, the model gives a %s", expect_hit ? "hit" : "miss",
                     stream, decision == 1 ? "hit" : "miss"));
    end

    if (decision == 1) begin
      slot = entry_slot[stream];
      if (model_refs[slot] == 0) begin
        foreach (model_idle[index]) begin
          if (model_idle[index] == slot) begin
            model_idle.delete(index);
            break;
          end
        end
      end
      model_hits++;
    end else begin
      slot = victim();
      if (slot < 0) begin
        fail("sweep: a miss finds no free or idle slot");
        slot = 0;
      end else if (model_fresh < SLOTS) begin
        model_fresh++;
      end else begin
        void'(model_idle.pop_front());
      end
      model_owner[slot]      = stream;
      model_state[slot]      = SLOT_HELD;
      entry_valid[stream]    = 1'b1;
      entry_identity[stream] = identity;
      entry_vpn[stream]      = vpn;
      entry_slot[stream]     = slot;
      expected_requests.push_back('{identity: identity, vpn: vpn, slot: slot});
      model_misses++;
    end

    model_refs[slot]++;
    id = u_root_port.push(identity, address(vpn, line));
    write_slot[id] = slot;
    return slot;
  endfunction

  function automatic void model_release(int unsigned id);
    int slot;
    if (!write_slot.exists(id)) return;
    slot = write_slot[id];
    write_slot.delete(id);
    model_refs[slot]--;
    if (model_refs[slot] == 0) model_idle.push_back(slot);
  endfunction

  // Writes of a faulting slot leave no trace on the fabric
  function automatic void model_drop(int slot);
    int unsigned ids [$];
    foreach (write_slot[id]) if (write_slot[id] == slot) ids.push_back(id);
    foreach (ids[index]) model_release(ids[index]);
  endfunction

  // Ports seen by the model
  bit model_reset_seen = 0;

  always @(negedge rst_n) begin
    model_reset_seen = 1;
    if (model_on) model_reset();
  end

  always @(posedge clk) begin
    int found;
    logic [36:0] identity;
    if (model_on && rst_n === 1'b1 && !model_reset_seen) begin
      if (fab_valid === 1'b1) model_release(fab_data[31:0]);
      if (iommu_req_valid === 1'b1 && iommu_req_ready === 1'b1) begin
        identity = canonical({iommu_req_pasid_valid, iommu_req_pasid, iommu_req_rid});
        found    = -1;
        foreach (expected_requests[index]) begin
          if (found < 0 && expected_requests[index].identity == identity &&
              expected_requests[index].vpn == iommu_req_vpn) begin
            found = index;
          end
        end
        if (found < 0) begin
          fail($sformatf("sweep: request for slot %0d, vpn %h, identity %h, which the slot model does not expect",
                         iommu_req_tag, iommu_req_vpn, identity));
        end else begin
          if (int'(iommu_req_tag) != expected_requests[found].slot) begin
            fail($sformatf("sweep: stream %0d vpn %h requested slot %0d, the slot model takes slot %0d",
                           stream_of(identity), iommu_req_vpn, iommu_req_tag, expected_requests[found].slot));
          end
          expected_requests.delete(found);
        end
      end
    end
    model_reset_seen = 0;
  end

  // ====================================================================
  // Sweep steps
  // ====================================================================

  task automatic await_requests();
    longint start;
    start = cycle;
    while ((u_root_port.pending() != 0 || expected_requests.size() != 0) && cycle - start < 4000) @(posedge clk);
    wait_cycles(4);
    if (expected_requests.size() != 0) begin
      fail($sformatf("sweep: %0d requests of the slot model never came, the first for slot %0d",
                     expected_requests.size(), expected_requests[0].slot));
      expected_requests.delete();
    end
  endtask

  // Writes on answered slots are all gone
  function automatic bit answered_drained();
    foreach (write_slot[id]) if (model_state[write_slot[id]] != SLOT_HELD) return 0;
    return 1;
  endfunction

  // Answers in the given order. A faulting slot's writes never show on the
  // fabric, so its answer waits until every answered write has left and
  // the next answer waits until its own writes have been dropped. Its
  // place in the idle order is then known.
  task automatic answer(int tags [$]);
    longint at;
    longint start;
    int     tag;
    bit     fault;

    at = cycle + 2;
    foreach (tags[index]) begin
      tag   = tags[index];
      fault = fault_of(u_iommu.waiting[tag].identity, u_iommu.waiting[tag].vpn);
      if (fault) begin
        start = cycle;
        while (!answered_drained() && cycle - start < 2000) @(posedge clk);
        if (!answered_drained()) fail("sweep: answered writes still buffered after 2000 cycles");
        if (at < cycle + 2) at = cycle + 2;
      end
      u_iommu.respond_at(tag, at);
      model_state[tag]    = fault ? SLOT_FAULT : SLOT_READY;
      model_answered[tag] = at;
      if (fault) begin
        wait_until_cycle(at + DROP_GAP);
        model_drop(tag);
        at = cycle + 2;
      end else begin
        at = at + longint'($urandom_range(4, 1));
      end
    end
  endtask

  task automatic answer_shuffled();
    int tags [$];
    int pick;
    int held;
    await_requests();
    foreach (u_iommu.waiting[tag]) tags.push_back(tag);
    for (int index = tags.size() - 1; index > 0; index--) begin
      pick        = $urandom_range(index);
      held        = tags[index];
      tags[index] = tags[pick];
      tags[pick]  = held;
    end
    answer(tags);
  endtask

  // A run that has failed stops here, since the model no longer follows
  // the block
  task automatic step_end(string step);
    int held;
    wait_quiet(8000, step);
    held = 0;
    foreach (model_refs[slot]) if (model_refs[slot] != 0) held++;
    if (held != 0 || write_slot.num() != 0) begin
      fail($sformatf("%s: the slot model still holds %0d slots and %0d writes", step, held, write_slot.num()));
    end
    if (model_idle.size() != model_fresh) begin
      fail($sformatf("%s: %0d idle slots in the model for %0d used", step, model_idle.size(), model_fresh));
    end
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
  endtask

  // An idle slot that its stream can hit
  function automatic bit revisitable(int slot);
    int stream;
    stream = model_owner[slot];
    if (stream < 0 || model_refs[slot] != 0 || model_state[slot] != SLOT_READY) return 0;
    if (!entry_valid[stream] || entry_slot[stream] != slot) return 0;
    return age_of(slot, cycle, cycle + 400) == 0;
  endfunction

  // Hits on idle slots at chosen places of the idle order. Without faults
  // also a write to a page whose slot went to another stream, and a second
  // identity of a stream writing that stream's page.
  task automatic revisit_phase(bit faulting);
    int picks [$];
    int length;
    int start;
    int stream;
    int first;
    logic [36:0] identity;

    // Four in order, three in reverse, the tail and the middle
    length = model_idle.size();
    if (length >= 12) begin
      start = $urandom_range(length - 6, 1);
      for (int index = start; index < start + 4; index++) picks.push_back(model_idle[index]);
      start = $urandom_range(length - 5, 1);
      for (int index = start + 2; index >= start; index--) picks.push_back(model_idle[index]);
      picks.push_back(model_idle[length - 1]);
      picks.push_back(model_idle[length / 2]);
    end

    // Page of a slot taken by another stream
    first = $urandom_range(STREAMS - 1);
    for (int offset = 0; offset < STREAMS && !faulting; offset++) begin
      stream = (first + offset) % STREAMS;
      if (entry_valid[stream] && model_owner[entry_slot[stream]] != stream &&
          !fault_of(entry_identity[stream], entry_vpn[stream])) begin
        void'(model_write(entry_identity[stream], entry_vpn[stream], offset % 64, 0));
        break;
      end
    end

    // Same page, other owner tag
    stream = $urandom_range(STREAMS - 1);
    if (entry_valid[stream] && !faulting) begin
      identity = entry_identity[stream] == home_identity[stream] ? other_identity[stream] : home_identity[stream];
      void'(model_write(identity, entry_vpn[stream], 17, 0));
    end

    // Hits while idle
    foreach (picks[index]) begin
      stream = model_owner[picks[index]];
      if (revisitable(picks[index])) void'(model_write(entry_identity[stream], entry_vpn[stream], index, 1));
    end

    // The head last, so that the next miss meets its hit in the lookup
    if (model_idle.size() != 0 && revisitable(model_idle[0])) begin
      stream = model_owner[model_idle[0]];
      void'(model_write(entry_identity[stream], entry_vpn[stream], 33, 1));
    end
  endtask

  // Misses in groups of one to four streams whose chains interleave, so
  // that later writes of a chain meet the forwarding paths and the stored
  // page alike. The stream of each miss follows from the slot it takes.
  task automatic miss_phase(logic [6:0] mask, bit faulting, inout int planned);
    int          load [4];
    int          group [$];
    logic [51:0] group_vpn [$];
    int          size;
    int          stream;
    int          taken;
    logic [51:0] vpn;
    bit          full;

    foreach (load[slice]) load[slice] = 0;
    taken = 0;
    full  = 0;
    while (planned < SLOTS && taken < BATCH && !full) begin
      size = 1 + (planned / 3) % 4;
      group.delete();
      group_vpn.delete();
      for (int member = 0; member < size && planned < SLOTS && taken < BATCH; member++) begin
        stream = int'(7'(victim()) ^ mask);
        if (load[stream % 4] + CHAIN > SLICE_CAP) begin
          full = 1;
          break;
        end
        vpn = 52'h9_0000 + 52'(next_page * 5);
        next_page++;
        if (faulting) fault_pages[{home_identity[stream], vpn}] = 1'b1;
        void'(model_write(home_identity[stream], vpn, member, 0));
        group.push_back(stream);
        group_vpn.push_back(vpn);
        load[stream % 4] += CHAIN;
        planned++;
        taken++;
      end
      // Rest of each chain
      for (int link = 1; link < CHAIN; link++) begin
        foreach (group[member]) void'(model_write(home_identity[group[member]], group_vpn[member], (link * 9 + member) % 64, 1));
      end
    end
  endtask

  // Every slot taken once by the stream that the mask gives it
  task automatic sweep_round(int round, logic [6:0] mask, bit faulting);
    int planned;
    int step;
    planned = 0;
    step    = 0;
    while (planned < SLOTS && step < 12) begin
      revisit_phase(faulting);
      miss_phase(mask, faulting, planned);
      answer_shuffled();
      step_end($sformatf("sweep round %0d step %0d", round, step));
      step++;
    end
    if (planned < SLOTS) fail($sformatf("sweep round %0d: %0d misses planned", round, planned));
  endtask

  // A short limit, under which each page hits well inside it and misses
  // well past it. The misses past the limit take the next slots, which go
  // through the same steps.
  task automatic sweep_expiry();
    int          streams [$];
    int          tags [$];
    int          stream;
    logic [51:0] vpn;
    longint      last;

    // One held chain a slice takes a hit every cycle from the stored page
    // while the short limit ages every old slot, so that the page table sees
    // revocations of other streams in the cycles of those lookups
    for (int slice = 0; slice < 4; slice++) begin
      stream = int'(7'(victim()) & 7'h7C) | slice;
      vpn    = 52'h9_0000 + 52'(next_page * 5);
      next_page++;
      void'(model_write(home_identity[stream], vpn, slice, 0));
      streams.push_back(stream);
    end
    fork
      u_register_port.write(REG_AGE_LIMIT, 32'd256);
      for (int count = 0; count < 300; count++) begin
        stream = streams[count % 4];
        void'(model_write(home_identity[stream], entry_vpn[stream], count % 64, 1));
        @(posedge clk);
      end
    join
    model_age_limit = 256;
    answer_shuffled();
    step_end("sweep aging");
    streams.delete();

    // First pages under the short limit
    for (int member = 0; member < BATCH; member++) begin
      stream = int'(7'(victim()) ^ 7'h19);
      vpn    = 52'h9_0000 + 52'(next_page * 5);
      next_page++;
      void'(model_write(home_identity[stream], vpn, member, 0));
      void'(model_write(home_identity[stream], vpn, member + 1, 1));
      streams.push_back(stream);
    end

    for (int stage = 0; stage < 5; stage++) begin
      await_requests();
      tags.delete();
      foreach (streams[member]) tags.push_back(entry_slot[streams[member]]);
      answer(tags);

      // Well inside the limit
      foreach (streams[member]) begin
        stream = streams[member];
        wait_until_cycle(model_answered[entry_slot[stream]] + 120);
        void'(model_write(entry_identity[stream], entry_vpn[stream], 40, 1));
      end

      // Well past it
      last = 0;
      foreach (tags[member]) if (model_answered[tags[member]] > last) last = model_answered[tags[member]];
      wait_until_cycle(last + 2 * 256 + 48);
      foreach (streams[member]) begin
        stream = streams[member];
        void'(model_write(entry_identity[stream], entry_vpn[stream], 41, 0));
      end
    end
    answer_shuffled();
    step_end("sweep expiry");
  endtask

  task automatic test_sweep();
    logic [36:0] saved_identity [$];
    logic [51:0] saved_vpn [$];

    u_iommu.hold      = 1;
    u_fabric.capacity = 64;
    fault_permille    = 0;

    // Write numbers start high so that the upper bits of the low data word
    // change during the run
    u_root_port.next_id = 32'h0005_7000;
    for (int stream = 0; stream < STREAMS; stream++) begin
      home_identity[stream]  = identity_in_stream(stream, 1'b1, 20'(stream * 40503 + 7), stream * 300);
      other_identity[stream] = identity_in_stream(stream, 1'b0, 20'h5_A5A5 ^ 20'(stream), stream * 300 + 1000);
    end
    model_reset();
    model_on = 1;

    // One slot idle from the start, hit again from the head of the idle
    // order in round 0
    void'(model_write(home_identity[127], 52'h9_0001, 0, 0));
    answer_shuffled();
    step_end("sweep start");
    u_register_port.write(REG_AGE_LIMIT, 32'h0000_FFFF);
    model_age_limit = 'hFFFF;

    // Masks give every slot each slice once in the rounds without faults,
    // and every stream slots of both values of each bit
    sweep_round(0, 7'h00, 0);
    sweep_round(1, 7'h7F, 0);
    sweep_round(2, 7'h33, 1);
    sweep_round(3, 7'h2A, 0);
    sweep_round(4, 7'h4C, 1);
    sweep_round(5, 7'h55, 0);
    sweep_expiry();
    check_counters("sweep");

    // A core reset forgets every page, so each stream's last page misses
    // and takes the slots in number order
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (entry_valid[stream]) begin
        saved_identity.push_back(entry_identity[stream]);
        saved_vpn.push_back(entry_vpn[stream]);
      end
    end
    core_reset(5);
    wait_ready(200);
    foreach (saved_vpn[index]) void'(model_write(saved_identity[index], saved_vpn[index], index % 64, 0));
    answer_shuffled();
    step_end("sweep after reset");
    note($sformatf("sweep: %0d hits and %0d misses predicted", model_hits, model_misses));
    check_counters("sweep after reset");
    model_on = 0;
  endtask

  // ====================================================================
  // Test: writes without a PASID stay in their requester's stream
  // ====================================================================

  task automatic test_pasid_stream();
    logic [36:0] requester;
    logic [36:0] with_pasid;
    logic [51:0] data_page;
    logic [51:0] flag_page;
    int unsigned data_id;
    int unsigned flag_id;
    int          data_index;
    int          flag_index;
    longint      requests;

    requester  = make_identity(1'b0, 20'h0, 16'h0100);
    with_pasid = make_identity(1'b1, 20'h3, 16'h0100);
    data_page  = 52'hA_0100;
    flag_page  = 52'hA_0207;
    fabric_at.delete();
    fabric_address_of.delete();

    // The bench's own hash and translation ignore the PASID bits
    if (stream_of({1'b0, 20'h3, 16'h0100}) != stream_of(requester) ||
        stream_of({1'b0, 20'h7, 16'h0100}) != stream_of(requester) ||
        owner_of({1'b0, 20'h7, 16'h0100}) != owner_of(requester) ||
        ppn_of({1'b0, 20'h3, 16'h0100}, data_page) != ppn_of(requester, data_page)) begin
      fail("pasid: the bench hashes the PASID bits of a write without pasid_valid");
    end

    // Data then flag, the flag's page answered long before the data's
    u_iommu.hold = 1;
    data_id = u_root_port.push_wire(requester, 20'h3, address(data_page, 0));
    flag_id = u_root_port.push_wire(requester, 20'h7, address(flag_page, 1));
    await_transfer(requester, data_page, 0, "pasid data", data_index);
    await_transfer(requester, flag_page, 0, "pasid flag", flag_index);
    foreach (u_scoreboard.expected[id]) begin
      if (u_scoreboard.expected[id].identity !== requester) begin
        fail($sformatf("pasid: the scoreboard keeps write %0d under identity %h", id, u_scoreboard.expected[id].identity));
      end
    end
    if (flag_index >= 0) u_iommu.respond_at(u_iommu.transfers[flag_index].tag, cycle + 2);
    if (data_index >= 0) u_iommu.respond_at(u_iommu.transfers[data_index].tag, cycle + 400);
    await_fabric(data_id, "pasid data");
    await_fabric(flag_id, "pasid flag");
    if (fabric_at.exists(data_id) && fabric_at.exists(flag_id) && fabric_at[flag_id] < fabric_at[data_id]) begin
      fail($sformatf("pasid: the flag write reached the fabric %0d cycles before the data write",
                     fabric_at[data_id] - fabric_at[flag_id]));
    end
    u_iommu.hold = 0;
    wait_quiet(1000, "pasid order");

    // Other PASID bits hit the stream's last page, in order
    requests = u_iommu.requests;
    for (int line = 0; line < 16; line++) begin
      void'(u_root_port.push_wire(requester, 20'(line * 20'h1_1111 + 20'h8_0001), address(flag_page, 2 + line)));
    end
    wait_quiet(1000, "pasid hits");
    if (u_iommu.requests != requests) begin
      fail($sformatf("pasid: %0d requests for 16 writes of requester 0100 to its last page with other PASID bits",
                     u_iommu.requests - requests));
    end

    // A PASID with pasid_valid is another identity
    requests = u_iommu.requests;
    void'(u_root_port.push(with_pasid, address(flag_page, 20)));
    wait_quiet(1000, "pasid valid");
    if (u_iommu.requests != requests + 1) fail("pasid: PASID 3 with pasid_valid did not request its own translation");
    check_counters("pasid");
  endtask

  // ====================================================================
  // Test: owner tags stored for other streams
  // ====================================================================

  // Stream pairs (s, r), one for each owner-tag row r, so that a row
  // select stuck at 1 shows on the pair of its own row. s is 37, and 82
  // for row 37 itself.
  localparam int OWNER_STREAM = 37;
  localparam int OWNER_SPARE  = 82;

  // Next requester IDs of X and Y
  int owner_rid_x;
  int owner_rid_y;

  // Identity of a stream at or after a requester ID, which then moves past it.
  // The search wraps at 16 bits, so a wrapped result fails.
  task automatic owner_identity(int stream, bit pasid_valid, logic [19:0] pasid, inout int rid,
                                output logic [36:0] identity);
    identity = identity_in_stream(stream, pasid_valid, pasid, rid);
    if (int'(identity[15:0]) < rid) begin
      fail($sformatf("owner streams: no requester ID left for stream %0d at or after %0d", stream, rid));
    end
    rid = int'(identity[15:0]) + 1;
  endtask

  // Y shares X's stream and Z's owner tag, so it must miss on X's page
  task automatic owner_pair(int pair);
    logic [6:0]  stream_s;
    logic [6:0]  stream_r;
    logic [36:0] identity_x;
    logic [36:0] identity_y;
    logic [36:0] identity_z;
    logic [51:0] page;
    logic [45:0] expected;
    int unsigned id;
    int          index;
    longint      requests;
    longint      since;
    string       step;

    stream_r = 7'(pair);
    stream_s = pair == OWNER_STREAM ? 7'(OWNER_SPARE) : 7'(OWNER_STREAM);
    step     = $sformatf("owner streams %0d/%0d", stream_s, stream_r);

    // X and Y from requesters of stream s, and Z from the inverse hash.
    // Whether Z has pasid_valid set follows from Y's flag and the two
    // streams, so Y is tried with and without a PASID until Z can be sent.
    // X and Y differ in their PASID fields, so their requester IDs are
    // counted apart, and no identity serves two pairs.
    owner_identity(stream_s, 1'b1, 20'h0_7E11, owner_rid_x, identity_x);
    for (int attempt = 0; attempt < 8; attempt++) begin
      owner_identity(stream_s, attempt[0], 20'h0_3C5A, owner_rid_y, identity_y);
      identity_z = identity_of(owner_of(identity_y), stream_r);
      if (carried(identity_z)) break;
    end
    if (!carried(identity_z)) fail($sformatf("%s: no owner tag that both streams can carry", step));
    note($sformatf("%s: X %h, Y %h, Z %h, owner tags %h and %h", step, identity_x, identity_y, identity_z,
                   owner_of(identity_x), owner_of(identity_y)));

    page = 52'hE_2000 + 52'(pair * 16);
    while (ppn_of(identity_y, page) == ppn_of(identity_x, page)) page++;
    requests = u_iommu.requests;

    // X's translation of the page, then Z's tag on stream r
    id = u_root_port.push(identity_x, address(page, 0));
    await_fabric(id, step);
    id = u_root_port.push(identity_z, address(page + 52'd1, 1));
    await_fabric(id, step);
    if (u_iommu.requests != requests + 2) begin
      fail($sformatf("%s: %0d requests for the first writes of X and Z, expected 2", step, u_iommu.requests - requests));
    end

    // X still hits its page
    id = u_root_port.push(identity_x, address(page, 2));
    await_fabric(id, step);
    if (u_iommu.requests != requests + 2) fail($sformatf("%s: X missed on its own page", step));

    // Y misses and carries its own translation
    since    = cycle;
    expected = {ppn_of(identity_y, page), 6'd3};
    id = u_root_port.push(identity_y, address(page, 3));
    await_transfer(identity_y, page, since, step, index);
    await_fabric(id, step);
    if (u_iommu.requests != requests + 3) begin
      fail($sformatf("%s: %0d requests after Y's write, expected 3", step, u_iommu.requests - requests));
    end
    if (fabric_address_of.exists(id) && fabric_address_of[id] !== expected) begin
      fail($sformatf("%s: Y's write at %h, expected %h (X's page is at %h)", step, fabric_address_of[id], expected,
                     {ppn_of(identity_x, page), 6'd3}));
    end
  endtask

  task automatic test_owner_streams();
    fabric_at.delete();
    fabric_address_of.delete();

    // One-cycle translations keep the 128 pairs short
    u_iommu.latency_min = 1;
    u_iommu.latency_max = 1;
    owner_rid_x = 0;
    owner_rid_y = 0;

    for (int pair = 0; pair < STREAMS; pair++) owner_pair(pair);
    note($sformatf("owner streams: %0d pairs, requester IDs up to %0d for X and %0d for Y", STREAMS,
                   owner_rid_x - 1, owner_rid_y - 1));
    wait_quiet(1000, "owner streams");
    check_counters("owner streams");
  endtask

  // ====================================================================
  // Test: translation fence
  // ====================================================================

  // Core edge at which the last fence was requested, edge of the read that
  // found it complete, and edge at which the last write taken before it left
  longint fence_start = -1;
  longint fence_clear = -1;
  longint fenced_left = -1;
  bit     fence_watch = 0;

  function automatic int fenced_writes();
    int count;
    count = 0;
    foreach (u_scoreboard.expected[id]) begin
      if (u_scoreboard.expected[id].accepted < fence_start && !u_scoreboard.expected[id].fault) count++;
    end
    return count;
  endfunction

  always @(negedge clk) begin
    if (fence_watch && fenced_left < 0 && fenced_writes() == 0) fenced_left = cycle;
  end

  // No write taken before the fence may reach the fabric after the read
  // that found it complete. The first such write is reported.
  always @(posedge clk) begin
    int unsigned id;
    if (fence_watch && fence_clear >= 0 && rst_n === 1'b1 && fab_valid === 1'b1) begin
      id = fab_data[31:0];
      if (u_root_port.accept_at.exists(id) && u_root_port.accept_at[id] < fence_start) begin
        fail($sformatf("fence: write %0d, taken before the fence, reached the fabric after FENCE read 0", id));
        fence_clear = -1;
      end
    end
  end

  task automatic write_fence();
    fence_start = cycle;
    fence_clear = -1;
    fenced_left = -1;
    fence_watch = 1;
    u_register_port.write(REG_FENCE, 32'h1);
  endtask

  // Reads FENCE until bit 0 is 0. The 0 must come after every write taken
  // before the fence has left, and a 1 only from a read started while one
  // of them could still hold its slot. The 4 cycles allow for the release
  // two edges ahead of the fabric write and a register on the way.
  task automatic poll_fence(longint limit, string step, output int ones);
    logic [31:0] value;
    longint      start;
    ones  = 0;
    start = cycle;
    forever begin
      u_register_port.read(REG_FENCE, value);
      if (value[31:1] !== 31'h0) fail($sformatf("%s: FENCE reads %h", step, value));
      if (value[0] === 1'b0) begin
        if (fenced_writes() != 0) begin
          fail($sformatf("%s: FENCE reads 0 with %0d writes from before the fence buffered", step, fenced_writes()));
        end
        fence_clear = cycle;
        return;
      end
      ones++;
      if (fenced_left >= 0 && u_register_port.request_cycle > fenced_left + 4) begin
        fail($sformatf("%s: FENCE reads 1 in a read started %0d cycles after the last write from before the fence left",
                       step, u_register_port.request_cycle - fenced_left));
        return;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s: FENCE still reads 1 after %0d cycles with %0d writes from before the fence buffered",
                       step, limit, fenced_writes()));
        return;
      end
    end
  endtask

  // P to page Y, then Q to page X of one stream. X is answered at once and
  // Y a few thousand cycles later, while the fence waits for both.
  task automatic fence_pending();
    logic [36:0] writer;
    logic [36:0] idler;
    logic [51:0] page_x;
    logic [51:0] page_y;
    logic [51:0] page_z;
    int unsigned p_id;
    int unsigned q_id;
    int unsigned r_id;
    int unsigned s_id;
    int          index;
    int          ones;
    longint      since;
    logic [31:0] value;

    writer = identities[0];
    idler  = identities[1];
    page_x = 52'hB_0010;
    page_y = 52'hB_0020;
    page_z = 52'hB_0030;

    // Z answered and drained, its slot idle
    void'(u_root_port.push(idler, address(page_z, 0)));
    wait_quiet(1000, "fence idle page");

    u_iommu.hold = 1;
    p_id = u_root_port.push(writer, address(page_y, 1));
    q_id = u_root_port.push(writer, address(page_x, 2));
    await_transfer(writer, page_y, 0, "fence P", index);
    if (index >= 0) u_iommu.respond_at(u_iommu.transfers[index].tag, cycle + 3000);
    await_transfer(writer, page_x, 0, "fence Q", index);
    if (index >= 0) u_iommu.respond_at(u_iommu.transfers[index].tag, cycle + 4);
    wait_cycles(20);
    if (fabric_at.exists(p_id) || fabric_at.exists(q_id)) fail("fence: P or Q left ahead of P's translation");

    // The IOMMU maps X and Z elsewhere before the fence
    remap_page(writer, page_x);
    remap_page(idler, page_z);
    write_fence();
    u_register_port.read(REG_FENCE, value);
    if (value !== 32'h1) fail($sformatf("fence: FENCE reads %h just after the fence, with P and Q buffered", value));

    // Both pages miss after it and go out on the new translation
    since = cycle;
    r_id  = u_root_port.push(writer, address(page_x, 3));
    s_id  = u_root_port.push(idler, address(page_z, 4));
    await_transfer(writer, page_x, since, "fence R", index);
    if (index >= 0) u_iommu.respond_at(u_iommu.transfers[index].tag, cycle + 4);
    await_transfer(idler, page_z, since, "fence S", index);
    if (index >= 0) u_iommu.respond_at(u_iommu.transfers[index].tag, cycle + 4);
    await_fabric(s_id, "fence S");

    poll_fence(6000, "fence", ones);
    if (ones == 0) fail("fence: FENCE never read 1 while P and Q waited");
    note($sformatf("fence: %0d reads of 1, cleared %0d cycles after the fence, P left at %0d and Q at %0d",
                   ones, fence_clear - fence_start, fabric_at.exists(p_id) ? fabric_at[p_id] : -1,
                   fabric_at.exists(q_id) ? fabric_at[q_id] : -1));

    // A later write to X takes the new translation
    u_iommu.hold = 0;
    void'(u_root_port.push(writer, address(page_x, 5)));
    wait_quiet(4000, "fence pending");
  endtask

  // With nothing buffered the fence completes at the first read, and the
  // idle slot that it fenced takes no further hit
  task automatic fence_idle();
    logic [51:0] page;
    longint      requests;
    int          ones;

    page = 52'hB_0040;
    void'(u_root_port.push(identities[2], address(page, 0)));
    wait_quiet(1000, "fence idle");
    remap_page(identities[2], page);
    write_fence();
    poll_fence(400, "fence idle", ones);
    if (ones != 0) fail($sformatf("fence idle: FENCE read 1 %0d times with nothing buffered", ones));

    requests = u_iommu.requests;
    void'(u_root_port.push(identities[2], address(page, 1)));
    wait_quiet(1000, "fence idle");
    if (u_iommu.requests != requests + 1) fail("fence idle: a write to a fenced idle page sent no request");
  endtask

  // A stalled fabric keeps the fence pending. A second fence covers the
  // writes that another slice took in between.
  task automatic fence_stall();
    logic [31:0] value;
    logic [51:0] page;
    logic [51:0] other_page;
    longint      start;
    int          ones;

    page       = 52'hB_0050;
    other_page = 52'hB_0060;
    u_fabric.stall = 1;
    for (int count = 0; count < 100; count++) void'(u_root_port.push(identities[3], address(page, count % 64)));
    wait_cycles(400);
    if (u_scoreboard.waiting_writes() < 30) begin
      fail($sformatf("fence stall: %0d writes buffered behind the stall", u_scoreboard.waiting_writes()));
    end
    write_fence();

    start = cycle;
    while (cycle - start < 2000) begin
      u_register_port.read(REG_FENCE, value);
      if (value !== 32'h1) begin
        fail($sformatf("fence stall: FENCE reads %h during the stall with %0d writes from before the fence buffered",
                       value, fenced_writes()));
        break;
      end
    end

    for (int count = 0; count < 10; count++) void'(u_root_port.push(identities[4], address(other_page, count)));
    wait_cycles(200);
    write_fence();
    u_register_port.expect_value(REG_FENCE, 32'h1, "FENCE after a second fence during the stall");
    u_fabric.stall = 0;
    poll_fence(4000, "fence stall", ones);
    wait_quiet(4000, "fence stall");
  endtask

  // A core reset clears the fence, so the slots taken after it are not
  // fenced and writes stalled behind them leave FENCE at 0
  task automatic fence_reset();
    logic [51:0] page;
    longint      requests;

    page = 52'hB_0070;
    u_fabric.stall = 1;
    for (int count = 0; count < 90; count++) void'(u_root_port.push(identities[5], address(page, count % 64)));
    wait_cycles(300);
    write_fence();
    u_register_port.expect_value(REG_FENCE, 32'h1, "FENCE with writes stalled before a core reset");
    core_reset(4);
    wait_ready(200);

    requests = u_iommu.requests;
    for (int count = 0; count < 90; count++) void'(u_root_port.push(identities[5], address(page, count % 64)));
    wait_cycles(300);
    if (u_scoreboard.waiting_writes() == 0) fail("fence reset: no write buffered behind the stall");
    u_register_port.expect_value(REG_FENCE, 32'h0, "FENCE after a core reset, with writes stalled");
    if (u_iommu.requests != requests + 1) begin
      fail($sformatf("fence reset: %0d requests for one page after the reset", u_iommu.requests - requests));
    end
    u_fabric.stall = 0;
    wait_quiet(4000, "fence reset");
  endtask

  task automatic test_fence();
    pick_identities(8, 4'hF, 23000);
    fabric_at.delete();
    fabric_address_of.delete();
    fence_pending();
    fence_idle();
    fence_stall();
    fence_reset();
    fence_watch = 0;
    check_counters("fence");
  endtask

  // ====================================================================
  // Test: fabric credits after a core reset
  // ====================================================================

  // First edges after the last core reset with iommu_rsp_ready and with
  // fab_credit at 1
  longint rsp_ready_edge = -1;
  longint credit_edge    = -1;

  always @(negedge rst_n) begin
    rsp_ready_edge = -1;
    credit_edge    = -1;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && rsp_ready_edge < 0 && iommu_rsp_ready === 1'b1) rsp_ready_edge = cycle;
    if (rst_n === 1'b1 && credit_edge < 0 && fab_credit === 1'b1) credit_edge = cycle;
  end

  // STATUS once idle, then the writes that a stalled fabric receives, which
  // must be exactly the credits held
  task automatic count_credits(int expected, string step);
    logic [31:0] status;
    longint      delivered;
    int          writes;

    wait_cycles(300);
    u_register_port.read(REG_STATUS, status);
    if (status[7:0] !== 8'(expected)) begin
      fail($sformatf("%s: STATUS shows %0d credits once idle, expected %0d", step, status[7:0], expected));
    end

    u_fabric.stall = 1;
    delivered = u_scoreboard.deliver_count;
    writes    = (expected / 4 + 8) * 4;
    for (int count = 0; count < writes; count++) begin
      void'(u_root_port.push(identities[count % 4], address(52'hC_5000 + 52'(count % 4), count % 64)));
    end
    wait_cycles(writes + 400);
    if (u_scoreboard.deliver_count - delivered != expected) begin
      fail($sformatf("%s: %0d writes sent to a stalled fabric, expected %0d", step,
                     u_scoreboard.deliver_count - delivered, expected));
    end
    u_register_port.read(REG_STATUS, status);
    if (status[7:0] !== 8'd0) fail($sformatf("%s: STATUS shows %0d credits with all spent", step, status[7:0]));
    u_fabric.stall = 0;
    wait_quiet(4000, step);
  endtask

  task automatic test_credits();
    int          counts [3];
    int          gaps;
    int          writes;
    longint      lost;
    logic [36:0] spread [$];

    // One stream in each slice
    for (int slice = 0; slice < 4; slice++) begin
      pick_identities(1, 1 << slice, 25000 + slice * 100);
      spread.push_back(identities[0]);
    end
    identities = spread;

    // Full counts from the largest down, each from the first edge with
    // iommu_rsp_ready at 1
    counts = '{255, 64, 5};
    foreach (counts[index]) begin
      u_fabric.capacity = counts[index];
      core_reset(4);
      wait_ready(200);
      if (credit_edge != rsp_ready_edge) begin
        fail($sformatf("credits: first credit at edge %0d, iommu_rsp_ready first 1 at edge %0d", credit_edge,
                       rsp_ready_edge));
      end
      count_credits(counts[index], $sformatf("credits %0d", counts[index]));
    end

    // One stream back to back after the reset
    u_fabric.capacity = 64;
    core_reset(4);
    wait_ready(200);
    void'(u_root_port.push(identities[1], address(52'hC_6000, 0)));
    wait_quiet(1000, "credits rate warm-up");
    writes = 1200;
    u_scoreboard.keep_times = 1;
    u_scoreboard.accept_cycle.delete();
    u_scoreboard.deliver_cycle.delete();
    for (int count = 0; count < writes; count++) void'(u_root_port.push(identities[1], address(52'hC_6000, count % 64)));
    wait_quiet(4000, "credits rate");
    u_scoreboard.keep_times = 0;
    gaps = 0;
    if (u_scoreboard.deliver_cycle.size() == writes) begin
      for (int index = 100; index < writes - 100; index++) begin
        if (u_scoreboard.deliver_cycle[index] != u_scoreboard.deliver_cycle[index - 1] + 1) gaps++;
      end
    end else begin
      fail($sformatf("credits rate: %0d of %0d writes delivered", u_scoreboard.deliver_cycle.size(), writes));
    end
    if (gaps != 0) fail($sformatf("credits rate: %0d idle fabric cycles in the steady window after the reset", gaps));
    check_counters("credits");

    // A fabric that returns its credits while the block still holds its
    // reset loses those that meet iommu_rsp_ready at 0
    u_fabric.early_credits = 1;
    u_fabric.credits_lost  = 0;
    core_reset(4);
    wait_ready(200);
    lost = u_fabric.credits_lost;
    note($sformatf("credits: %0d credits returned ahead of iommu_rsp_ready, first at edge %0d, ready at %0d",
                   lost, credit_edge, rsp_ready_edge));
    if (lost == 0) fail("credits: the early fabric returned no credit during the block's reset");
    count_credits(64 - int'(lost), "credits returned early");

    // The rule restored by the next reset
    u_fabric.early_credits = 0;
    core_reset(4);
    wait_ready(200);
    count_credits(64, "credits after early return");
    check_counters("credits");
  endtask

  // ====================================================================
  // Test: a new page for every write, over every stream
  // ====================================================================

  task automatic test_scattered_misses();
    int     writes;
    longint first;
    longint last;
    longint requests;
    real    ingress;
    real    egress;
    real    floor;

    writes = 4000;
    floor  = 0.95 * 54.4;
    u_iommu.latency_min    = 40;
    u_iommu.latency_max    = 40;
    u_iommu.ready_permille = 1000;
    u_fabric.capacity      = 64;
    pick_identities(STREAMS, 4'hF, 27000);

    requests = u_iommu.requests;
    u_scoreboard.keep_times = 1;
    u_scoreboard.accept_cycle.delete();
    u_scoreboard.deliver_cycle.delete();
    for (int count = 0; count < writes; count++) begin
      void'(u_root_port.push(identities[count % STREAMS], address(52'h20_0000 + 52'(count), count % 64)));
    end
    wait_quiet(40000, "scattered misses");
    u_scoreboard.keep_times = 0;
    if (u_iommu.requests - requests != writes) begin
      fail($sformatf("scattered misses: %0d requests for %0d new pages", u_iommu.requests - requests, writes));
    end

    // Rate over the middle 80% of the writes
    if (u_scoreboard.accept_cycle.size() == writes && u_scoreboard.deliver_cycle.size() == writes) begin
      first   = u_scoreboard.accept_cycle[writes / 10];
      last    = u_scoreboard.accept_cycle[writes * 9 / 10];
      ingress = gbps(writes * 8 / 10, real'(last - first) * period_ns);
      first   = u_scoreboard.deliver_cycle[writes / 10];
      last    = u_scoreboard.deliver_cycle[writes * 9 / 10];
      egress  = gbps(writes * 8 / 10, real'(last - first) * period_ns);
      $display("FIGURE miss_ingress_gbps %.2f", ingress);
      $display("FIGURE miss_egress_gbps %.2f", egress);
      if (ingress < floor || egress < floor) begin
        fail($sformatf("scattered misses: %.2f GB/s in and %.2f GB/s out, below %.2f GB/s", ingress, egress, floor));
      end
    end else begin
      fail($sformatf("scattered misses: %0d writes in and %0d out of %0d", u_scoreboard.accept_cycle.size(),
                     u_scoreboard.deliver_cycle.size(), writes));
    end
    check_counters("scattered misses");
  endtask

  // ====================================================================
  // Test: resets asserted close to clock edges
  // ====================================================================

  // Core reset asserted a given time ahead of the edge that follows a cycle
  // in which rp_valid is 1 and rp_ready is as asked. A pulse shorter than
  // that time ends before the edge.
  task automatic reset_ahead(real ahead_ns, real pulse_ns, logic ready, string step);
    int tries;
    tries = 0;
    do begin
      @(posedge clk);
      #(0.01);
      tries++;
    end while (!(rp_valid === 1'b1 && rp_ready === ready) && tries < 4000);
    if (tries >= 4000) begin
      fail($sformatf("%s: no cycle with rp_valid 1 and rp_ready %b", step, ready));
      return;
    end
    #(period_ns - 0.01 - ahead_ns);
    note($sformatf("%s: rst_n falls %.3f ns ahead of an edge", step, ahead_ns));
    fork
      assert_core_reset();
      if (pulse_ns > 0.0) begin
        #(pulse_ns);
        rst_n = 1'b1;
      end
    join
    if (pulse_ns <= 0.0) begin
      wait_cycles(4);
      #(period_ns * 0.3);
      rst_n = 1'b1;
    end
    wait_ready(200);
  endtask

  task automatic test_reset_edges();
    logic [36:0] identity;
    logic [51:0] page;
    logic [31:0] rdata;
    bit          done;
    bit          ack_at_fall;
    int          ack_falls;
    real         ahead [4];
    real         pulse [4];

    pick_identities(4, 4'hF, 29000);
    identity = identities[0];
    page     = 52'hD_1000;
    void'(u_root_port.push(identity, address(page, 0)));
    wait_quiet(1000, "reset edges warm-up");

    // 30 ps ahead, just after the edge before and mid-cycle, then pulses
    // that end 30 ps after the edge and before it
    ahead = '{0.030, period_ns - 0.030, 0.030, period_ns * 0.5};
    pulse = '{0.0, 0.0, 0.060, period_ns * 0.2};
    foreach (ahead[index]) begin
      for (int count = 0; count < 300; count++) void'(u_root_port.push(identity, address(page, count % 64)));
      wait_cycles(20);
      reset_ahead(ahead[index], pulse[index], 1'b1, $sformatf("reset edges %0d", index));
      wait_quiet(4000, "reset edges");
      check_counters("reset edges");
    end
    if (u_scoreboard.taken_in_reset.num() < 4) begin
      fail($sformatf("reset edges: %0d writes taken at the first edge of the 4 resets", u_scoreboard.taken_in_reset.num()));
    end

    // rp_ready at 0 as the reset asserts, with the slices full
    u_fabric.stall = 1;
    for (int count = 0; count < 400; count++) void'(u_root_port.push(identity, address(page, count % 64)));
    reset_ahead(0.030, 0.0, 1'b0, "reset edges, back-pressure");
    u_fabric.stall = 0;
    wait_quiet(4000, "reset edges back-pressure");
    check_counters("reset edges back-pressure");

    // reg_rst_n 30 ps ahead of each reg_clk edge of a read, core traffic
    // running, and the first edge must leave csr_ack at 0
    ack_falls = 0;
    for (int count = 0; count < 600; count++) begin
      void'(u_root_port.push(identities[count % 4], address(page + 52'(count % 4), count % 64)));
    end
    for (int edge_number = 1; edge_number <= 12; edge_number++) begin
      fork
        u_register_port.access(1'b0, REG_ID, '0, rdata, done);
        begin
          wait (csr_req === 1'b1);
          if (edge_number == 1) begin
            #(REG_PERIOD_NS / 2.0 - 0.030);
          end else begin
            repeat (edge_number - 1) @(posedge reg_clk);
            #(REG_PERIOD_NS - 0.030);
          end
          ack_at_fall = csr_ack === 1'b1;
          if (ack_at_fall) ack_falls++;
          reg_rst_n = 1'b0;
          @(posedge reg_clk);
          #(0.05);
          if (csr_ack !== 1'b0) begin
            fail($sformatf("reset edges: csr_ack is %b after the first reg_clk edge of the register reset", csr_ack));
          end
          #(REG_PERIOD_NS * 2.7);
          reg_rst_n = 1'b1;
        end
      join
      if (done && rdata !== ID_VALUE) fail($sformatf("reset edges: ID read as %h around a register reset", rdata));
      repeat (3) @(posedge reg_clk);
      u_register_port.read(REG_ID, rdata);
      if (rdata !== ID_VALUE) fail($sformatf("reset edges: ID read as %h after a register reset", rdata));
    end
    if (ack_falls == 0) fail("reset edges: csr_ack was never 1 as the register reset asserted");
    note($sformatf("reset edges: csr_ack was 1 at %0d of 12 register resets", ack_falls));
    wait_quiet(4000, "reset edges register");
    check_counters("reset edges register");
  endtask

  // ====================================================================
  // Test: ready writes of several streams of one slice leave back to back
  // ====================================================================

  // Ready writes per stream of the slice, one row a round
  localparam int ADVERT_ROUNDS = 7;

  int advert_runs [ADVERT_ROUNDS][4] = '{
    '{1, 1, 0, 0},
    '{1, 2, 0, 0},
    '{2, 2, 0, 0},
    '{1, 1, 1, 0},
    '{2, 1, 1, 0},
    '{1, 1, 1, 1},
    '{3, 3, 0, 0}
  };

  // The writes of a round become ready while the fabric is stopped and the
  // block holds no credit. The fabric then returns a credit every cycle, so
  // the advertised sum must let the whole round leave in consecutive cycles.
  task automatic advert_round(int slice, int round, logic [36:0] filler);
    int     total;
    int     gap;
    int     pages;
    longint delivered;
    longint requests;
    longint start;
    string  runs;
    string  step;

    total = 0;
    runs  = "";
    foreach (advert_runs[round][stream]) begin
      if (advert_runs[round][stream] == 0) continue;
      total += advert_runs[round][stream];
      runs = runs == "" ? $sformatf("%0d", advert_runs[round][stream])
                        : $sformatf("%s+%0d", runs, advert_runs[round][stream]);
    end
    step = $sformatf("advert slice %0d streams %s", slice, runs);

    // Every credit spent on writes held by the stopped fabric
    u_fabric.stall = 1;
    delivered = u_scoreboard.deliver_count;
    for (int count = 0; count < u_fabric.capacity; count++) begin
      void'(u_root_port.push(filler, address(52'hD_F000, count % 64)));
    end
    start = cycle;
    while (u_scoreboard.deliver_count - delivered < u_fabric.capacity && cycle - start < 400) @(posedge clk);
    if (u_scoreboard.deliver_count - delivered != u_fabric.capacity) begin
      fail($sformatf("%s: %0d of %0d writes sent to the stopped fabric", step,
                     u_scoreboard.deliver_count - delivered, u_fabric.capacity));
    end
    delivered = u_scoreboard.deliver_count;

    // Writes of the round, a new page in each stream
    requests = u_iommu.requests;
    pages    = 0;
    foreach (advert_runs[round][stream]) begin
      if (advert_runs[round][stream] != 0) pages++;
      for (int line = 0; line < advert_runs[round][stream]; line++) begin
        void'(u_root_port.push(identities[stream], address(52'hD_0000 + 52'(round * 4 + stream), line)));
      end
    end
    start = cycle;
    while ((u_iommu.requests - requests != pages || u_iommu.outstanding() != 0 || u_iommu.presenting) &&
           cycle - start < 400) @(posedge clk);
    if (u_iommu.requests - requests != pages || u_iommu.outstanding() != 0) begin
      fail($sformatf("%s: %0d of %0d pages translated", step, u_iommu.requests - requests - u_iommu.outstanding(),
                     pages));
    end
    wait_cycles(20);
    if (u_scoreboard.deliver_count != delivered) begin
      fail($sformatf("%s: %0d writes left with every credit spent", step, u_scoreboard.deliver_count - delivered));
    end

    // Fabric restarted
    u_scoreboard.keep_times = 1;
    u_scoreboard.accept_cycle.delete();
    u_scoreboard.deliver_cycle.delete();
    @(negedge clk);
    u_fabric.stall = 0;
    wait_quiet(400, step);
    u_scoreboard.keep_times = 0;

    if (u_scoreboard.deliver_cycle.size() != total) begin
      fail($sformatf("%s: %0d of %0d ready writes delivered", step, u_scoreboard.deliver_cycle.size(), total));
      return;
    end
    for (int index = 1; index < total; index++) begin
      gap = int'(u_scoreboard.deliver_cycle[index] - u_scoreboard.deliver_cycle[index - 1]);
      if (gap != 1) begin
        fail($sformatf("%s: ready write %0d of %0d left %0d cycles after the one before, %s %0d",
                       step, index + 1, total, gap, "expected back to back under an advertisement of",
                       total < 4 ? total : 4));
        break;
      end
    end
  endtask

  task automatic test_advert();
    logic [36:0] filler;
    int          slices [2];

    // Eight credits cover the largest round, so the credits of the held
    // writes alone let a round leave at full rate
    u_fabric.capacity = 8;
    core_reset(4);
    wait_ready(200);

    slices = '{0, 3};
    foreach (slices[index]) begin
      pick_identities(5, 1 << slices[index], 31000 + slices[index] * 100);
      filler = identities[4];
      for (int round = 0; round < ADVERT_ROUNDS; round++) advert_round(slices[index], round, filler);
    end
    check_counters("advert");
  endtask

  // ====================================================================
  // Run
  // ====================================================================

  initial begin
    #(0.003);
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s not finished after %.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Settings back to their defaults and a core reset between the tests of
  // one run
  task automatic next_test();
    u_root_port.rate_permille = 1000;
    u_root_port.wiggle        = 0;
    u_iommu.hold              = 0;
    u_iommu.ready_permille    = 1000;
    u_iommu.latency_min       = 8;
    u_iommu.latency_max       = 40;
    u_fabric.capacity         = 64;
    u_fabric.stall            = 0;
    u_fabric.drain_permille   = 1000;
    u_fabric.early_credits    = 0;
    u_scoreboard.keep_times   = 0;
    fault_permille            = 0;
    model_on                  = 0;
    fence_watch               = 0;
    fault_pages.delete();
    page_generation.delete();
    fabric_at.delete();
    fabric_address_of.delete();
    core_reset(4);
    u_root_port.clear();
    wait_ready(200);
  endtask

  task automatic run_test(string name);
    note($sformatf("test %s", name));
    case (name)
      "workload":         test_workload();
      "latency":          test_latency();
      "one_stream":       test_one_stream();
      "recycle":          test_recycle();
      "race":             test_race();
      "case":             test_case();
      "protocol":         test_protocol();
      "backpressure":     test_backpressure();
      "resets":           test_resets();
      "registers":        test_registers();
      "sweep":            test_sweep();
      "pasid_stream":     test_pasid_stream();
      "owner_streams":    test_owner_streams();
      "fence":            test_fence();
      "credits":          test_credits();
      "scattered_misses": test_scattered_misses();
      "reset_edges":      test_reset_edges();
      "advert":           test_advert();
      default:            fail({"unknown test ", name});
    endcase
  endtask

  initial begin
    #(0.002);
    note($sformatf("run %s seed %0d, core clock %.3f ns", test_name, seed, period_ns));
    start_up();
    foreach (tests[index]) begin
      if (index > 0) next_test();
      run_test(tests[index]);
    end
    wait_cycles(20);
    note($sformatf("%0d writes in, %0d out, %0d discarded by resets", u_scoreboard.accept_count,
                   u_scoreboard.deliver_count, u_scoreboard.discarded));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
