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
  int capacity       = 64;
  int drain_permille = 1000;
  bit stall          = 0;
  bit early_credits  = 0;

  // State
  int     occupancy    = 0;
  int     owed         = 0;
  bit     credit_on    = 0;
  longint received     = 0;
  longint credits_lost = 0;
  int     reset_edges  = 0;

  function automatic int credits_outside();
    return occupancy + owed;
  endfunction

  // The fabric's end leaves reset before the block's and holds its credits
  // until iommu_rsp_ready shows that the block counts them. With
  // early_credits it breaks that rule and returns them as soon as rst_n
  // rises, and the credits that meet a 0 on iommu_rsp_ready are lost.
  assign fab_credit = credit_on && (block_ready || early_credits) && rst_n;

  initial begin
    owed = capacity;
  end

  always @(negedge rst_n) begin
    occupancy  = 0;
    owed        = capacity;
    reset_edges = 2;
  end

  // A write at either of the two edges after rst_n falls is void, also when
  // the reset has ended again by then, because the block's logic is reset
  // only from the second edge on
  always @(posedge clk) begin
    if (rst_n && reset_edges == 0) begin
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
        if (block_ready !== 1'b1) credits_lost++;
      end

      if (!stall && occupancy > 0 && $urandom_range(999) < drain_permille) begin
        occupancy--;
        owed++;
      end
    end
    if (reset_edges != 0) reset_edges--;
    credit_on <= owed > 0;
  end

endmodule
