// ----------------------------------------------------------------------------
// xcheck_tb.v
// Four-state reset check of the synthesized netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  reg core_clk = 1'b0;
  reg lnk6_clk = 1'b0;
  reg lnk5_clk = 1'b0;
  reg lnk2_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg ctl_rst_n = 1'b0;
  reg lnk6_rst_n = 1'b0;
  reg lnk5_rst_n = 1'b0;
  reg lnk2_rst_n = 1'b0;

  always #0.625   core_clk = ~core_clk;
  always #0.78125 lnk6_clk = ~lnk6_clk;
  always #1.5625  lnk5_clk = ~lnk5_clk;
  always #3.125   lnk2_clk = ~lnk2_clk;

  wire        ctl_clk_out;
  wire        desc_tready;
  wire [63:0] retry_data;
  wire        retry_valid;
  wire        axil_awready;
  wire        axil_wready;
  wire [1:0]  axil_bresp;
  wire        axil_bvalid;
  wire        axil_arready;
  wire [31:0] axil_rdata;
  wire [1:0]  axil_rresp;
  wire        axil_rvalid;
  wire        quiet6_valid;
  wire        quiet5_valid;
  wire        quiet2_valid;
  wire        lnk6_mpdu_ready;
  wire        lnk5_mpdu_ready;
  wire        lnk2_mpdu_ready;
  wire        lnk6_cut_valid;
  wire        lnk5_cut_valid;
  wire        lnk2_cut_valid;
  wire        lnk6_ba_ready;
  wire        lnk5_ba_ready;
  wire        lnk2_ba_ready;
  wire [19:0] scan_out;

  // Every input that is not a clock or reset is held at 0
  pewaukee_rtwt dut (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .test_mode (1'b0), .scan_en (1'b0),
    .scan_in (20'd0), .scan_out (scan_out),
    .desc_tdata (128'd0), .desc_tvalid (1'b0), .desc_tready (desc_tready),
    .retry_data (retry_data), .retry_valid (retry_valid), .retry_ready (1'b0),
    .ctl_clk_out (ctl_clk_out), .ctl_rst_n (ctl_rst_n),
    .axil_awaddr (12'd0), .axil_awvalid (1'b0), .axil_awready (axil_awready),
    .axil_wdata (32'd0), .axil_wstrb (4'd0), .axil_wvalid (1'b0), .axil_wready (axil_wready),
    .axil_bresp (axil_bresp), .axil_bvalid (axil_bvalid), .axil_bready (1'b0),
    .axil_araddr (12'd0), .axil_arvalid (1'b0), .axil_arready (axil_arready),
    .axil_rdata (axil_rdata), .axil_rresp (axil_rresp), .axil_rvalid (axil_rvalid), .axil_rready (1'b0),
    .quiet6_data (), .quiet6_valid (quiet6_valid), .quiet6_ready (1'b0),
    .quiet5_data (), .quiet5_valid (quiet5_valid), .quiet5_ready (1'b0),
    .quiet2_data (), .quiet2_valid (quiet2_valid), .quiet2_ready (1'b0),
    .lnk6_clk (lnk6_clk), .lnk6_rst_n (lnk6_rst_n),
    .lnk6_mpdu_data (48'd0), .lnk6_mpdu_valid (1'b0), .lnk6_mpdu_ready (lnk6_mpdu_ready),
    .lnk6_cut_data (), .lnk6_cut_valid (lnk6_cut_valid), .lnk6_cut_ready (1'b0),
    .lnk6_ba_data (64'd0), .lnk6_ba_last (1'b0), .lnk6_ba_valid (1'b0), .lnk6_ba_ready (lnk6_ba_ready),
    .lnk5_clk (lnk5_clk), .lnk5_rst_n (lnk5_rst_n),
    .lnk5_mpdu_data (48'd0), .lnk5_mpdu_valid (1'b0), .lnk5_mpdu_ready (lnk5_mpdu_ready),
    .lnk5_cut_data (), .lnk5_cut_valid (lnk5_cut_valid), .lnk5_cut_ready (1'b0),
    .lnk5_ba_data (64'd0), .lnk5_ba_last (1'b0), .lnk5_ba_valid (1'b0), .lnk5_ba_ready (lnk5_ba_ready),
    .lnk2_clk (lnk2_clk), .lnk2_rst_n (lnk2_rst_n),
    .lnk2_mpdu_data (48'd0), .lnk2_mpdu_valid (1'b0), .lnk2_mpdu_ready (lnk2_mpdu_ready),
    .lnk2_cut_data (), .lnk2_cut_valid (lnk2_cut_valid), .lnk2_cut_ready (1'b0),
    .lnk2_ba_data (64'd0), .lnk2_ba_last (1'b0), .lnk2_ba_valid (1'b0), .lnk2_ba_ready (lnk2_ba_ready)
  );

  wire [22:0] control = {ctl_clk_out, desc_tready, retry_valid, axil_awready, axil_wready,
                         axil_bvalid, axil_arready, axil_rvalid, quiet6_valid, quiet5_valid,
                         quiet2_valid, lnk6_mpdu_ready, lnk5_mpdu_ready, lnk2_mpdu_ready,
                         lnk6_cut_valid, lnk5_cut_valid, lnk2_cut_valid, lnk6_ba_ready,
                         lnk5_ba_ready, lnk2_ba_ready, scan_out[0], scan_out[19], core_clk};

  integer cycle;
  integer unknown;

  // Resets held for 40 core cycles, then every control output is sampled for
  // 400 cycles after the clearing of scoreboards and queue state
  initial begin
    unknown = 0;
    repeat (40) @(posedge core_clk);
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;
    lnk6_rst_n = 1'b1;
    lnk5_rst_n = 1'b1;
    lnk2_rst_n = 1'b1;
    repeat (400) @(posedge core_clk);
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge core_clk);
      if (^control === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("XCHECK unknown control output at %0t: %b", $time, control);
      end
    end
    if (unknown == 0)
      $display("XCHECK PASS no control output unknown in 400 cycles after reset");
    else
      $display("XCHECK FAIL %0d cycles with an unknown control output", unknown);
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("XCHECK FAIL watchdog");
    $finish;
  end

endmodule
