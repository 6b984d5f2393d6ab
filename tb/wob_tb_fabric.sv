// ----------------------------------------------------------------------
// wob_tb_fabric.sv  Fabric model with a credited write buffer
// ----------------------------------------------------------------------

module wob_tb_fabric
  import wob_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         block_ready,
  input  logic         fab_valid,
  input  logic [45:0]  fab_addr,
  input  logic [511:0] fab_data,
  input  logic [63:0]  fab_be,
  output logic         fab_credit
);

  // Settings
  int capacity      = 64;
  int drain_permille = 1000;
  bit stall         = 0;

  // State
  int     occupancy = 0;
  int     owed      = 0;
  bit     credit_on = 0;
  longint received  = 0;
  bit     reset_seen = 0;

  function automatic int credits_outside();
    return occupancy + owed;
  endfunction

  // The fabric's end leaves reset with the block's, which iommu_rsp_ready
  // shows, so the first credit meets the first edge after the reset.
  assign fab_credit = credit_on && block_ready && rst_n;

  initial begin
    owed = capacity;
  end

  always @(negedge rst_n) begin
    occupancy  = 0;
    owed       = capacity;
    reset_seen = 1;
  end

  // A write on the port in the cycle in which the reset asserted is void,
  // also when the reset has ended again by the next edge
  always @(posedge clk) begin
    if (rst_n && !reset_seen) begin
      // A credit returned at this edge cannot yet cover a write at it
      if (fab_valid) begin
        received++;
        if (occupancy + owed >= capacity) begin
          fail($sformatf("fabric: write to %h without a credit (%0d buffered, %0d not yet returned)",
                         fab_addr, occupancy, owed));
        end else begin
          occupancy++;
        end
      end

      if (fab_credit) begin
        owed--;
      end

      if (!stall && occupancy > 0 && $urandom_range(999) < drain_permille) begin
        occupancy--;
        owed++;
      end
    end
    reset_seen = 0;
    credit_on <= owed > 0;
  end

endmodule
