// ----------------------------------------------------------------------------
// clk_mux.sv
// Static two-input clock multiplexer
// ----------------------------------------------------------------------------

module clk_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  assign select_n = ~select;

  // The ASAP7 library has no two-input mux cell, so an AND-OR cell carries the
  // clock. Each clock has its own AND leg and the output is not inverted, so
  // a static select passes one clock with its duty cycle kept.
  AO22x2_ASAP7_75t_L u_cell (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
