// ----------------------------------------------------------------------
// wob_slice_scan_tb.sv  Scan shift bench of the slice netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module wob_slice_scan_tb;

  import wob_pkg::*;

  localparam int  CHAINS     = 8;
  localparam int  MAX_CYCLES = 16384;
  localparam real HALF       = 5.0;

  // Clock, reset and test
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b1;
  logic                  scan_en = 1'b1;
  logic [CHAINS-1:0]     scan_in = '0;
  logic [CHAINS-1:0]     scan_out;

  // Functional inputs held low
  logic                  ing_in_valid = 1'b0;
  logic [HOP_BITS-1:0]   ing_in_hop = '0;
  logic [DATA_BITS-1:0]  ing_in_data = '0;
  logic [BE_BITS-1:0]    ing_in_be = '0;
  logic                  hdr_in_valid = 1'b0;
  logic [HOP_BITS-1:0]   hdr_in_hop = '0;
  logic [INDEX_BITS-1:0] hdr_in_stream = '0;
  logic [SLOT_BITS-1:0]  hdr_in_slot = '0;
  logic                  hdr_in_new_slot = 1'b0;
  logic [LINE_BITS-1:0]  hdr_in_line = '0;
  logic [RID_BITS-1:0]   hdr_in_rid = '0;
  logic [PASID_BITS-1:0] hdr_in_pasid = '0;
  logic                  hdr_in_pasid_valid = 1'b0;
  logic                  egr_in_valid = 1'b0;
  logic [DATA_BITS-1:0]  egr_in_data = '0;
  logic [BE_BITS-1:0]    egr_in_be = '0;
  logic [LINE_BITS-1:0]  egr_in_line = '0;
  logic                  wake_valid = 1'b0;
  logic [SLOT_BITS-1:0]  wake_slot = '0;
  logic                  wake_fault = 1'b0;
  logic                  grant = 1'b0;

  // Functional outputs
  logic                  ing_out_valid;
  logic [HOP_BITS-1:0]   ing_out_hop;
  logic [DATA_BITS-1:0]  ing_out_data;
  logic [BE_BITS-1:0]    ing_out_be;
  logic                  hdr_out_valid;
  logic [HOP_BITS-1:0]   hdr_out_hop;
  logic [INDEX_BITS-1:0] hdr_out_stream;
  logic [SLOT_BITS-1:0]  hdr_out_slot;
  logic                  hdr_out_new_slot;
  logic [LINE_BITS-1:0]  hdr_out_line;
  logic [RID_BITS-1:0]   hdr_out_rid;
  logic [PASID_BITS-1:0] hdr_out_pasid;
  logic                  hdr_out_pasid_valid;
  logic                  egr_out_valid;
  logic [DATA_BITS-1:0]  egr_out_data;
  logic [BE_BITS-1:0]    egr_out_be;
  logic [LINE_BITS-1:0]  egr_out_line;
  logic [2:0]            adv_count;
  logic                  slot_valid;
  logic [SLOT_BITS-1:0]  slot_id;
  logic                  slot_fault;
  logic                  free_entry;

  wob_slice dut (.*);

  // Shift
  // scan_out is sampled before each new bit is applied, so a bit applied
  // in cycle c is seen in cycle c + length.
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  string             pattern_file;
  int                cycles;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "SHIFT the bench needs +patterns and +cycles");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "SHIFT %0d cycles are more than the bench holds", cycles);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    #(HALF);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $display("SHIFT %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
      #(HALF) clk = 1'b1;
      #(HALF) clk = 1'b0;
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
