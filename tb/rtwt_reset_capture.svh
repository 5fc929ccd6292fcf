// ----------------------------------------------------------------------------
// rtwt_reset_capture.svh
// Reset capture probes inside the design
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Reset capture at clock edges
  // ==========================================================================

  // The reset that the divider's clock register sees (its registered copy)
  // may move only with a core_clk edge, so core_rst_n falls at eight points
  // of the cycle.
  task automatic divider_reset_edges();
    logic    held;
    realtime next_edge;
    for (int step = 0; step < 8; step++) begin
      @(posedge core_clk);
      #((2 * step + 1) * core_period / 16);
      held = dut.u_clk_rst.u_div.running;

      // The copy is taken on the falling edge of core_clk
      next_edge = rise_after(core_rise_seen, core_period, $realtime) - core_period / 2;
      if (next_edge <= $realtime)
        next_edge += core_period;
      core_reset_now();
      #0.001;
      if (dut.u_clk_rst.u_div.running !== held)
        sb.error($sformatf("divider register's reset changed %0.3f ns after core_rst_n fell, %0.3f ns before the next core_clk edge",
                           $realtime - core_reset_fell, next_edge - $realtime));
      #(next_edge - 0.005 - $realtime);
      if (dut.u_clk_rst.u_div.running !== held)
        sb.error($sformatf("divider register's reset changed between core_clk edges (core_rst_n fell %0.3f ns before the edge)",
                           next_edge - core_reset_fell));
      wait_core(4);
      if (dut.u_clk_rst.u_div.running !== 1'b0)
        sb.error("divider register's reset not asserted four core cycles into the core reset");
      wait_core(16);
      release_core_reset(step % 2);
      after_core_release();
    end
  endtask

  function automatic logic [3:0] event_pointer(int link);
    case (link)
      0:       return dut.u_link_cdc_lnk6.event_write_bin;
      1:       return dut.u_link_cdc_lnk5.event_write_bin;
      default: return dut.u_link_cdc_lnk2.event_write_bin;
    endcase
  endfunction

  function automatic logic [47:0] event_word(int link, logic [2:0] index);
    case (link)
      0:       return dut.u_link_cdc_lnk6.event_store[index];
      1:       return dut.u_link_cdc_lnk5.event_store[index];
      default: return dut.u_link_cdc_lnk2.event_store[index];
    endcase
  endfunction

  function automatic logic [3:0] beat_pointer(int link);
    case (link)
      0:       return dut.u_link_cdc_lnk6.beat_write_bin;
      1:       return dut.u_link_cdc_lnk5.beat_write_bin;
      default: return dut.u_link_cdc_lnk2.beat_write_bin;
    endcase
  endfunction

  function automatic logic [64:0] beat_word(int link, logic [2:0] index);
    case (link)
      0:       return dut.u_link_cdc_lnk6.beat_store[index];
      1:       return dut.u_link_cdc_lnk5.beat_store[index];
      default: return dut.u_link_cdc_lnk2.beat_store[index];
    endcase
  endfunction

  // An item is on the pins with room in the crossing, and lnkN_rst_n falls
  // between the link's falling and rising edges. At that rising edge the
  // word under the write pointer must hold the item while the pointer stays.
  // A BlockAck header goes first, so the probed beat carries no stamp.
  task automatic link_reset_capture(int link, bit beat, int step);
    logic [64:0] presented;
    logic [64:0] stored;
    logic [3:0]  pointer;
    logic [31:0] status;
    longint      taken;
    longint      start;
    string       what;

    what  = beat ? "beat" : "event";
    taken = channel[link].ba_beats_accepted;

    // The previous link reset's handshake may still hold the ports
    start = core_cycles;
    while (!link_ports_ready(link)) begin
      link_posedge(link);
      if (core_cycles - start > 3000) begin
        sb.error($sformatf("%s ports not ready long after the previous link reset", link_name(link)));
        break;
      end
    end
    link_posedge(link);
    #(link_period[link] / 8);
    if (beat) begin
      presented = {1'b0, 64'hB0A7_0000_0000_0000 | 64'(16 * link + step)};
      channel[link].ba_queue.push_back({1'b0, ba_header(23, 0)});
      channel[link].ba_queue.push_back(presented);
      link_negedge(link);
    end else begin
      presented = {17'd0, event_mpdu(16'h4000 + 16'(16 * link + step))};
      channel[link].mpdu_queue.push_back(presented[47:0]);
    end
    link_negedge(link);
    if (beat && channel[link].ba_beats_accepted != taken + 1)
      sb.error($sformatf("%s header beat not taken before the probed beat", link_name(link)));
    #((step + 0.5) * link_period[link] / 16);
    pointer = beat ? beat_pointer(link) : event_pointer(link);
    set_link_reset(link, 1'b0);
    sb.link_reset(link);
    channel[link].mpdu_restart = 1;
    channel[link].ba_restart   = 1;
    channel[link].mpdu_queue.delete();
    channel[link].ba_queue.delete();

    link_posedge(link);
    #0.001;
    stored = beat ? beat_word(link, pointer[2:0]) : {17'd0, event_word(link, pointer[2:0])};
    if (stored != presented)
      sb.error($sformatf("%s %s crossing word %0d holds %h after the first %s_clk edge of the link reset, expected the presented %h",
                         link_name(link), what, pointer[2:0], stored, link_name(link), presented));
    if ((beat ? beat_pointer(link) : event_pointer(link)) != pointer)
      sb.error($sformatf("%s %s crossing write pointer moved from %0d to %0d at the first edge of the link reset",
                         link_name(link), what, pointer,
                         beat ? beat_pointer(link) : event_pointer(link)));

    wait_link(link, 4);
    set_link_reset(link, 1'b1);
    start = core_cycles;
    do begin
      reg_read(REG_STATUS, status);
      if (core_cycles - start > 3000) begin
        sb.error($sformatf("STATUS reads %h long after the %s reset", status, link_name(link)));
        break;
      end
    end while (status[3:1] != 0);
  endtask

  task automatic test_reset_capture();
    common_setup();
    retry_ready_mode = 1;

    sb.begin_case("reset_capture/divider_reset");
    divider_reset_edges();
    sb.end_case();

    sb.begin_case("reset_capture/crossing_words");
    for (int link = 0; link < LINKS; link++)
      for (int step = 0; step < 8; step += 2) begin
        link_reset_capture(link, 0, step);
        link_reset_capture(link, 1, step + 1);
      end
    drain();
    check_drained();
    check_counters();
    sb.end_case();
  endtask

  initial begin
    @(brought_up);
    if (test_name == "reset_capture") begin
      test_reset_capture();
      finish_run();
    end
  end
