// ----------------------------------------------------------------------
// wob_slice_hop.sv  Bus pass-through register with hop count
// ----------------------------------------------------------------------

module wob_slice_hop
  import wob_pkg::*;
#(
  parameter int WIDTH = 64,
  parameter int LANES = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic [HOP_BITS-1:0] in_hop,
  input  logic [WIDTH-1:0]    in_data,
  output logic                out_valid,
  output logic [HOP_BITS-1:0] out_hop,
  output logic [WIDTH-1:0]    out_data,
  output logic                take
);

  localparam int LANE_BITS = WIDTH / LANES;

  logic pass;
  logic arrive;

  assign pass   = in_valid && in_hop != '0;
  assign arrive = in_valid && in_hop == '0;

  // Valid, hop and take
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_hop   <= '0;
      take      <= 1'b0;
    end else begin
      out_valid <= pass;
      out_hop   <= pass ? in_hop - HOP_BITS'(1) : '0;
      take      <= arrive;
    end
  end

  // Data lanes, loaded only when a valid arrives
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                 lane_clk;
    logic [LANE_BITS-1:0] lane_data;

    wob_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_valid),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data <= in_data[lane*LANE_BITS +: LANE_BITS];
    end

    assign out_data[lane*LANE_BITS +: LANE_BITS] = lane_data;
  end

endmodule
