// ----------------------------------------------------------------------
// wob.sv  Translated-write ordering buffer, top level
// ----------------------------------------------------------------------

module wob
  import wob_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          reg_clk,
  input  logic                          reg_rst_n,

  // Root port
  input  logic                          rp_valid,
  output logic                          rp_ready,
  input  logic [DATA_BITS-1:0]          rp_data,
  input  logic [BE_BITS-1:0]            rp_be,
  input  logic [ADDR_BITS-1:0]          rp_addr,
  input  logic [RID_BITS-1:0]           rp_rid,
  input  logic [PASID_BITS-1:0]         rp_pasid,
  input  logic                          rp_pasid_valid,

  // IOMMU
  output logic                          iommu_req_valid,
  input  logic                          iommu_req_ready,
  output logic [SLOT_BITS-1:0]          iommu_req_tag,
  output logic [VPN_BITS-1:0]           iommu_req_vpn,
  output logic [RID_BITS-1:0]           iommu_req_rid,
  output logic [PASID_BITS-1:0]         iommu_req_pasid,
  output logic                          iommu_req_pasid_valid,
  input  logic                          iommu_rsp_valid,
  output logic                          iommu_rsp_ready,
  input  logic [SLOT_BITS-1:0]          iommu_rsp_tag,
  input  logic [PPN_BITS-1:0]           iommu_rsp_ppn,
  input  logic                          iommu_rsp_fault,

  // Fabric
  output logic                          fab_valid,
  output logic [PPN_BITS+LINE_BITS-1:0] fab_addr,
  output logic [DATA_BITS-1:0]          fab_data,
  output logic [BE_BITS-1:0]            fab_be,
  input  logic                          fab_credit,

  // Register port
  input  logic                          csr_req,
  input  logic                          csr_write,
  input  logic [7:0]                    csr_addr,
  input  logic [31:0]                   csr_wdata,
  output logic                          csr_ack,
  output logic [31:0]                   csr_rdata,

  // Test
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [8:0]                    scan_in,
  output logic [8:0]                    scan_out
);

  localparam int SPACE_BITS = 4;
  localparam int REVOKES    = 4;

  // Resets
  logic                   core_sync_rst_n;
  logic                   core_rst_n;
  logic                   ready_rst_n;
  logic                   response_rst_n;
  logic                   reg_sync_rst_n;
  logic                   reg_domain_rst_n;

  // Ingress to lookup
  logic                   head_valid;
  logic                   head_room;
  logic [STREAM_BITS-1:0] head_stream;
  logic [OWNER_BITS-1:0]  head_owner;
  logic [VPN_BITS-1:0]    head_vpn;
  logic [LINE_BITS-1:0]   head_line;
  logic [RID_BITS-1:0]    head_rid;
  logic [PASID_BITS-1:0]  head_pasid;
  logic                   head_pasid_valid;
  logic                   write_accepted;

  // Lookup to slot manager and request queue, registered both ways
  logic [SLOT_BITS:0]     slots_available;
  logic [SPACE_BITS-1:0]  request_space;
  logic [SLOT_BITS-1:0]   victim_first;
  logic                   victim_first_fresh;
  logic [SLOT_BITS-1:0]   victim_second;
  logic                   victim_second_fresh;
  logic [SLOT_BITS-1:0]   victim_third;
  logic                   victim_third_fresh;
  logic [REVOKES-1:0]                  revoke_valid;
  logic [REVOKES-1:0][STREAM_BITS-1:0] revoke_stream;
  logic                   decide_valid;
  logic                   decide_hit;
  logic [SLOT_BITS-1:0]   decide_slot;
  logic                   decide_fresh;
  logic [STREAM_BITS-1:0] decide_stream;
  logic [SLOT_BITS-1:0]   decide_previous_slot;
  logic                   decide_previous_named;
  logic [VPN_BITS-1:0]    decide_vpn;
  logic [RID_BITS-1:0]    decide_rid;
  logic [PASID_BITS-1:0]  decide_pasid;
  logic                   decide_pasid_valid;

  // IOMMU port to slot manager
  logic                   sent_valid;
  logic [SLOT_BITS-1:0]   sent_slot;
  logic [SLOT_BITS-1:0]   response_slot;
  logic                   response_waiting;
  logic                   wake_valid;
  logic [SLOT_BITS-1:0]   wake_slot;
  logic                   wake_fault;
  logic [PPN_BITS-1:0]    wake_ppn;
  logic                   stray;

  // Merge
  logic                   release_valid;
  logic [SLOT_BITS-1:0]   release_slot;
  logic [7:0]             credits_held;
  logic                   dropped;
  logic [15:0]            age_limit;

  // Translation fence
  logic                   fence_request;
  logic                   fence_valid;
  logic                   fence_busy;

  // Slice buses, index k is the west edge of slice k
  logic [SLICES:0]                  ing_valid;
  logic [SLICES:0][HOP_BITS-1:0]    ing_hop;
  logic [SLICES:0][DATA_BITS-1:0]   ing_data;
  logic [SLICES:0][BE_BITS-1:0]     ing_be;
  logic [SLICES:0]                  hdr_valid;
  logic [SLICES:0][HOP_BITS-1:0]    hdr_hop;
  logic [SLICES:0][INDEX_BITS-1:0]  hdr_stream;
  logic [SLICES:0][SLOT_BITS-1:0]   hdr_slot;
  logic [SLICES:0]                  hdr_new_slot;
  logic [SLICES:0][LINE_BITS-1:0]   hdr_line;
  logic [SLICES:0][RID_BITS-1:0]    hdr_rid;
  logic [SLICES:0][PASID_BITS-1:0]  hdr_pasid;
  logic [SLICES:0]                  hdr_pasid_valid;
  logic [SLICES:0]                  egr_valid;
  logic [SLICES:0][DATA_BITS-1:0]   egr_data;
  logic [SLICES:0][BE_BITS-1:0]     egr_be;
  logic [SLICES:0][LINE_BITS-1:0]   egr_line;
  logic [SLICES:0][7:0]             chain;
  logic                             unused_east;
  logic                             unused_scan;

  // Slice control ports
  logic [SLICES-1:0]                grant;
  logic [SLICES-1:0][2:0]           adv_count;
  logic [SLICES-1:0]                slot_valid;
  logic [SLICES-1:0][SLOT_BITS-1:0] slot_id;
  logic [SLICES-1:0]                slot_fault;
  logic [SLICES-1:0]                free_entry;

  // ======================================================================
  // Resets
  // ======================================================================

  wob_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_sync_rst_n)
  );

  // Each ready port has its own copy, apart from the synchronous reset
  // tree, so that the copy is placed at its port. The ready copy clears the
  // rp_ready register. The response copy drives iommu_rsp_ready and resets
  // the fabric credits, which must count from the edge at which
  // iommu_rsp_ready rises.
  wob_reset_sync u_ready_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (ready_rst_n)
  );

  wob_reset_sync u_response_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (response_rst_n)
  );

  wob_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_sync_rst_n)
  );

  // The units are reset one edge behind their synchronizer, so rp_ready and
  // csr_ack, which the synchronizer outputs clear, fall an edge ahead of the
  // logic behind them. These stay plain flops and join the scan chains.
  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_rst_n;
  end

  always_ff @(posedge reg_clk) begin
    reg_domain_rst_n <= reg_sync_rst_n;
  end

  // ======================================================================
  // Units
  // ======================================================================

  wob_ingress u_ingress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ready_rst_n      (ready_rst_n),
    .scan_en          (scan_en),
    .rp_valid         (rp_valid),
    .rp_ready         (rp_ready),
    .rp_data          (rp_data),
    .rp_be            (rp_be),
    .rp_addr          (rp_addr),
    .rp_rid           (rp_rid),
    .rp_pasid         (rp_pasid),
    .rp_pasid_valid   (rp_pasid_valid),
    .payload_valid    (ing_valid[0]),
    .payload_hop      (ing_hop[0]),
    .payload_data     (ing_data[0]),
    .payload_be       (ing_be[0]),
    .free_entry       (free_entry),
    .head_valid       (head_valid),
    .head_room        (head_room),
    .head_stream      (head_stream),
    .head_owner       (head_owner),
    .head_vpn         (head_vpn),
    .head_line        (head_line),
    .head_rid         (head_rid),
    .head_pasid       (head_pasid),
    .head_pasid_valid (head_pasid_valid),
    .write_accepted   (write_accepted)
  );

  wob_page_table #(
    .SPACE_BITS (SPACE_BITS),
    .REVOKES    (REVOKES)
  ) u_page_table (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .sync_rst_n            (core_sync_rst_n),
    .scan_en               (scan_en),
    .head_valid            (head_valid),
    .head_room             (head_room),
    .head_stream           (head_stream),
    .head_owner            (head_owner),
    .head_vpn              (head_vpn),
    .head_line             (head_line),
    .head_rid              (head_rid),
    .head_pasid            (head_pasid),
    .head_pasid_valid      (head_pasid_valid),
    .slots_available       (slots_available),
    .request_space         (request_space),
    .victim_first          (victim_first),
    .victim_first_fresh    (victim_first_fresh),
    .victim_second         (victim_second),
    .victim_second_fresh   (victim_second_fresh),
    .victim_third          (victim_third),
    .victim_third_fresh    (victim_third_fresh),
    .revoke_valid          (revoke_valid),
    .revoke_stream         (revoke_stream),
    .fence_valid           (fence_valid),
    .decide_valid          (decide_valid),
    .decide_hit            (decide_hit),
    .decide_slot           (decide_slot),
    .decide_fresh          (decide_fresh),
    .decide_stream         (decide_stream),
    .decide_previous_slot  (decide_previous_slot),
    .decide_previous_named (decide_previous_named),
    .decide_vpn            (decide_vpn),
    .decide_rid            (decide_rid),
    .decide_pasid          (decide_pasid),
    .decide_pasid_valid    (decide_pasid_valid),
    .hdr_valid             (hdr_valid[0]),
    .hdr_hop               (hdr_hop[0]),
    .hdr_stream            (hdr_stream[0]),
    .hdr_slot              (hdr_slot[0]),
    .hdr_new_slot          (hdr_new_slot[0]),
    .hdr_line              (hdr_line[0]),
    .hdr_rid               (hdr_rid[0]),
    .hdr_pasid             (hdr_pasid[0]),
    .hdr_pasid_valid       (hdr_pasid_valid[0])
  );

  wob_slot_manager u_slot_manager (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .sync_rst_n           (core_sync_rst_n),
    .scan_en              (scan_en),
    .age_limit            (age_limit),
    .victim_first         (victim_first),
    .victim_first_fresh   (victim_first_fresh),
    .victim_second        (victim_second),
    .victim_second_fresh  (victim_second_fresh),
    .victim_third         (victim_third),
    .victim_third_fresh   (victim_third_fresh),
    .slots_available      (slots_available),
    .apply_valid          (decide_valid),
    .apply_hit            (decide_hit),
    .apply_slot           (decide_slot),
    .apply_fresh          (decide_fresh),
    .apply_stream         (decide_stream),
    .apply_previous_slot  (decide_previous_slot),
    .apply_previous_named (decide_previous_named),
    .revoke_valid         (revoke_valid),
    .revoke_stream        (revoke_stream),
    .sent_valid           (sent_valid),
    .sent_slot            (sent_slot),
    .wake_valid           (wake_valid),
    .wake_slot            (wake_slot),
    .wake_fault           (wake_fault),
    .release_valid        (release_valid),
    .release_slot         (release_slot),
    .response_slot        (response_slot),
    .response_waiting     (response_waiting),
    .fence_request        (fence_request),
    .fence_valid          (fence_valid),
    .fence_busy           (fence_busy)
  );

  wob_iommu_port #(
    .SPACE_BITS (SPACE_BITS)
  ) u_iommu_port (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .ready_rst_n           (response_rst_n),
    .scan_en               (scan_en),
    .miss_valid            (decide_valid && !decide_hit),
    .miss_slot             (decide_slot),
    .miss_vpn              (decide_vpn),
    .miss_rid              (decide_rid),
    .miss_pasid            (decide_pasid),
    .miss_pasid_valid      (decide_pasid_valid),
    .request_space         (request_space),
    .iommu_req_valid       (iommu_req_valid),
    .iommu_req_ready       (iommu_req_ready),
    .iommu_req_tag         (iommu_req_tag),
    .iommu_req_vpn         (iommu_req_vpn),
    .iommu_req_rid         (iommu_req_rid),
    .iommu_req_pasid       (iommu_req_pasid),
    .iommu_req_pasid_valid (iommu_req_pasid_valid),
    .sent_valid            (sent_valid),
    .sent_slot             (sent_slot),
    .iommu_rsp_valid       (iommu_rsp_valid),
    .iommu_rsp_ready       (iommu_rsp_ready),
    .iommu_rsp_tag         (iommu_rsp_tag),
    .iommu_rsp_ppn         (iommu_rsp_ppn),
    .iommu_rsp_fault       (iommu_rsp_fault),
    .response_slot         (response_slot),
    .response_waiting      (response_waiting),
    .wake_valid            (wake_valid),
    .wake_slot             (wake_slot),
    .wake_fault            (wake_fault),
    .wake_ppn              (wake_ppn),
    .stray                 (stray)
  );

  wob_merge u_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .credit_rst_n  (response_rst_n),
    .adv_count     (adv_count),
    .grant         (grant),
    .slot_valid    (slot_valid),
    .slot_id       (slot_id),
    .slot_fault    (slot_fault),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .egress_valid  (egr_valid[SLICES]),
    .egress_data   (egr_data[SLICES]),
    .egress_be     (egr_be[SLICES]),
    .egress_line   (egr_line[SLICES]),
    .wake_valid    (wake_valid),
    .wake_slot     (wake_slot),
    .wake_fault    (wake_fault),
    .wake_ppn      (wake_ppn),
    .fab_valid     (fab_valid),
    .fab_addr      (fab_addr),
    .fab_data      (fab_data),
    .fab_be        (fab_be),
    .fab_credit    (fab_credit),
    .credits_held  (credits_held),
    .dropped       (dropped)
  );

  wob_csr u_csr (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_domain_rst_n),
    .ack_rst_n       (reg_sync_rst_n),
    .csr_req         (csr_req),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .sync_rst_n      (core_sync_rst_n),
    .age_limit       (age_limit),
    .fence_request   (fence_request),
    .fence_busy      (fence_busy),
    .fault_event     (dropped),
    .stray_event     (stray),
    .request_event   (sent_valid),
    .write_in_event  (write_accepted),
    .write_out_event (fab_valid),
    .credits_held    (credits_held),
    .slots_available (slots_available)
  );

  // ======================================================================
  // Slices, west to east
  // ======================================================================

  // Nothing enters the egress bus from the west of slice 0
  assign egr_valid[0] = 1'b0;
  assign egr_data[0]  = '0;
  assign egr_be[0]    = '0;
  assign egr_line[0]  = '0;
  assign chain[0]     = scan_in[7:0];

  // The slices take the core synchronizer output itself. It asserts at
  // once, so no slice runs an edge on the state that it powered up in, and
  // it releases the slices an edge before the units that feed them.
  wob_slice u_slice0 (
    .clk                 (clk),
    .rst_n               (core_sync_rst_n),
    .ing_in_valid        (ing_valid[0]),
    .ing_in_hop          (ing_hop[0]),
    .ing_in_data         (ing_data[0]),
    .ing_in_be           (ing_be[0]),
    .ing_out_valid       (ing_valid[1]),
    .ing_out_hop         (ing_hop[1]),
    .ing_out_data        (ing_data[1]),
    .ing_out_be          (ing_be[1]),
    .hdr_in_valid        (hdr_valid[0]),
    .hdr_in_hop          (hdr_hop[0]),
    .hdr_in_stream       (hdr_stream[0]),
    .hdr_in_slot         (hdr_slot[0]),
    .hdr_in_new_slot     (hdr_new_slot[0]),
    .hdr_in_line         (hdr_line[0]),
    .hdr_in_rid          (hdr_rid[0]),
    .hdr_in_pasid        (hdr_pasid[0]),
    .hdr_in_pasid_valid  (hdr_pasid_valid[0]),
    .hdr_out_valid       (hdr_valid[1]),
    .hdr_out_hop         (hdr_hop[1]),
    .hdr_out_stream      (hdr_stream[1]),
    .hdr_out_slot        (hdr_slot[1]),
    .hdr_out_new_slot    (hdr_new_slot[1]),
    .hdr_out_line        (hdr_line[1]),
    .hdr_out_rid         (hdr_rid[1]),
    .hdr_out_pasid       (hdr_pasid[1]),
    .hdr_out_pasid_valid (hdr_pasid_valid[1]),
    .egr_in_valid        (egr_valid[0]),
    .egr_in_data         (egr_data[0]),
    .egr_in_be           (egr_be[0]),
    .egr_in_line         (egr_line[0]),
    .egr_out_valid       (egr_valid[1]),
    .egr_out_data        (egr_data[1]),
    .egr_out_be          (egr_be[1]),
    .egr_out_line        (egr_line[1]),
    .wake_valid          (wake_valid),
    .wake_slot           (wake_slot),
    .wake_fault          (wake_fault),
    .grant               (grant[0]),
    .adv_count           (adv_count[0]),
    .slot_valid          (slot_valid[0]),
    .slot_id             (slot_id[0]),
    .slot_fault          (slot_fault[0]),
    .free_entry          (free_entry[0]),
    .scan_en             (scan_en),
    .scan_in             (chain[0]),
    .scan_out            (chain[1])
  );

  wob_slice u_slice1 (
    .clk                 (clk),
    .rst_n               (core_sync_rst_n),
    .ing_in_valid        (ing_valid[1]),
    .ing_in_hop          (ing_hop[1]),
    .ing_in_data         (ing_data[1]),
    .ing_in_be           (ing_be[1]),
    .ing_out_valid       (ing_valid[2]),
    .ing_out_hop         (ing_hop[2]),
    .ing_out_data        (ing_data[2]),
    .ing_out_be          (ing_be[2]),
    .hdr_in_valid        (hdr_valid[1]),
    .hdr_in_hop          (hdr_hop[1]),
    .hdr_in_stream       (hdr_stream[1]),
    .hdr_in_slot         (hdr_slot[1]),
    .hdr_in_new_slot     (hdr_new_slot[1]),
    .hdr_in_line         (hdr_line[1]),
    .hdr_in_rid          (hdr_rid[1]),
    .hdr_in_pasid        (hdr_pasid[1]),
    .hdr_in_pasid_valid  (hdr_pasid_valid[1]),
    .hdr_out_valid       (hdr_valid[2]),
    .hdr_out_hop         (hdr_hop[2]),
    .hdr_out_stream      (hdr_stream[2]),
    .hdr_out_slot        (hdr_slot[2]),
    .hdr_out_new_slot    (hdr_new_slot[2]),
    .hdr_out_line        (hdr_line[2]),
    .hdr_out_rid         (hdr_rid[2]),
    .hdr_out_pasid       (hdr_pasid[2]),
    .hdr_out_pasid_valid (hdr_pasid_valid[2]),
    .egr_in_valid        (egr_valid[1]),
    .egr_in_data         (egr_data[1]),
    .egr_in_be           (egr_be[1]),
    .egr_in_line         (egr_line[1]),
    .egr_out_valid       (egr_valid[2]),
    .egr_out_data        (egr_data[2]),
    .egr_out_be          (egr_be[2]),
    .egr_out_line        (egr_line[2]),
    .wake_valid          (wake_valid),
    .wake_slot           (wake_slot),
    .wake_fault          (wake_fault),
    .grant               (grant[1]),
    .adv_count           (adv_count[1]),
    .slot_valid          (slot_valid[1]),
    .slot_id             (slot_id[1]),
    .slot_fault          (slot_fault[1]),
    .free_entry          (free_entry[1]),
    .scan_en             (scan_en),
    .scan_in             (chain[1]),
    .scan_out            (chain[2])
  );

  wob_slice u_slice2 (
    .clk                 (clk),
    .rst_n               (core_sync_rst_n),
    .ing_in_valid        (ing_valid[2]),
    .ing_in_hop          (ing_hop[2]),
    .ing_in_data         (ing_data[2]),
    .ing_in_be           (ing_be[2]),
    .ing_out_valid       (ing_valid[3]),
    .ing_out_hop         (ing_hop[3]),
    .ing_out_data        (ing_data[3]),
    .ing_out_be          (ing_be[3]),
    .hdr_in_valid        (hdr_valid[2]),
    .hdr_in_hop          (hdr_hop[2]),
    .hdr_in_stream       (hdr_stream[2]),
    .hdr_in_slot         (hdr_slot[2]),
    .hdr_in_new_slot     (hdr_new_slot[2]),
    .hdr_in_line         (hdr_line[2]),
    .hdr_in_rid          (hdr_rid[2]),
    .hdr_in_pasid        (hdr_pasid[2]),
    .hdr_in_pasid_valid  (hdr_pasid_valid[2]),
    .hdr_out_valid       (hdr_valid[3]),
    .hdr_out_hop         (hdr_hop[3]),
    .hdr_out_stream      (hdr_stream[3]),
    .hdr_out_slot        (hdr_slot[3]),
    .hdr_out_new_slot    (hdr_new_slot[3]),
    .hdr_out_line        (hdr_line[3]),
    .hdr_out_rid         (hdr_rid[3]),
    .hdr_out_pasid       (hdr_pasid[3]),
    .hdr_out_pasid_valid (hdr_pasid_valid[3]),
    .egr_in_valid        (egr_valid[2]),
    .egr_in_data         (egr_data[2]),
    .egr_in_be           (egr_be[2]),
    .egr_in_line         (egr_line[2]),
    .egr_out_valid       (egr_valid[3]),
    .egr_out_data        (egr_data[3]),
    .egr_out_be          (egr_be[3]),
    .egr_out_line        (egr_line[3]),
    .wake_valid          (wake_valid),
    .wake_slot           (wake_slot),
    .wake_fault          (wake_fault),
    .grant               (grant[2]),
    .adv_count           (adv_count[2]),
    .slot_valid          (slot_valid[2]),
    .slot_id             (slot_id[2]),
    .slot_fault          (slot_fault[2]),
    .free_entry          (free_entry[2]),
    .scan_en             (scan_en),
    .scan_in             (chain[2]),
    .scan_out            (chain[3])
  );

  wob_slice u_slice3 (
    .clk                 (clk),
    .rst_n               (core_sync_rst_n),
    .ing_in_valid        (ing_valid[3]),
    .ing_in_hop          (ing_hop[3]),
    .ing_in_data         (ing_data[3]),
    .ing_in_be           (ing_be[3]),
    .ing_out_valid       (ing_valid[4]),
    .ing_out_hop         (ing_hop[4]),
    .ing_out_data        (ing_data[4]),
    .ing_out_be          (ing_be[4]),
    .hdr_in_valid        (hdr_valid[3]),
    .hdr_in_hop          (hdr_hop[3]),
    .hdr_in_stream       (hdr_stream[3]),
    .hdr_in_slot         (hdr_slot[3]),
    .hdr_in_new_slot     (hdr_new_slot[3]),
    .hdr_in_line         (hdr_line[3]),
    .hdr_in_rid          (hdr_rid[3]),
    .hdr_in_pasid        (hdr_pasid[3]),
    .hdr_in_pasid_valid  (hdr_pasid_valid[3]),
    .hdr_out_valid       (hdr_valid[4]),
    .hdr_out_hop         (hdr_hop[4]),
    .hdr_out_stream      (hdr_stream[4]),
    .hdr_out_slot        (hdr_slot[4]),
    .hdr_out_new_slot    (hdr_new_slot[4]),
    .hdr_out_line        (hdr_line[4]),
    .hdr_out_rid         (hdr_rid[4]),
    .hdr_out_pasid       (hdr_pasid[4]),
    .hdr_out_pasid_valid (hdr_pasid_valid[4]),
    .egr_in_valid        (egr_valid[3]),
    .egr_in_data         (egr_data[3]),
    .egr_in_be           (egr_be[3]),
    .egr_in_line         (egr_line[3]),
    .egr_out_valid       (egr_valid[4]),
    .egr_out_data        (egr_data[4]),
    .egr_out_be          (egr_be[4]),
    .egr_out_line        (egr_line[4]),
    .wake_valid          (wake_valid),
    .wake_slot           (wake_slot),
    .wake_fault          (wake_fault),
    .grant               (grant[3]),
    .adv_count           (adv_count[3]),
    .slot_valid          (slot_valid[3]),
    .slot_id             (slot_id[3]),
    .slot_fault          (slot_fault[3]),
    .free_entry          (free_entry[3]),
    .scan_en             (scan_en),
    .scan_in             (chain[3]),
    .scan_out            (chain[4])
  );

  // Slice 3 passes the ingress buses on to nowhere
  assign unused_east = ^{ing_valid[SLICES], ing_hop[SLICES], ing_data[SLICES], ing_be[SLICES],
                         hdr_valid[SLICES], hdr_hop[SLICES], hdr_stream[SLICES], hdr_slot[SLICES],
                         hdr_new_slot[SLICES], hdr_line[SLICES], hdr_rid[SLICES], hdr_pasid[SLICES],
                         hdr_pasid_valid[SLICES]};

  // The register-clock chain is stitched after synthesis
  assign unused_scan = scan_in[8];
  assign scan_out    = {1'b0, chain[SLICES]};

endmodule
