// ----------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.sv  Behavioral clock gate for bench runs outside sign-off
// ----------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Latch open while the clock is low
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
