// ----------------------------------------------------------------------------
// clk_div2.sv
// Divide-by-two clock register
// ----------------------------------------------------------------------------

module clk_div2 (
  input  logic clk,
  input  logic rst_n,
  output logic clk_out
);

  logic divided;

  // Held low through core reset, so ctl_clk starts in a known phase and a
  // four-state simulation sees no unknown clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divided <= 1'b0;
    end else begin
      divided <= ~divided;
    end
  end

  assign clk_out = divided;

endmodule
