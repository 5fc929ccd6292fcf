// ----------------------------------------------------------------------------
// clk_div2.sv
// Divide-by-two clock register
// ----------------------------------------------------------------------------

module clk_div2 (
  input  logic clk,
  input  logic rst_n,
  output logic clk_out
);

  logic running;
  logic divided;

  // rst_n asserts between clk edges, so it is registered first. The copy is
  // taken on the falling edge, so the D input of the clock register changes
  // only half a cycle before its rising edge, and ctl_clk still starts on the
  // first rising edge after the release, ahead of the units' registered
  // reset copies.
  always_ff @(negedge clk) begin
    running <= rst_n;
  end

  // Held low through core reset, so ctl_clk starts in a known phase and a
  // four-state simulation sees no unknown clock
  always_ff @(posedge clk) begin
    if (!running) begin
      divided <= 1'b0;
    end else begin
      divided <= ~divided;
    end
  end

  assign clk_out = divided;

endmodule
