// ----------------------------------------------------------------------
// wob_sync.sv  Two-stage synchronizer for one level signal
// ----------------------------------------------------------------------

module wob_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic in,
  output logic out
);

  logic first_stage;
  logic second_stage;

  // Stages reset synchronously, since scan flip-flops have no reset pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= in;
      second_stage <= first_stage;
    end
  end

  assign out = second_stage;

endmodule
