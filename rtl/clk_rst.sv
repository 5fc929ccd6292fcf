// ----------------------------------------------------------------------------
// clk_rst.sv
// Clock sources, regional gates and reset synchronizers
// ----------------------------------------------------------------------------

module clk_rst (
  input  logic       core_clk,
  input  logic       lnk6_clk,
  input  logic       lnk5_clk,
  input  logic       lnk2_clk,
  input  logic       core_rst_n,
  input  logic       ctl_rst_n,
  input  logic       lnk6_rst_n,
  input  logic       lnk5_rst_n,
  input  logic       lnk2_rst_n,
  input  logic       test_mode,
  input  logic       wake_shared,
  input  logic       wake_lnk6,
  input  logic       wake_lnk5,
  input  logic       wake_lnk2,
  input  logic [7:0] gate_hold,
  output logic       clk_core_free,
  output logic       clk_core_shared,
  output logic       clk_core_lnk6,
  output logic       clk_core_lnk5,
  output logic       clk_core_lnk2,
  output logic       clk_ctl,
  output logic       clk_lnk6,
  output logic       clk_lnk5,
  output logic       clk_lnk2,
  output logic       ctl_clk_out,
  output logic       rst_core_n,
  output logic       rst_ctl_n,
  output logic       rst_lnk6_n,
  output logic       rst_lnk5_n,
  output logic       rst_lnk2_n,
  output logic       enable_shared,
  output logic       enable_lnk6,
  output logic       enable_lnk5,
  output logic       enable_lnk2
);

  // --------------------------------------------------------------------------
  // Clock sources
  // --------------------------------------------------------------------------

  logic clk_divided;

  clk_div2 u_div (
    .clk     (core_clk),
    .rst_n   (rst_core_n),
    .clk_out (clk_divided)
  );

  // Test mode runs every domain from the core_clk pin
  clk_mux u_mux_ctl (
    .clk0    (clk_divided),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (clk_ctl)
  );

  clk_mux u_mux_lnk6 (
    .clk0    (lnk6_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (clk_lnk6)
  );

  clk_mux u_mux_lnk5 (
    .clk0    (lnk5_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (clk_lnk5)
  );

  clk_mux u_mux_lnk2 (
    .clk0    (lnk2_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (clk_lnk2)
  );

  assign clk_core_free = core_clk;
  assign ctl_clk_out   = clk_ctl;

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  rst_sync u_rst_core (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_core_n)
  );

  rst_sync u_rst_ctl (
    .clk         (clk_ctl),
    .async_rst_n (ctl_rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_ctl_n)
  );

  rst_sync u_rst_lnk6 (
    .clk         (clk_lnk6),
    .async_rst_n (lnk6_rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_lnk6_n)
  );

  rst_sync u_rst_lnk5 (
    .clk         (clk_lnk5),
    .async_rst_n (lnk5_rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_lnk5_n)
  );

  rst_sync u_rst_lnk2 (
    .clk         (clk_lnk2),
    .async_rst_n (lnk2_rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_lnk2_n)
  );

  // --------------------------------------------------------------------------
  // Gate enables
  // --------------------------------------------------------------------------

  localparam int REGIONS = 4;

  logic [REGIONS-1:0] wake;
  logic [REGIONS-1:0] wake_seen;
  logic [REGIONS-1:0] enable;
  logic [7:0]         idle_cycles [REGIONS];
  logic [7:0]         idle_next   [REGIONS];

  assign wake = {wake_lnk2, wake_lnk5, wake_lnk6, wake_shared};

  // The wake requests include port valids, so they reach only the final OR of
  // each enable. The idle counters run one cycle behind on the registered
  // requests, and comparing their next value keeps the enables unchanged.
  always_comb begin
    for (int region = 0; region < REGIONS; region++) begin
      if (wake_seen[region]) begin
        idle_next[region] = '0;
      end else if (idle_cycles[region] != 8'hFF) begin
        idle_next[region] = idle_cycles[region] + 8'd1;
      end else begin
        idle_next[region] = idle_cycles[region];
      end
    end
  end

  // A region stays clocked through reset and while it asks for clocks, then
  // for gate_hold idle cycles more
  always_ff @(posedge core_clk) begin
    for (int region = 0; region < REGIONS; region++) begin
      if (!rst_core_n) begin
        wake_seen[region]   <= 1'b1;
        enable[region]      <= 1'b1;
        idle_cycles[region] <= '0;
      end else begin
        wake_seen[region]   <= wake[region];
        enable[region]      <= wake[region] || idle_next[region] < gate_hold;
        idle_cycles[region] <= idle_next[region];
      end
    end
  end

  assign enable_shared = enable[0];
  assign enable_lnk6   = enable[1];
  assign enable_lnk5   = enable[2];
  assign enable_lnk2   = enable[3];

  // --------------------------------------------------------------------------
  // Regional gates
  // --------------------------------------------------------------------------

  clk_gate u_gate_shared (
    .clk         (core_clk),
    .enable      (enable_shared),
    .test_enable (test_mode),
    .gclk        (clk_core_shared)
  );

  clk_gate u_gate_lnk6 (
    .clk         (core_clk),
    .enable      (enable_lnk6),
    .test_enable (test_mode),
    .gclk        (clk_core_lnk6)
  );

  clk_gate u_gate_lnk5 (
    .clk         (core_clk),
    .enable      (enable_lnk5),
    .test_enable (test_mode),
    .gclk        (clk_core_lnk5)
  );

  clk_gate u_gate_lnk2 (
    .clk         (core_clk),
    .enable      (enable_lnk2),
    .test_enable (test_mode),
    .gclk        (clk_core_lnk2)
  );

endmodule
