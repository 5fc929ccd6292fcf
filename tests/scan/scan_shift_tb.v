// ----------------------------------------------------------------------------
// scan_shift_tb.v
// Shift test of every scan chain in the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS = 20;
  localparam integer LIMIT  = 1000;

  // Flush and search window, longer than the limit so that an overlong chain
  // is still measured
  parameter  integer WINDOW = 1100;
  localparam integer MARK   = WINDOW + 1;
  localparam integer CODE   = 5;
  localparam integer TOTAL  = MARK + CODE + 2 * WINDOW;

  // --------------------------------------------------------------------------
  // Shift mode
  // --------------------------------------------------------------------------

  reg core_clk   = 1'b0;
  reg core_rst_n = 1'b0;
  reg ctl_rst_n  = 1'b0;
  reg lnk6_rst_n = 1'b0;
  reg lnk5_rst_n = 1'b0;
  reg lnk2_rst_n = 1'b0;

  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  always #2.5 core_clk = ~core_clk;

  // The link clock inputs are held low, because the test muxes pass core_clk
  pewaukee_rtwt dut (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .test_mode (1'b1), .scan_en (1'b1),
    .scan_in (scan_in), .scan_out (scan_out),
    .desc_tdata (128'd0), .desc_tvalid (1'b0), .desc_tready (),
    .retry_data (), .retry_valid (), .retry_ready (1'b0),
    .ctl_clk_out (), .ctl_rst_n (ctl_rst_n),
    .axil_awaddr (12'd0), .axil_awvalid (1'b0), .axil_awready (),
    .axil_wdata (32'd0), .axil_wstrb (4'd0), .axil_wvalid (1'b0), .axil_wready (),
    .axil_bresp (), .axil_bvalid (), .axil_bready (1'b0),
    .axil_araddr (12'd0), .axil_arvalid (1'b0), .axil_arready (),
    .axil_rdata (), .axil_rresp (), .axil_rvalid (), .axil_rready (1'b0),
    .quiet6_data (), .quiet6_valid (), .quiet6_ready (1'b0),
    .quiet5_data (), .quiet5_valid (), .quiet5_ready (1'b0),
    .quiet2_data (), .quiet2_valid (), .quiet2_ready (1'b0),
    .lnk6_clk (1'b0), .lnk6_rst_n (lnk6_rst_n),
    .lnk6_mpdu_data (48'd0), .lnk6_mpdu_valid (1'b0), .lnk6_mpdu_ready (),
    .lnk6_cut_data (), .lnk6_cut_valid (), .lnk6_cut_ready (1'b0),
    .lnk6_ba_data (64'd0), .lnk6_ba_last (1'b0), .lnk6_ba_valid (1'b0), .lnk6_ba_ready (),
    .lnk5_clk (1'b0), .lnk5_rst_n (lnk5_rst_n),
    .lnk5_mpdu_data (48'd0), .lnk5_mpdu_valid (1'b0), .lnk5_mpdu_ready (),
    .lnk5_cut_data (), .lnk5_cut_valid (), .lnk5_cut_ready (1'b0),
    .lnk5_ba_data (64'd0), .lnk5_ba_last (1'b0), .lnk5_ba_valid (1'b0), .lnk5_ba_ready (),
    .lnk2_clk (1'b0), .lnk2_rst_n (lnk2_rst_n),
    .lnk2_mpdu_data (48'd0), .lnk2_mpdu_valid (1'b0), .lnk2_mpdu_ready (),
    .lnk2_cut_data (), .lnk2_cut_valid (), .lnk2_cut_ready (1'b0),
    .lnk2_ba_data (64'd0), .lnk2_ba_last (1'b0), .lnk2_ba_valid (1'b0), .lnk2_ba_ready ()
  );

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Bit shifted in at edge t: zeros to flush, a one as marker, the chain
  // number so that swapped chains differ, 0011 repeated, then zeros again
  function automatic stream (input integer chain, input integer t);
    integer offset;
    begin
      offset = t - MARK;
      if (offset < 0)
        stream = 1'b0;
      else if (offset == 0)
        stream = 1'b1;
      else if (offset <= CODE)
        stream = chain[CODE - offset];
      else if (offset <= CODE + WINDOW)
        stream = ((offset - CODE - 1) % 4) >= 2;
      else
        stream = 1'b0;
    end
  endfunction

  reg [CHAINS-1:0] observed [1:TOTAL];
  integer edge_count;
  integer chain;

  // Sample and drive at the falling edge, half a period clear of the
  // capturing edge
  initial begin
    for (edge_count = 1; edge_count <= TOTAL; edge_count = edge_count + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = stream(chain, edge_count);
      @(posedge core_clk);
      @(negedge core_clk);
      observed[edge_count] = scan_out;

      // Resets asserted over the first eight edges, as at power-up, and
      // released for the shift
      if (edge_count == 8) begin
        core_rst_n = 1'b1;
        ctl_rst_n  = 1'b1;
        lnk6_rst_n = 1'b1;
        lnk5_rst_n = 1'b1;
        lnk2_rst_n = 1'b1;
      end
    end
    check;
    $finish;
  end

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------

  integer database [0:CHAINS-1];
  integer scan_flops;
  integer entry;
  reg [1023:0] lengths_file;

  // Traced lengths and the scan flop count from the database, if given
  initial begin
    for (entry = 0; entry < CHAINS; entry = entry + 1)
      database[entry] = -1;
    if ($value$plusargs("lengths=%s", lengths_file))
      $readmemh(lengths_file, database);
    if (!$value$plusargs("scan_flops=%d", scan_flops))
      scan_flops = -1;
  end

  task check;
    integer index, t, length, parity, expected, mismatches, unknowns, first, failed, flops;
    reg baseline;
    reg [8*64-1:0] reason;
    begin
      failed = 0;
      flops  = 0;
      for (index = 0; index < CHAINS; index = index + 1) begin
        length     = 0;
        mismatches = 0;
        unknowns   = 0;
        first      = 0;
        reason     = "";

        // Length from the edge at which the marker leaves the chain
        baseline = observed[WINDOW][index];
        if (baseline !== 1'b0 && baseline !== 1'b1) begin
          reason = "unknown after the flush";
        end else begin
          for (t = MARK; t < MARK + WINDOW && length == 0; t = t + 1)
            if (observed[t][index] !== baseline)
              length = t - MARK + 1;
          if (length == 0)
            reason = "no marker";
        end

        // Every bit from the end of the flush, inverted once per flop
        if (length > 0) begin
          parity = length % 2;
          for (t = length; t <= TOTAL; t = t + 1) begin
            expected = stream(index, t - length + 1) ^ parity;
            if (observed[t][index] !== expected[0]) begin
              mismatches = mismatches + 1;
              if (observed[t][index] !== 1'b0 && observed[t][index] !== 1'b1)
                unknowns = unknowns + 1;
              if (first == 0)
                first = t;
            end
          end
          if (mismatches > 0)
            $sformat(reason, "%0d bits wrong (%0d unknown) from edge %0d", mismatches, unknowns, first);
          else if (length > LIMIT)
            $sformat(reason, "longer than %0d", LIMIT);
          else if (database[index] == 0)
            reason = "not traced in the database";
          else if (database[index] > 0 && database[index] != length)
            $sformat(reason, "database trace gives %0d", database[index]);
        end

        flops = flops + length;
        if (reason == "") begin
          $display("SCAN chain %2d  length %4d  pass", index, length);
        end else begin
          failed = failed + 1;
          if (length > 0)
            $display("SCAN chain %2d  length %4d  FAIL %0s", index, length, reason);
          else
            $display("SCAN chain %2d  length    ?  FAIL %0s", index, reason);
        end
      end

      if (failed > 0)
        $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      else if (scan_flops >= 0 && flops != scan_flops)
        $display("SCAN FAIL %0d flops in the chains, %0d scan flops in the database", flops, scan_flops);
      else
        $display("SCAN PASS %0d chains, %0d flops", CHAINS, flops);
    end
  endtask

endmodule
