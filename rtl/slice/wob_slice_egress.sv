// ----------------------------------------------------------------------
// wob_slice_egress.sv  Egress register and OR into the bus
// ----------------------------------------------------------------------

module wob_slice_egress
  import wob_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 load,
  input  logic [DATA_BITS-1:0] read_data,
  input  logic [BE_BITS-1:0]   read_be,
  input  logic [LINE_BITS-1:0] read_line,
  input  logic                 egr_in_valid,
  input  logic [DATA_BITS-1:0] egr_in_data,
  input  logic [BE_BITS-1:0]   egr_in_be,
  input  logic [LINE_BITS-1:0] egr_in_line,
  output logic                 egr_out_valid,
  output logic [DATA_BITS-1:0] egr_out_data,
  output logic [BE_BITS-1:0]   egr_out_be,
  output logic [LINE_BITS-1:0] egr_out_line
);

  localparam int LANES = DATA_BITS / 64;

  logic                 valid;
  logic [DATA_BITS-1:0] data;
  logic [BE_BITS-1:0]   be;
  logic [LINE_BITS-1:0] line;
  logic                 capture;
  logic                 enable;
  logic                 tag_clk;

  // The register holds zeros unless it carries a granted write. Its lanes
  // are clocked when a write arrives, when one must be cleared and during
  // reset.
  assign capture = load && rst_n;
  assign enable  = load || valid || !rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= load;
    end
  end

  // Data lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        lane_clk;
    logic [63:0] lane_data;

    wob_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data <= capture ? read_data[lane*64 +: 64] : '0;
    end

    assign data[lane*64 +: 64] = lane_data;
  end

  // Byte enables and line
  wob_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    be   <= capture ? read_be : '0;
    line <= capture ? read_line : '0;
  end

  // Egress bus OR
  assign egr_out_valid = egr_in_valid | valid;
  assign egr_out_data  = egr_in_data | data;
  assign egr_out_be    = egr_in_be | be;
  assign egr_out_line  = egr_in_line | line;

endmodule
