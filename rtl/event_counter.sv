// ----------------------------------------------------------------------------
// event_counter.sv
// 32-bit wrapping event counter for status registers
// ----------------------------------------------------------------------------

module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        increment,
  output logic [31:0] count,
  output logic        busy
);

  logic        pending;
  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;

  // The event is registered first, so the adders start from flops only. The
  // count then lags its event by one clocked edge.
  assign low_full = &low;

  // Both halves move on the same edge, so a read never sees a torn value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      low     <= '0;
      high    <= '0;
    end else begin
      pending <= increment;
      if (pending) begin
        low <= low + 16'd1;
        if (low_full) begin
          high <= high + 16'd1;
        end
      end
    end
  end

  assign count = {high, low};

  // A registered event needs one more edge of a gated clock
  assign busy = pending;

endmodule
