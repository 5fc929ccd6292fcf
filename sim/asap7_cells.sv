// ----------------------------------------------------------------------------
// asap7_cells.sv
// Behavioural models of the instantiated ASAP7 cells
// ----------------------------------------------------------------------------

// ----------------------------------------------------------------------------
// Integrated clock gate
// ----------------------------------------------------------------------------

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Enable latch, transparent while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// ----------------------------------------------------------------------------
// AND-OR 2-2 cell
// ----------------------------------------------------------------------------

module AO22x2_ASAP7_75t_L (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
