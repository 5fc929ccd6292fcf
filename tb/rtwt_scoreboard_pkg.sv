// ----------------------------------------------------------------------------
// rtwt_scoreboard_pkg.sv
// Transaction-level reference model and checks
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package rtwt_scoreboard_pkg;

  import rtwt_tb_pkg::*;

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef struct {
    logic [11:0] sn;
    realtime     released;
    int          epoch;
  } retry_entry_t;

  typedef struct {
    logic [15:0] word;
    bit          must;
    int          ampdu;
    realtime     written;
  } cut_entry_t;

  // A link's schedule table and its beacon settings, as the quiet element
  // sees them
  typedef struct {
    logic [31:0] wake[FLOWS];
    logic [15:0] interval[FLOWS];
    logic [15:0] duration[FLOWS];
    logic [63:0] members[FLOWS];
    bit          valid[FLOWS];
  } sched_t;

  typedef struct {
    logic [31:0] tbtt_base;
    int          beacon;
    bit          enable;
  } beacon_t;

  typedef struct {
    bit          valid;
    int          entry;
    logic [31:0] start;
    logic [15:0] duration;
    logic [15:0] interval;
    logic [63:0] members;
  } sp_t;

  // ==========================================================================
  // Link stimulus queues and port observations
  // ==========================================================================

  class link_channel;

    // Stimulus
    logic [47:0] mpdu_queue[$];
    logic [64:0] ba_queue[$];
    bit          mpdu_hold = 0;
    bit          ba_hold = 0;
    bit          mpdu_restart = 0;
    bit          ba_restart = 0;
    int          mpdu_gap = 0;
    int          cut_ready_mode = 1;
    bit          cut_withdraw_allowed = 0;

    // Transfers seen at the port
    logic [15:0] last_cut = '0;
    longint      mpdu_accepted = 0;
    longint      ba_beats_accepted = 0;
    longint      ba_records_sent = 0;
    longint      cut_accepted = 0;
    realtime     last_mpdu_time = 0.0;

    // BlockAck rate window
    bit          measuring = 0;
    longint      measure_count = 0;

    function void clear_measure();
      measuring     = 0;
      measure_count = 0;
    endfunction

  endclass

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  class rtwt_scoreboard;

    // Run control
    int      errors = 0;
    int      max_errors = 1;
    string   case_name = "init";
    int      case_errors = 0;
    realtime core_period = 1.25;
    realtime link_period[LINK_SLOTS];
    realtime quiet_lag_cycles = 400;

    // RW register mirror
    int      prescale = 800;
    int      ba_response[LINK_SLOTS];
    int      beacon_int[LINK_SLOTS];
    bit      quiet_enable[LINK_SLOTS];
    bit      quiet_check[LINK_SLOTS];

    // TSF references
    bit      tsf_known[LINK_SLOTS];
    int      tsf_epoch[LINK_SLOTS];
    longint  tsf_value[LINK_SLOTS];
    realtime tsf_time_lo[LINK_SLOTS];
    realtime tsf_time_hi[LINK_SLOTS];

    // Schedule tables and TBTT
    logic [31:0] wake[LINK_SLOTS][FLOWS];
    logic [15:0] interval[LINK_SLOTS][FLOWS];
    logic [15:0] duration[LINK_SLOTS][FLOWS];
    logic [63:0] members[LINK_SLOTS][FLOWS];
    bit          entry_valid[LINK_SLOTS][FLOWS];
    logic [31:0] tbtt_base[LINK_SLOTS];
    bit          tbtt_known[LINK_SLOTS];

    // Scoreboard rows and retry lists
    logic [255:0] row[LINK_SLOTS][FLOWS];
    logic [11:0]  window[LINK_SLOTS][FLOWS];
    retry_entry_t pending[LINK_SLOTS][FLOWS][$];
    retry_entry_t stale[LINK_SLOTS][FLOWS][$];
    bit           retry_logging = 0;
    int           retry_log[$];

    // A TSF known to stand still gives the exact stamp of every descriptor
    bit           stamp_exact[LINK_SLOTS];
    logic [31:0]  stamp_value[LINK_SLOTS];

    // Open A-MPDU and cut commands
    bit          ampdu_open[LINK_SLOTS];
    int          ampdu_id[LINK_SLOTS];
    logic [3:0]  ampdu_tag[LINK_SLOTS];
    logic [5:0]  ampdu_flow[LINK_SLOTS];
    logic [11:0] ampdu_sn[LINK_SLOTS];
    logic [23:0] ampdu_ppdu[LINK_SLOTS];
    int          ampdu_total[LINK_SLOTS];
    logic [15:0] ampdu_offset[LINK_SLOTS][WINDOW];
    logic [15:0] ampdu_latest[LINK_SLOTS];
    logic [7:0]  ampdu_cut[LINK_SLOTS];
    int          ampdu_writes[LINK_SLOTS];
    int          ampdu_serial = 0;
    bit          events_uncertain[LINK_SLOTS];
    cut_entry_t  cut_expected[LINK_SLOTS][$];
    bit          cut_strict[LINK_SLOTS];
    bit          cut_sp_valid[LINK_SLOTS];
    logic [31:0] cut_sp_start[LINK_SLOTS];
    logic [63:0] cut_sp_members[LINK_SLOTS];

    // BlockAck assembly
    int          ba_beat_count[LINK_SLOTS];
    logic [63:0] ba_beats[LINK_SLOTS][5];
    bit          ba_dropping[LINK_SLOTS];
    bit          ba_drop_uncertain[LINK_SLOTS];

    // Schedules and beacon settings in force before each recent change. For
    // the lag after a change the block may offer an element made from any mix
    // of old and new.
    sched_t      sched_history[LINK_SLOTS][$];
    beacon_t     beacon_history[LINK_SLOTS][$];
    realtime     history_time[LINK_SLOTS][$];

    // Quiet elements delivered
    logic [64:0] quiet_last[LINK_SLOTS];
    realtime     quiet_last_time[LINK_SLOTS];
    longint      quiet_delivered[LINK_SLOTS];

    // Counter bounds
    longint global_low[4];
    longint global_high[4];
    longint link_low[LINK_SLOTS][5];
    longint link_high[LINK_SLOTS][5];

    // Everything starts as after a core and a ctl reset, whatever the
    // simulator put into the variables
    function new();
      for (int link = 0; link < LINK_SLOTS; link++) begin
        ampdu_tag[link]      = '0;
        ampdu_flow[link]     = '0;
        ampdu_sn[link]       = '0;
        ampdu_ppdu[link]     = '0;
        ampdu_total[link]    = 0;
        ampdu_latest[link]   = '0;
        ampdu_cut[link]      = '0;
        ampdu_writes[link]   = 0;
        ampdu_id[link]       = 0;
        cut_strict[link]     = 0;
        cut_sp_start[link]   = '0;
        cut_sp_members[link] = '0;
        quiet_last_time[link] = 0.0;
        tsf_epoch[link]      = 0;
        tsf_value[link]      = 0;
        tsf_time_lo[link]    = 0.0;
        tsf_time_hi[link]    = 0.0;
        quiet_check[link]    = 0;
        stamp_exact[link]    = 0;
        stamp_value[link]    = '0;
        for (int entry = 0; entry < FLOWS; entry++) begin
          wake[link][entry]     = '0;
          interval[link][entry] = '0;
          duration[link][entry] = '0;
          members[link][entry]  = '0;
        end
      end
      core_reset();
      ctl_reset();
    endfunction

    // ========================================================================
    // Reporting
    // ========================================================================

    function void error(string message);
      errors++;
      case_errors++;
      $display("ERROR %0.3f ns %s: %s", $realtime, case_name, message);
      if (errors >= max_errors) begin
        $display("BENCH FAIL %0d error(s), last in %s", errors, case_name);
        $fatal(1, "testbench mismatch");
      end
    endfunction

    bit verbose = 0;
    bit trace   = 0;

    function void note(string message);
      if (verbose)
        $display("NOTE %0.3f ns %s: %s", $realtime, case_name, message);
    endfunction

    function void begin_case(string name);
      case_name   = name;
      case_errors = 0;
    endfunction

    // Cases checked together by one scenario
    string group_names[$];

    function void begin_cases(string names[$]);
      group_names = names;
      case_name   = $sformatf("%s and %0d more", names[0], names.size() - 1);
      case_errors = 0;
    endfunction

    function void end_cases();
      foreach (group_names[index])
        if (case_errors == 0)
          $display("CASE %s PASS", group_names[index]);
        else
          $display("CASE %s FAIL (%0d error(s) in its scenario)", group_names[index], case_errors);
    endfunction

    function void end_case();
      if (case_errors == 0)
        $display("CASE %s PASS", case_name);
      else
        $display("CASE %s FAIL (%0d error(s))", case_name, case_errors);
    endfunction

    // ========================================================================
    // Counters
    // ========================================================================

    function void count_global(int which, longint amount = 1, bit certain = 1);
      global_high[which] += amount;
      if (certain)
        global_low[which] += amount;
    endfunction

    function void count_link(int link, int which, longint amount = 1, bit certain = 1);
      link_high[link][which] += amount;
      if (certain)
        link_low[link][which] += amount;
    endfunction

    function void check_global_counter(int which, logic [31:0] value);
      if (longint'(value) < global_low[which] || longint'(value) > global_high[which])
        error($sformatf("%s reads %0d, bench counted %0d to %0d", global_counter_name(which),
                        value, global_low[which], global_high[which]));
    endfunction

    function void check_link_counter(int link, int which, logic [31:0] value);
      if (longint'(value) < link_low[link][which] || longint'(value) > link_high[link][which])
        error($sformatf("%s %s reads %0d, bench counted %0d to %0d", link_name(link),
                        link_counter_name(which), value, link_low[link][which],
                        link_high[link][which]));
    endfunction

    // Take the value read as exact when the bench allowed a range.
    function void settle_counters_global(int which, logic [31:0] value);
      global_low[which]  = value;
      global_high[which] = value;
    endfunction

    function void settle_counters_link(int link, int which, logic [31:0] value);
      link_low[link][which]  = value;
      link_high[link][which] = value;
    endfunction

    // ========================================================================
    // TSF
    // ========================================================================

    function int prescale_effective();
      return prescale == 0 ? 1 : prescale;
    endfunction

    function void tsf_reference(int link, longint value, realtime from_time, realtime to_time);
      tsf_known[link]   = 1;
      tsf_epoch[link]++;
      tsf_value[link]   = value;
      tsf_time_lo[link] = from_time;
      tsf_time_hi[link] = to_time;
    endfunction

    function void tsf_forget();
      for (int link = 0; link < LINKS; link++)
        tsf_lose(link);
    endfunction

    function void tsf_lose(int link);
      tsf_known[link] = 0;
      tsf_epoch[link]++;
    endfunction

    function longint tsf_low(int link, realtime at);
      real step;
      step = prescale_effective() * core_period;
      return tsf_value[link] + longint'($floor((at - tsf_time_hi[link]) / step)) - 1;
    endfunction

    function longint tsf_high(int link, realtime at);
      real step;
      step = prescale_effective() * core_period;
      return tsf_value[link] + longint'($ceil((at - tsf_time_lo[link]) / step)) + 1;
    endfunction

    function logic [31:0] tsf_mid(int link, realtime at);
      return 32'((tsf_low(link, at) + tsf_high(link, at)) / 2);
    endfunction

    // ========================================================================
    // Schedule engine and TBTT
    // ========================================================================

    function bit sp_ended(logic [31:0] start, logic [15:0] length, logic [31:0] tsf);
      logic [31:0] finish;
      finish = start + 32'(length);
      return $signed(tsf - finish) >= 0;
    endfunction

    function sched_t sched_now(int link);
      sched_t table_copy;
      for (int entry = 0; entry < FLOWS; entry++) begin
        table_copy.wake[entry]     = wake[link][entry];
        table_copy.interval[entry] = interval[link][entry];
        table_copy.duration[entry] = duration[link][entry];
        table_copy.members[entry]  = members[link][entry];
        table_copy.valid[entry]    = entry_valid[link][entry];
      end
      return table_copy;
    endfunction

    function beacon_t beacon_now(int link);
      beacon_t settings;
      settings.tbtt_base = tbtt_base[link];
      settings.beacon    = beacon_int[link];
      settings.enable    = quiet_enable[link];
      return settings;
    endfunction

    function sp_t next_sp_of(sched_t table_copy, logic [31:0] tsf);
      sp_t best;
      best.valid    = 0;
      best.entry    = -1;
      best.start    = 0;
      best.duration = 0;
      best.interval = 0;
      best.members  = 0;
      for (int entry = 0; entry < FLOWS; entry++) begin
        logic [31:0] start;
        if (!table_copy.valid[entry])
          continue;
        start = table_copy.wake[entry];
        if (sp_ended(start, table_copy.duration[entry], tsf)) begin
          int late;
          if (table_copy.interval[entry] == 0)
            continue;
          late  = $signed(tsf - (start + 32'(table_copy.duration[entry])));
          start = start + 32'((late / int'(table_copy.interval[entry]) + 1) *
                              int'(table_copy.interval[entry]));
        end
        if (!best.valid || $signed(start - tsf) < $signed(best.start - tsf)) begin
          best.valid    = 1;
          best.entry    = entry;
          best.start    = start;
          best.duration = table_copy.duration[entry];
          best.interval = table_copy.interval[entry];
          best.members  = table_copy.members[entry];
        end
      end
      return best;
    endfunction

    function sp_t next_sp(int link, logic [31:0] tsf);
      return next_sp_of(sched_now(link), tsf);
    endfunction

    function bit any_entry(int link);
      for (int entry = 0; entry < FLOWS; entry++)
        if (entry_valid[link][entry])
          return 1;
      return 0;
    endfunction

    function logic [31:0] tbtt_of(beacon_t settings, logic [31:0] tsf);
      longint      beacon_us;
      logic [31:0] tbtt;
      logic [31:0] passed;
      beacon_us = longint'(settings.beacon) * 1024;
      tbtt      = settings.tbtt_base;
      passed    = tsf - tbtt;
      if (beacon_us > 0 && $signed(passed) >= 0)
        tbtt = tbtt + 32'((longint'(passed) / beacon_us + 1) * beacon_us);
      return tbtt;
    endfunction

    function logic [64:0] quiet_of(sched_t table_copy, beacon_t settings, logic [31:0] tsf);
      sp_t sp;
      sp = next_sp_of(table_copy, tsf);
      return quiet_element(settings.enable, sp.valid, sp.start, sp.duration, sp.interval,
                           tbtt_of(settings, tsf), 16'(settings.beacon));
    endfunction

    function logic [64:0] quiet_at(int link, logic [31:0] tsf);
      return quiet_of(sched_now(link), beacon_now(link), tsf);
    endfunction

    function void sched_write(int link, int row_index, logic [63:0] data, realtime now);
      int entry;
      quiet_change(link, now);
      entry = row_index / 2;
      if (row_index % 2 == 0) begin
        wake[link][entry]     = data[31:0];
        interval[link][entry] = data[47:32];
        duration[link][entry] = data[63:48];
      end else begin
        members[link][entry] = data;
      end
      refresh_cut(link, now);
    endfunction

    function void sched_enable(int link, int entry, bit enable, realtime now);
      quiet_change(link, now);
      entry_valid[link][entry] = enable;
      refresh_cut(link, now);
    endfunction

    // Any value within the engine's 300-cycle update time and the TSF
    // uncertainty is accepted.
    function void check_sp_read(int link, bit status, logic [31:0] start, realtime from_time,
                                realtime to_time);
      longint low;
      longint high;
      longint step;
      sp_t    sp;
      if (!tsf_known[link]) begin
        if (any_entry(link))
          return;
        if (status)
          error($sformatf("%s SP_STATUS reads 1 with no valid entry", link_name(link)));
        return;
      end
      low  = tsf_low(link, from_time - 300 * core_period);
      high = tsf_high(link, to_time);
      step = (high - low) / 2000 + 1;
      for (longint tsf = low; tsf <= high; tsf += step) begin
        sp = next_sp(link, 32'(tsf));
        if (sp.valid == status && (!status || sp.start == start))
          return;
      end
      sp = next_sp(link, tsf_mid(link, to_time));
      error($sformatf("%s SP_STATUS %0d SP_START %0d, expected SP_STATUS %0d SP_START %0d (entry %0d)",
                      link_name(link), status, start, sp.valid, sp.start, sp.entry));
    endfunction

    // ========================================================================
    // Quiet elements
    // ========================================================================

    function bit quiet_matches(int link, logic [64:0] element, longint low, longint high,
                               realtime now);
      sched_t  tables[$];
      beacon_t settings[$];
      longint  step;
      tables.push_back(sched_now(link));
      settings.push_back(beacon_now(link));
      foreach (history_time[link][index])
        if (now - history_time[link][index] <= quiet_lag_cycles * core_period) begin
          tables.push_back(sched_history[link][index]);
          settings.push_back(beacon_history[link][index]);
        end
      step = (high - low) / 4000 + 1;
      foreach (tables[table_index])
        foreach (settings[setting_index]) begin
          for (longint tsf = low; tsf <= high; tsf += step)
            if (quiet_of(tables[table_index], settings[setting_index], 32'(tsf)) == element)
              return 1;
          if (quiet_of(tables[table_index], settings[setting_index], 32'(high)) == element)
            return 1;
        end
      return 0;
    endfunction

    function bit quiet_constant(int link, longint low, longint high);
      sched_t      table_copy;
      beacon_t     settings;
      logic [64:0] first;
      longint      step;
      table_copy = sched_now(link);
      settings   = beacon_now(link);
      first      = quiet_of(table_copy, settings, 32'(low));
      step       = (high - low) / 4000 + 1;
      for (longint tsf = low; tsf <= high; tsf += step)
        if (quiet_of(table_copy, settings, 32'(tsf)) != first)
          return 0;
      return quiet_of(table_copy, settings, 32'(high)) == first;
    endfunction

    // Called before the model takes a change that can move the element
    function void quiet_change(int link, realtime now);
      sched_history[link].push_back(sched_now(link));
      beacon_history[link].push_back(beacon_now(link));
      history_time[link].push_back(now);
      while (history_time[link].size() > 0 &&
             now - history_time[link][0] > 2 * quiet_lag_cycles * core_period) begin
        void'(sched_history[link].pop_front());
        void'(beacon_history[link].pop_front());
        void'(history_time[link].pop_front());
      end
    endfunction

    function bit quiet_changed_since(int link, realtime since);
      foreach (history_time[link][index])
        if (history_time[link][index] >= since)
          return 1;
      return 0;
    endfunction

    function bit quiet_model_ready(int link);
      return quiet_check[link] && tsf_known[link] && tbtt_known[link];
    endfunction

    function void quiet_accepted(int link, logic [63:0] data, realtime now);
      logic [64:0] element;
      longint      low;
      longint      high;
      element = {1'b1, data};
      if (trace)
        $display("OP %0.3f QUIET %s %s (TSF about %0d)", now, link_name(link),
                 quiet_text(element), tsf_mid(link, now));
      if (quiet_model_ready(link)) begin
        low  = tsf_low(link, now - quiet_lag_cycles * core_period);
        high = tsf_high(link, now);
        if (!quiet_matches(link, element, low, high, now))
          error($sformatf("%s quiet element %s, expected %s", link_name(link),
                          quiet_text(element), quiet_text(quiet_at(link, tsf_mid(link, now)))));
        else if (quiet_delivered[link] > 0 && quiet_last[link] == element &&
                 !quiet_changed_since(link, quiet_last_time[link] - quiet_lag_cycles * core_period) &&
                 quiet_constant(link, tsf_low(link, quiet_last_time[link] -
                                               quiet_lag_cycles * core_period), high))
          error($sformatf("%s quiet element %s delivered twice", link_name(link),
                          quiet_text(element)));
      end
      quiet_last[link]      = element;
      quiet_last_time[link] = now;
      quiet_delivered[link]++;
    endfunction

    function void quiet_withdrawn(int link, realtime now);
      if (!quiet_model_ready(link))
        return;
      if (quiet_matches(link, '0, tsf_low(link, now - quiet_lag_cycles * core_period),
                        tsf_high(link, now), now))
        return;
      error($sformatf("%s quietN_valid fell with element %s still due", link_name(link),
                      quiet_text(quiet_at(link, tsf_mid(link, now)))));
    endfunction

    // The element must stand still over the lag before this check is made.
    function void quiet_settled(int link, bit valid, logic [63:0] data, realtime now);
      logic [64:0] expected;
      longint      low;
      longint      high;
      if (!quiet_model_ready(link)) begin
        error($sformatf("%s quiet model not ready for a check", link_name(link)));
        return;
      end
      low  = tsf_low(link, now - quiet_lag_cycles * core_period);
      high = tsf_high(link, now);
      if (!quiet_constant(link, low, high)) begin
        error($sformatf("%s quiet check placed while the element changes", link_name(link)));
        return;
      end
      expected = quiet_at(link, 32'(high));
      if (!expected[64]) begin
        if (valid)
          error($sformatf("%s quiet element %s offered, none expected", link_name(link),
                          quiet_text({1'b1, data})));
      end else if (valid) begin
        if ({1'b1, data} != expected)
          error($sformatf("%s quiet element %s offered, expected %s", link_name(link),
                          quiet_text({1'b1, data}), quiet_text(expected)));
      end else if (quiet_last[link] != expected) begin
        error($sformatf("%s quiet element %s not offered (last delivered %s)", link_name(link),
                        quiet_text(expected), quiet_text(quiet_last[link])));
      end
    endfunction

    // ========================================================================
    // Scoreboard operations
    // ========================================================================

    function void release_sn(int link, int flow, logic [11:0] sn, realtime now);
      retry_entry_t entry;
      entry.sn       = sn;
      entry.released = now;
      entry.epoch    = tsf_known[link] ? tsf_epoch[link] : -1;
      pending[link][flow].push_back(entry);
      count_global(RELEASE_COUNT);
    endfunction

    function void mark(int link, int flow, logic [11:0] sn, int sent, int total, realtime now);
      if (trace)
        $display("OP %0.3f MARK %s flow %0d SN %0d sent %0d total %0d", now, link_name(link), flow,
                 sn, sent, total);
      for (int index = 0; index < sent; index++) begin
        logic [11:0] position;
        position = sn + 12'(index);
        row[link][flow][position[7:0]] = 1'b1;
      end
      for (int index = sent; index < total; index++) begin
        logic [11:0] position;
        position = sn + 12'(index);
        row[link][flow][position[7:0]] = 1'b0;
        release_sn(link, flow, position, now);
      end
      count_link(link, MARK_COUNT);
    endfunction

    function void blockack(int link, int flow, logic [11:0] ssn, logic [255:0] bitmap,
                           realtime now);
      logic [11:0] start;
      logic [11:0] advance;
      start   = window[link][flow];
      advance = ssn - start;
      count_link(link, BA_COUNT);
      if (trace)
        $display("OP %0.3f BA %s flow %0d SSN %0d window %0d row %h bitmap %h", now,
                 link_name(link), flow, ssn, start, row[link][flow], bitmap);

      // A record older than the window changes nothing
      if (advance >= 2048)
        return;
      for (int offset = 0; offset < 256; offset++) begin
        logic [11:0] sn;
        logic [11:0] index;
        sn    = start + 12'(offset);
        index = sn - ssn;
        if (!row[link][flow][sn[7:0]])
          continue;
        row[link][flow][sn[7:0]] = 1'b0;
        if (12'(offset) >= advance && index < 256 && bitmap[index[7:0]])
          continue;
        release_sn(link, flow, sn, now);
      end
      window[link][flow] = ssn;
    endfunction

    function void setup(int link, int flow, logic [11:0] sn);
      row[link][flow]    = '0;
      window[link][flow] = sn;
      foreach (pending[link][flow][index])
        stale[link][flow].push_back(pending[link][flow][index]);
      pending[link][flow].delete();
      count_global(SETUP_COUNT);
    endfunction

    function int pending_total();
      int total;
      total = 0;
      for (int link = 0; link < LINKS; link++)
        for (int flow = 0; flow < FLOWS; flow++)
          total += pending[link][flow].size();
      return total;
    endfunction

    function void retry_out(logic [63:0] data, realtime now);
      int           link;
      int           flow;
      logic [11:0]  sn;
      retry_entry_t entry;
      if (trace)
        $display("OP %0.3f RETRY %s flow %0d SN %0d", now, link_name(int'(data[19:18])),
                 data[17:12], data[11:0]);
      link = int'(data[19:18]);
      flow = int'(data[17:12]);
      sn   = data[11:0];
      count_global(RETRY_COUNT);
      if (data[31:20] != 0)
        error($sformatf("retry descriptor %h has non-zero bits [31:20]", data));
      if (link == 3) begin
        error($sformatf("retry descriptor %h names link 3", data));
        return;
      end
      if (stale[link][flow].size() > 0 && stale[link][flow][0].sn == sn) begin
        entry = stale[link][flow].pop_front();
      end else if (pending[link][flow].size() > 0 && pending[link][flow][0].sn == sn) begin
        entry = pending[link][flow].pop_front();
        stale[link][flow].delete();
      end else begin
        error($sformatf("unexpected retry descriptor %s flow %0d SN %0d (list head %s)",
                        link_name(link), flow, sn,
                        pending[link][flow].size() > 0 ?
                          $sformatf("SN %0d", pending[link][flow][0].sn) : "empty"));
        return;
      end
      // The stamp is checked only against the TSF reference it was made under
      if (tsf_known[link] && entry.epoch == tsf_epoch[link]) begin
        logic [31:0] low;
        logic [31:0] high;
        low  = 32'(tsf_low(link, entry.released - 4 * core_period));
        high = 32'(tsf_high(link, now));
        if ($signed(data[63:32] - low) < 0 || $signed(high - data[63:32]) < 0)
          error($sformatf("retry descriptor %s flow %0d SN %0d stamped TSF %0d, expected %0d to %0d",
                          link_name(link), flow, sn, data[63:32], low, high));
      end
      if (stamp_exact[link] && data[63:32] != stamp_value[link])
        error($sformatf("retry descriptor %s flow %0d SN %0d stamped TSF %h, the TSF stood at %h",
                        link_name(link), flow, sn, data[63:32], stamp_value[link]));
      if (retry_logging)
        retry_log.push_back(link * FLOWS + flow);
    endfunction

    function void limit_stale(int link, int flow, int count);
      while (stale[link][flow].size() > count)
        void'(stale[link][flow].pop_back());
    endfunction

    function void retry_check_drained();
      for (int link = 0; link < LINKS; link++)
        for (int flow = 0; flow < FLOWS; flow++)
          if (pending[link][flow].size() > 0) begin
            error($sformatf("%0d retry descriptor(s) of %s flow %0d never left, first SN %0d",
                            pending[link][flow].size(), link_name(link), flow,
                            pending[link][flow][0].sn));
            return;
          end
    endfunction

    // ========================================================================
    // Host descriptors
    // ========================================================================

    function void descriptor(logic [127:0] word, realtime now);
      int opcode;
      int link;
      opcode = int'(word[127:124]);
      link   = int'(word[123:122]);
      if (trace)
        $display("OP %0.3f DESC %h", now, word);
      if (link == 3 || opcode < 1 || opcode > 4) begin
        count_global(DESC_ERRORS);
        return;
      end
      case (opcode)
        1: sched_write(link, int'(word[121:115]), word[63:0], now);
        2: sched_enable(link, int'(word[113:108]), word[107], now);
        3: setup(link, int'(word[113:108]), word[107:96]);
        default: setup(link, int'(word[113:108]), 12'd0);
      endcase
    endfunction

    // ========================================================================
    // Truncation
    // ========================================================================

    // PPDU start widened to the TSF[31:0] value nearest the link's TSF, or
    // nearest the SP start while the TSF is not known
    function logic [31:0] ppdu_extended(int link);
      logic [31:0] near;
      logic [23:0] ahead;
      near  = tsf_known[link] ? tsf_mid(link, $realtime) : cut_sp_start[link];
      ahead = ampdu_ppdu[link] - near[23:0];
      return near + {{8{ahead[23]}}, ahead};
    endfunction

    function logic [7:0] cut_value(int link);
      int     received;
      int     count;
      longint limit;
      received = ampdu_total[link] < WINDOW ? ampdu_total[link] : WINDOW;
      if (!cut_sp_valid[link] || cut_sp_members[link][ampdu_flow[link]])
        return {1'b1, 7'(received)};
      limit = longint'($signed(cut_sp_start[link] - ppdu_extended(link) -
                                32'(ba_response[link])));
      if (limit < 0)
        return {1'b0, 7'd0};
      if (longint'(ampdu_latest[link]) <= limit)
        return {1'b1, 7'(received)};
      count = 0;
      for (int index = 0; index < received; index++)
        if (longint'(ampdu_offset[link][index]) <= limit)
          count = index + 1;
      return {1'b0, 7'(count)};
    endfunction

    function void cut_write(int link, logic [7:0] value);
      cut_entry_t entry;
      int         last;
      if (trace)
        $display("OP %0.3f WRITE %s tag %0d %h", $realtime, link_name(link), ampdu_tag[link], value);
      last = cut_expected[link].size() - 1;
      if (last >= 0 && cut_expected[link][last].ampdu == ampdu_id[link])
        cut_expected[link][last].must = 0;
      entry.word    = {4'd0, ampdu_tag[link], value};
      entry.must    = 1;
      entry.ampdu   = ampdu_id[link];
      entry.written = $realtime;
      cut_expected[link].push_back(entry);
      ampdu_cut[link] = value;
      ampdu_writes[link]++;
      count_link(link, CUT_COUNT);
    endfunction

    function void cut_recompute(int link);
      logic [7:0] value;
      if (!ampdu_open[link] || ampdu_total[link] == 0)
        return;
      value = cut_value(link);
      if (value != ampdu_cut[link])
        cut_write(link, value);
    endfunction

    function void set_cut_sp(int link, bit valid, logic [31:0] start, logic [63:0] flows);
      if (valid == cut_sp_valid[link] &&
          (!valid || (start == cut_sp_start[link] && flows == cut_sp_members[link])))
        return;
      cut_sp_valid[link]   = valid;
      cut_sp_start[link]   = start;
      cut_sp_members[link] = flows;
      cut_recompute(link);
    endfunction

    function void refresh_cut(int link, realtime now);
      sp_t sp;
      if (!any_entry(link)) begin
        set_cut_sp(link, 0, 0, 0);
        return;
      end
      if (!tsf_known[link])
        return;
      sp = next_sp(link, tsf_mid(link, now));
      set_cut_sp(link, sp.valid, sp.start, sp.members);
    endfunction

    function void set_ba_response(int link, int value);
      ba_response[link] = value;
      cut_recompute(link);
    endfunction

    function void cut_command(int link, logic [15:0] word, realtime now);
      int found;
      if (trace)
        $display("OP %0.3f CUT %s %s", now, link_name(link), cut_text(word));
      found = -1;
      if (word[15:12] != 0)
        error($sformatf("%s cut command %h has non-zero bits [15:12]", link_name(link), word));
      foreach (cut_expected[link][index])
        if (cut_expected[link][index].word == word) begin
          found = index;
          break;
        end
      if (found < 0) begin
        error($sformatf("%s unexpected cut command %s (next expected %s)", link_name(link),
                        cut_text(word), cut_expected[link].size() > 0 ?
                          cut_text(cut_expected[link][0].word) : "none"));
        return;
      end
      for (int index = 0; index < found; index++)
        if (cut_expected[link][index].must || cut_strict[link]) begin
          error($sformatf("%s cut command %s lost before %s", link_name(link),
                          cut_text(cut_expected[link][index].word), cut_text(word)));
          break;
        end
      for (int index = 0; index <= found; index++)
        void'(cut_expected[link].pop_front());
    endfunction

    function void cut_check_drained(int link);
      foreach (cut_expected[link][index])
        if (cut_expected[link][index].must) begin
          error($sformatf("%s cut command %s never delivered", link_name(link),
                          cut_text(cut_expected[link][index].word)));
          return;
        end
    endfunction

    // ========================================================================
    // MPDU events
    // ========================================================================

    function void mpdu_event(int link, logic [47:0] data, realtime now);
      if (trace)
        $display("OP %0.3f EVENT %s %h", now, link_name(link), data);
      case (data[47:46])
        2'b01: begin
          // A command of the previous A-MPDU may still wait for room in the
          // crossing queue, and this START drops it. Fifty link cycles after
          // it was made it has entered the queue, so it must arrive.
          begin
            int last;
            last = cut_expected[link].size() - 1;
            if (last >= 0 && cut_expected[link][last].ampdu == ampdu_id[link] &&
                (ampdu_open[link] || now - cut_expected[link][last].written < 50 * link_period[link]))
              cut_expected[link][last].must = 0;
          end
          ampdu_serial++;
          ampdu_open[link]       = 1;
          ampdu_id[link]         = ampdu_serial;
          ampdu_tag[link]        = data[45:42];
          ampdu_flow[link]       = data[41:36];
          ampdu_sn[link]         = data[35:24];
          ampdu_ppdu[link]       = data[23:0];
          ampdu_total[link]      = 0;
          ampdu_writes[link]     = 0;
          events_uncertain[link] = 0;
        end
        2'b00: begin
          logic [7:0] value;
          if (!ampdu_open[link]) begin
            count_link(link, EVENT_ERRORS, 1, !events_uncertain[link]);
            return;
          end
          if (ampdu_total[link] >= 256) begin
            count_link(link, EVENT_ERRORS);
            return;
          end
          if (ampdu_total[link] < WINDOW)
            ampdu_offset[link][ampdu_total[link]] = data[15:0];
          ampdu_latest[link] = data[15:0];
          ampdu_total[link]++;
          value = cut_value(link);
          if (ampdu_total[link] == 1 || value != ampdu_cut[link])
            cut_write(link, value);
        end
        2'b10: begin
          int sent;
          if (!ampdu_open[link]) begin
            count_link(link, EVENT_ERRORS, 1, !events_uncertain[link]);
            return;
          end
          sent = int'(data[8:0]);
          if (sent > ampdu_total[link])
            sent = ampdu_total[link];
          mark(link, int'(ampdu_flow[link]), ampdu_sn[link], sent, ampdu_total[link], now);
          ampdu_open[link] = 0;
        end
        default: count_link(link, EVENT_ERRORS, 1, !events_uncertain[link]);
      endcase
    endfunction

    // ========================================================================
    // BlockAck beats
    // ========================================================================

    function void ba_beat(int link, logic [63:0] data, bit last, realtime now);
      if (ba_dropping[link]) begin
        if (last)
          ba_dropping[link] = 0;
        return;
      end
      ba_beats[link][ba_beat_count[link]] = data;
      ba_beat_count[link]++;
      if (last) begin
        if (ba_beat_count[link] == 5)
          blockack(link, int'(ba_beats[link][0][5:0]), ba_beats[link][0][27:16],
                   {ba_beats[link][4], ba_beats[link][3], ba_beats[link][2], ba_beats[link][1]},
                   now);
        else
          count_link(link, BA_DROPS, 1, !ba_drop_uncertain[link]);
        ba_beat_count[link]     = 0;
        ba_drop_uncertain[link] = 0;
      end else if (ba_beat_count[link] == 5) begin
        count_link(link, BA_DROPS, 1, !ba_drop_uncertain[link]);
        ba_beat_count[link]     = 0;
        ba_drop_uncertain[link] = 0;
        ba_dropping[link]       = 1;
      end
    endfunction

    // ========================================================================
    // Resets
    // ========================================================================

    function void core_reset();
      for (int link = 0; link < LINKS; link++) begin
        for (int flow = 0; flow < FLOWS; flow++) begin
          row[link][flow]    = '0;
          window[link][flow] = '0;
          pending[link][flow].delete();
          stale[link][flow].delete();
          entry_valid[link][flow] = 0;
        end
        for (int which = 0; which < 5; which++) begin
          link_low[link][which]  = 0;
          link_high[link][which] = 0;
        end
        ampdu_open[link]        = 0;
        events_uncertain[link]  = 1;
        cut_expected[link].delete();
        cut_sp_valid[link]      = 0;
        ba_drop_uncertain[link] = ba_beat_count[link] > 0;
        ba_beat_count[link]     = 0;
        ba_dropping[link]       = 0;
        tbtt_base[link]         = 0;
        tbtt_known[link]        = 1;
        quiet_last[link]        = '0;
        quiet_delivered[link]   = 0;
      end
      for (int which = 0; which < 4; which++) begin
        global_low[which]  = 0;
        global_high[which] = 0;
      end
      tsf_forget();
    endfunction

    function void link_reset(int link);
      if (ampdu_open[link])
        link_low[link][CUT_COUNT] -= ampdu_writes[link];
      ampdu_open[link]       = 0;
      events_uncertain[link] = 1;
      cut_expected[link].delete();
      if (ba_beat_count[link] > 0)
        link_high[link][BA_DROPS]++;
      ba_beat_count[link]     = 0;
      ba_dropping[link]       = 0;
      ba_drop_uncertain[link] = 0;
    endfunction

    function void ctl_reset();
      prescale = 800;
      for (int link = 0; link < LINKS; link++) begin
        ba_response[link]  = 48;
        beacon_int[link]   = 100;
        quiet_enable[link] = 1;
        quiet_check[link]  = 0;
      end
      tsf_forget();
    endfunction

  endclass

  // ==========================================================================
  // Shared handles
  // ==========================================================================

  rtwt_scoreboard sb       = new();
  link_channel    channel[LINK_SLOTS];

endpackage
