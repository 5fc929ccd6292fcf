// ----------------------------------------------------------------------------
// rst_sync.sv
// Reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module rst_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Asynchronous assertion, two-flop release
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan capture drives the reset pin straight through
  assign rst_n = test_mode ? async_rst_n : stage2;

endmodule
