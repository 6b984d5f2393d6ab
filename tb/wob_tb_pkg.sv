// ----------------------------------------------------------------------
// wob_tb_pkg.sv  Testbench constants, hash, translation and reporting
// ----------------------------------------------------------------------

package wob_tb_pkg;

  // ====================================================================
  // Sizes and register map
  // ====================================================================

  localparam int STREAMS       = 128;
  localparam int SLOTS         = 128;
  localparam int AGE_TOLERANCE = 256;

  localparam logic [7:0] REG_ID              = 8'h00;
  localparam logic [7:0] REG_AGE_LIMIT       = 8'h04;
  localparam logic [7:0] REG_FAULT_DROPS     = 8'h08;
  localparam logic [7:0] REG_STRAY_RESPONSES = 8'h0C;
  localparam logic [7:0] REG_IOMMU_REQUESTS  = 8'h10;
  localparam logic [7:0] REG_WRITES_IN       = 8'h14;
  localparam logic [7:0] REG_WRITES_OUT      = 8'h18;
  localparam logic [7:0] REG_STATUS          = 8'h1C;
  localparam logic [7:0] REG_FENCE           = 8'h20;

  localparam logic [31:0] ID_VALUE        = 32'h574F_4201;
  localparam logic [31:0] AGE_LIMIT_RESET = 32'h0000_1000;

  // ====================================================================
  // Run state shared by every unit of the bench
  // ====================================================================

  // Edge number of the core clock, advanced at each falling edge so that
  // every process woken by a rising edge reads the same value
  longint cycle = 0;
  real    period_ns = 1.176;
  int     errors = 0;
  int     error_lines = 0;

  // Translation faults, by rate and by page ({identity, vpn})
  int fault_permille = 0;
  bit fault_pages [logic [88:0]];

  // Pages remapped by the IOMMU, with the number of times ({identity, vpn})
  int page_generation [logic [88:0]];

  function automatic void fail(string message);
    errors++;
    if (error_lines < 40) begin
      error_lines++;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // ====================================================================
  // Identity hash
  // ====================================================================

  function automatic logic [36:0] identity_hash(logic [36:0] x0);
    logic [36:0] x1;
    logic [36:0] x2;
    logic [36:0] x3;
    logic [36:0] x4;
    x1 = x0 ^ (x0 << 11);
    x2 = x1 ^ (x1 >> 13);
    x3 = x2 ^ (x2 << 7);
    x4 = x3 ^ (x3 >> 17);
    return x4;
  endfunction

  // The PASID bits of a write without a PASID are not part of its identity
  function automatic logic [36:0] canonical(logic [36:0] identity);
    return identity[36] ? identity : {17'b0, identity[15:0]};
  endfunction

  function automatic logic [6:0] stream_of(logic [36:0] identity);
    logic [36:0] hash;
    hash = identity_hash(canonical(identity));
    return hash[6:0];
  endfunction

  function automatic logic [29:0] owner_of(logic [36:0] identity);
    logic [36:0] hash;
    hash = identity_hash(canonical(identity));
    return hash[36:7];
  endfunction

  function automatic logic [36:0] make_identity(bit pasid_valid, logic [19:0] pasid, logic [15:0] rid);
    return canonical({pasid_valid, pasid, rid});
  endfunction

  // Inverse of the hash, so that a test can choose stream and owner tag.
  // Half of the inverses have pasid_valid at 0 and PASID bits set, which no
  // write can carry, so the caller must check the result with canonical().
  function automatic logic [36:0] undo_right(logic [36:0] value, int shift);
    logic [36:0] x;
    x = value;
    for (int step = 0; step < 37 / shift + 1; step++) x = value ^ (x >> shift);
    return x;
  endfunction

  function automatic logic [36:0] undo_left(logic [36:0] value, int shift);
    logic [36:0] x;
    x = value;
    for (int step = 0; step < 37 / shift + 1; step++) x = value ^ (x << shift);
    return x;
  endfunction

  function automatic logic [36:0] identity_of(logic [29:0] owner, logic [6:0] stream);
    logic [36:0] x;
    x = undo_right({owner, stream}, 17);
    x = undo_left(x, 7);
    x = undo_right(x, 13);
    x = undo_left(x, 11);
    if (identity_hash(x) !== {owner, stream}) fail($sformatf("hash not inverted for owner %h stream %0d", owner, stream));
    return x;
  endfunction

  // First identity at or after rid start with the given stream
  function automatic logic [36:0] identity_in_stream(int stream, bit pasid_valid, logic [19:0] pasid,
                                                     int start);
    logic [36:0] identity;
    for (int rid = start; rid < start + 65536; rid++) begin
      identity = make_identity(pasid_valid, pasid, rid[15:0]);
      if (stream_of(identity) == 7'(stream)) return identity;
    end
    fail($sformatf("no identity found for stream %0d", stream));
    return '0;
  endfunction

  // ====================================================================
  // Translation and payload functions
  // ====================================================================

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x >> 30);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 27);
    x = x * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 31);
    return x;
  endfunction

  function automatic logic [63:0] page_hash(logic [36:0] identity, logic [51:0] vpn);
    logic [88:0] page;
    logic [63:0] hash;
    page = {canonical(identity), vpn};
    hash = mix64({12'b0, vpn} ^ mix64({27'b0, page[88:52]}));
    if (page_generation.exists(page)) hash = hash ^ mix64(64'(page_generation[page]) ^ 64'h0F0F_0000_0000_0000);
    return hash;
  endfunction

  // The IOMMU maps the page to another physical page from now on
  function automatic void remap_page(logic [36:0] identity, logic [51:0] vpn);
    logic [88:0] page;
    page = {canonical(identity), vpn};
    if (page_generation.exists(page)) page_generation[page]++;
    else page_generation[page] = 1;
  endfunction

  function automatic logic [39:0] ppn_of(logic [36:0] identity, logic [51:0] vpn);
    logic [63:0] hash;
    hash = page_hash(identity, vpn);
    return hash[63:24];
  endfunction

  function automatic bit fault_of(logic [36:0] identity, logic [51:0] vpn);
    logic [63:0] hash;
    if (fault_pages.exists({canonical(identity), vpn})) return 1'b1;
    hash = mix64(page_hash(identity, vpn) ^ 64'h5A5A_F00D_0000_0001);
    return (hash % 1000) < 64'(fault_permille);
  endfunction

  // The write number sits in the low word, so a fabric write names its source
  function automatic logic [511:0] data_of(int unsigned id);
    logic [511:0] data;
    data[31:0]  = id;
    data[63:32] = ~id;
    for (int word = 1; word < 8; word++) begin
      data[word*64 +: 64] = mix64({id, 32'(word)});
    end
    return data;
  endfunction

  // One write in eight has a partial byte enable
  function automatic logic [63:0] be_of(int unsigned id);
    logic [63:0] hash;
    hash = mix64({32'hBE00_0000, id});
    if (hash[2:0] != 3'd0) return '1;
    return mix64(hash) | 64'h1;
  endfunction

  function automatic logic [45:0] fabric_address(logic [36:0] identity, logic [63:0] addr);
    return {ppn_of(identity, addr[63:12]), addr[11:6]};
  endfunction

  function automatic real gbps(longint writes, real nanoseconds);
    if (nanoseconds <= 0.0) return 0.0;
    return 64.0 * real'(writes) / nanoseconds;
  endfunction

endpackage
