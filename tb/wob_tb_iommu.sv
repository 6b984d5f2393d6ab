// ----------------------------------------------------------------------
// wob_tb_iommu.sv  IOMMU model answering translation requests
// ----------------------------------------------------------------------

module wob_tb_iommu
  import wob_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        iommu_req_valid,
  output logic        iommu_req_ready,
  input  logic [6:0]  iommu_req_tag,
  input  logic [51:0] iommu_req_vpn,
  input  logic [15:0] iommu_req_rid,
  input  logic [19:0] iommu_req_pasid,
  input  logic        iommu_req_pasid_valid,
  output logic        iommu_rsp_valid,
  input  logic        iommu_rsp_ready,
  output logic [6:0]  iommu_rsp_tag,
  output logic [39:0] iommu_rsp_ppn,
  output logic        iommu_rsp_fault
);

  typedef struct {
    logic [36:0] identity;
    logic [51:0] vpn;
    longint      issued;
    longint      due;
    bit          held;
  } request_t;

  typedef struct {
    int          tag;
    logic [36:0] identity;
    logic [51:0] vpn;
    longint      at;
  } transfer_t;

  typedef struct {
    logic [6:0]  tag;
    logic [39:0] ppn;
    logic        fault;
    bit          stray;
    longint      at;
  } response_t;

  // Settings
  int ready_permille = 1000;
  bit trace          = 0;
  int latency_min    = 8;
  int latency_max    = 40;
  bit hold           = 0;

  // State
  request_t  waiting [int];
  response_t extra [$];
  response_t current;
  bit        presenting = 0;
  int        reset_edges = 0;

  // Records
  longint requests        = 0;
  longint strays          = 0;
  longint responses       = 0;
  longint last_request_cycle  = -1;
  int     last_request_tag    = -1;
  longint last_response_cycle = -1;
  int     last_response_tag   = -1;
  int     tag_uses [SLOTS];
  int     tag_order [$];
  transfer_t transfers [$];

  function automatic int outstanding();
    return waiting.num();
  endfunction

  function automatic void clear_records();
    requests = 0;
    strays   = 0;
    tag_order.delete();
    foreach (tag_uses[tag]) tag_uses[tag] = 0;
  endfunction

  // A held request is answered only when the test asks, at a chosen edge
  function automatic void respond_at(int tag, longint at);
    response_t response;
    if (!waiting.exists(tag)) begin
      fail($sformatf("iommu: respond_at for tag %0d, which has no request", tag));
      return;
    end
    response.tag   = 7'(tag);
    response.ppn   = ppn_of(waiting[tag].identity, waiting[tag].vpn);
    response.fault = fault_of(waiting[tag].identity, waiting[tag].vpn);
    response.stray = 1'b0;
    response.at    = at;
    waiting[tag].held = 1'b1;
    waiting[tag].due  = at;
    extra.push_back(response);
  endfunction

  function automatic void release_all();
    foreach (waiting[tag]) begin
      if (!waiting[tag].held) waiting[tag].due = cycle + 1;
    end
    hold = 0;
  endfunction

  // The caller must know that no slot waits for this tag
  function automatic void inject_stray(int tag, longint at);
    response_t response;
    response.tag   = 7'(tag);
    response.ppn   = 40'hBA_0000_0000 | 40'(tag);
    response.fault = 1'b0;
    response.stray = 1'b1;
    response.at    = at;
    extra.push_back(response);
  endfunction

  initial begin
    iommu_req_ready = 1'b0;
    iommu_rsp_valid = 1'b0;
    iommu_rsp_tag   = '0;
    iommu_rsp_ppn   = '0;
    iommu_rsp_fault = 1'b0;
    foreach (tag_uses[tag]) tag_uses[tag] = 0;
    trace = $test$plusargs("trace");
  end

  // Responses to requests issued before a core reset are dropped here
  always @(negedge rst_n) begin
    requests = 0;
    strays   = 0;
    waiting.delete();
    extra.delete();
    transfers.delete();
    presenting  = 0;
    reset_edges = 2;
    iommu_rsp_valid <= 1'b0;
  end

  always @(posedge clk) begin
    logic [36:0] identity;
    int          chosen;
    int          candidates [$];

    candidates.delete();

    // Request transfer, void at the two edges after the reset asserted
    if (rst_n && reset_edges == 0 && iommu_req_valid && iommu_req_ready) begin
      identity = canonical({iommu_req_pasid_valid, iommu_req_pasid, iommu_req_rid});
      if (waiting.exists(int'(iommu_req_tag))) begin
        fail($sformatf("iommu: request for tag %0d, which already waits for a response", iommu_req_tag));
      end
      waiting[int'(iommu_req_tag)] = '{identity: identity, vpn: iommu_req_vpn, issued: cycle,
                                       due: hold ? 64'h7FFF_FFFF_FFFF_FFFF
                                                 : cycle + longint'($urandom_range(latency_max, latency_min)),
                                       held: 1'b0};
      requests++;
      tag_uses[iommu_req_tag]++;
      tag_order.push_back(int'(iommu_req_tag));
      transfers.push_back('{tag: int'(iommu_req_tag), identity: identity, vpn: iommu_req_vpn, at: cycle});
      last_request_cycle = cycle;
      last_request_tag   = int'(iommu_req_tag);
      if (trace) note($sformatf("iommu: request tag %0d vpn %h identity %h", iommu_req_tag, iommu_req_vpn, identity));
    end

    // Response transfer
    if (rst_n && presenting && iommu_rsp_valid && iommu_rsp_ready) begin
      if (current.stray) begin
        strays++;
      end else begin
        waiting.delete(int'(current.tag));
        responses++;
      end
      last_response_cycle = cycle;
      last_response_tag   = int'(current.tag);
      if (trace) note($sformatf("iommu: response tag %0d ppn %h fault %b%s", current.tag, current.ppn,
                                current.fault, current.stray ? " (stray)" : ""));
      presenting = 0;
    end

    // Next response: scheduled ones at their edge, else any due request
    if (rst_n && !presenting) begin
      chosen = -1;
      foreach (extra[index]) begin
        if (chosen < 0 && extra[index].at <= cycle + 1) chosen = index;
      end
      if (chosen >= 0) begin
        current = extra[chosen];
        extra.delete(chosen);
        if (!current.stray && current.at < cycle + 1) begin
          fail($sformatf("iommu: scheduled response for tag %0d left late", current.tag));
        end
        presenting = 1;
      end else if (!hold) begin
        foreach (waiting[tag]) begin
          if (!waiting[tag].held && waiting[tag].due <= cycle + 1 && waiting[tag].issued < cycle + 1) begin
            candidates.push_back(tag);
          end
        end
        if (candidates.size() != 0) begin
          chosen = candidates[$urandom_range(candidates.size() - 1)];
          current.tag   = 7'(chosen);
          current.ppn   = ppn_of(waiting[chosen].identity, waiting[chosen].vpn);
          current.fault = fault_of(waiting[chosen].identity, waiting[chosen].vpn);
          current.stray = 1'b0;
          waiting[chosen].held = 1'b1;
          presenting = 1;
        end
      end
    end

    iommu_rsp_valid <= presenting;
    iommu_rsp_tag   <= presenting ? current.tag : '0;
    iommu_rsp_ppn   <= presenting ? current.ppn : '0;
    iommu_rsp_fault <= presenting ? current.fault : 1'b0;
    iommu_req_ready <= ($urandom_range(999) < ready_permille);
    if (reset_edges != 0) reset_edges--;
  end

endmodule
