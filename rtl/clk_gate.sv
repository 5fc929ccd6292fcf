// ----------------------------------------------------------------------------
// clk_gate.sv
// Integrated clock gate wrapper
// ----------------------------------------------------------------------------

module clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
