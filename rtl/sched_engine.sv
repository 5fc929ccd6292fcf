// ----------------------------------------------------------------------------
// sched_engine.sv
// Link TSF and R-TWT schedule table walk
// ----------------------------------------------------------------------------

module sched_engine
  import rtwt_pkg::*;
(
  input  logic          clk_free,
  input  logic          clk,
  input  logic          rst_n,
  input  logic [15:0]   tsf_prescale,
  input  logic [63:0]   tsf_value,
  input  logic          tsf_toggle,
  input  logic          config_valid,
  input  sched_write_t  write,
  input  logic          write_valid,
  output logic          write_ready,
  input  sched_enable_t enable,
  input  logic          enable_valid,
  output logic [63:0]   tsf,
  output logic          sp_valid,
  output logic [31:0]   sp_start,
  output logic [31:0]   sp_start_next,
  output logic [15:0]   sp_duration,
  output logic [15:0]   sp_interval,
  output logic [63:0]   sp_members,
  output logic          wake,
  output logic          busy
);

  // --------------------------------------------------------------------------
  // TSF counter on the ungated clock
  // --------------------------------------------------------------------------

  logic [15:0] prescale_count;
  logic        tsf_tick;
  logic        tsf_toggle_seen;
  logic        tsf_armed;
  logic        tsf_load;
  logic        tsf_load_parity;

  // A prescale of 0 ticks every cycle, like 1
  assign tsf_tick = ({1'b0, prescale_count} + 17'd1) >= {1'b0, tsf_prescale};

  // Edges are ignored in the first cycle after reset, so a core reset alone
  // does not replay the last TSF load from the ctl_clk register file. They are
  // also ignored while the register file is in reset, because its toggle
  // returns to 0 there and must not reload the TSF.
  assign tsf_load = tsf_armed & config_valid & (tsf_toggle != tsf_toggle_seen);

  // The count advances in 16-bit pieces. A piece steps when every piece
  // below it is all ones, so the whole TSF still moves on one edge.
  logic [2:0] piece_full;
  logic [3:0] piece_step;

  for (genvar piece = 0; piece < 3; piece++) begin : g_piece
    assign piece_full[piece] = &tsf[16*piece +: 16];
  end

  assign piece_step[0] = tsf_tick;
  assign piece_step[1] = tsf_tick & piece_full[0];
  assign piece_step[2] = tsf_tick & piece_full[0] & piece_full[1];
  assign piece_step[3] = tsf_tick & piece_full[0] & piece_full[1] & piece_full[2];

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      prescale_count  <= '0;
      tsf             <= '0;
      tsf_toggle_seen <= 1'b0;
      tsf_armed       <= 1'b0;
      tsf_load_parity <= 1'b0;
    end else begin
      tsf_toggle_seen <= tsf_toggle;
      tsf_armed       <= 1'b1;
      if (tsf_load) begin
        prescale_count  <= '0;
        tsf             <= tsf_value;
        tsf_load_parity <= ~tsf_load_parity;
      end else if (tsf_tick) begin
        prescale_count <= '0;
        for (int piece = 0; piece < 4; piece++) begin
          if (piece_step[piece]) begin
            tsf[16*piece +: 16] <= tsf[16*piece +: 16] + 16'd1;
          end
        end
      end else begin
        prescale_count <= prescale_count + 16'd1;
      end
    end
  end

  // Earliest SP end reached
  logic [31:0] sp_end;
  logic [31:0] sp_elapsed;
  logic        sp_due;

  assign sp_elapsed = tsf[31:0] - sp_end;

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      sp_due <= 1'b0;
    end else begin
      sp_due <= sp_valid & ($signed(sp_elapsed) >= 0);
    end
  end

  // --------------------------------------------------------------------------
  // Valid map
  // --------------------------------------------------------------------------

  logic [63:0] valid_map;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_map <= '0;
    end else if (enable_valid) begin
      valid_map[enable.entry] <= enable.enable;
    end
  end

  // --------------------------------------------------------------------------
  // Walk control
  // --------------------------------------------------------------------------

  logic        walk_active;
  logic        walk_request;
  logic        walk_settle;
  logic        walk_parity;
  logic        walk_turn;
  logic [31:0] walk_time;
  logic        walk_start;
  logic        walk_done;
  logic        load_pending;
  logic        host_write;
  logic        table_change;

  logic [6:0]  next_entry;
  logic [5:0]  issue_entry;
  logic        scan_now;
  logic        issue_now;

  logic        read_valid;
  logic [5:0]  read_entry;
  logic        read_hit;
  logic        word_valid;
  logic [5:0]  word_entry;
  logic        word_stale;
  logic        word_hit;
  logic [63:0] word;

  logic        eval_valid;
  logic [5:0]  eval_entry;
  logic        eval_candidate;
  logic        eval_writeback;
  logic        eval_far;
  logic        eval_stale;
  logic        eval_hit;
  logic        eval_use_next;
  logic [31:0] eval_start_key;
  logic [31:0] eval_next_key;
  logic [31:0] eval_key;
  logic [31:0] eval_next_wake;
  logic [15:0] eval_duration;
  logic [15:0] eval_interval;
  logic        writeback_now;

  logic        remainder_start;
  logic        remainder_busy;
  logic [4:0]  remainder_step;
  logic        remainder_last;

  logic        best_found;
  logic [31:0] best_key;
  logic [15:0] best_duration;
  logic [15:0] best_interval;
  logic [5:0]  best_entry;
  logic        best_update;

  logic        end_valid;
  logic [31:0] end_key;
  logic [31:0] best_end_key;

  logic        member_issue;
  logic        member_read;
  logic        publish;

  // A change never restarts the walk in progress. It asks for one more walk,
  // which starts when this one has published.
  assign host_write   = write_valid & write_ready;
  assign table_change = host_write | enable_valid;
  assign load_pending = tsf_load_parity != walk_parity;

  // The settle cycle masks sp_due, which still reflects the old SP
  assign walk_start = ~walk_active
                    & (walk_request | table_change | load_pending | (sp_due & ~walk_settle));

  // One entry per cycle, reading only the valid ones. The host write, the
  // write-back and the remainder unit hold the scan.
  assign issue_entry     = next_entry[5:0];
  assign remainder_start = eval_valid & eval_far;
  assign writeback_now   = eval_writeback;
  assign scan_now        = walk_active & ~next_entry[6] & ~host_write & ~writeback_now
                         & ~remainder_start & ~remainder_busy;
  assign issue_now       = scan_now & valid_map[issue_entry];

  assign walk_done = walk_active & next_entry[6] & ~read_valid & ~word_valid & ~eval_valid
                   & ~remainder_busy & ~host_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active  <= 1'b0;
      walk_request <= 1'b1;
      walk_settle  <= 1'b0;
      walk_parity  <= 1'b0;
      walk_turn    <= 1'b0;
      walk_time    <= '0;
      next_entry   <= '0;
    end else begin
      walk_settle <= walk_done | publish;
      walk_turn   <= host_write & walk_active;
      if (walk_start) begin
        walk_active  <= 1'b1;
        walk_request <= 1'b0;
        walk_parity  <= tsf_load_parity;
        walk_time    <= tsf[31:0];
        next_entry   <= '0;
      end else begin
        if (table_change) begin
          walk_request <= 1'b1;
        end
        if (walk_done) begin
          walk_active <= 1'b0;
        end
        if (remainder_start) begin
          next_entry <= {1'b0, eval_entry} + 7'd1;
        end else if (scan_now) begin
          next_entry <= next_entry + 7'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Schedule table
  // --------------------------------------------------------------------------

  logic        table_ce;
  logic        table_we;
  logic [6:0]  table_addr;
  logic [63:0] table_wdata;
  logic [63:0] table_rdata;

  // A host write waits for one cycle after each host write taken during a
  // walk, and in a write-back cycle, so a stream of writes can delay the walk
  // by at most one cycle in two.
  assign write_ready = ~walk_turn & ~eval_writeback;

  assign table_ce = host_write | writeback_now | issue_now | member_issue;
  assign table_we = host_write | writeback_now;

  always_comb begin
    if (host_write) begin
      table_addr  = write.row;
      table_wdata = write.data;
    end else if (writeback_now) begin
      table_addr  = {eval_entry, 1'b0};
      table_wdata = {eval_duration, eval_interval, eval_next_wake};
    end else if (member_issue) begin
      table_addr  = {best_entry, 1'b1};
      table_wdata = {eval_duration, eval_interval, eval_next_wake};
    end else begin
      table_addr  = {issue_entry, 1'b0};
      table_wdata = {eval_duration, eval_interval, eval_next_wake};
    end
  end

  sram_128x64 u_table (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  // --------------------------------------------------------------------------
  // Walk pipeline
  // --------------------------------------------------------------------------

  logic [31:0] word_wake;
  logic [15:0] word_interval;
  logic [15:0] word_duration;
  logic [31:0] word_elapsed;
  logic [31:0] word_next_elapsed;
  logic [31:0] word_start_key;
  logic [31:0] word_next_key;
  logic        word_ended;
  logic        word_next_ended;
  logic        word_repeats;

  assign word_wake     = word[31:0];
  assign word_interval = word[47:32];
  assign word_duration = word[63:48];

  // Keys are wake times relative to walk_time, compared as signed values
  assign word_elapsed      = walk_time - word_wake - {16'd0, word_duration};
  assign word_next_elapsed = walk_time - word_wake - {16'd0, word_interval} - {16'd0, word_duration};
  assign word_start_key    = word_wake - walk_time;
  assign word_next_key     = word_wake + {16'd0, word_interval} - walk_time;
  assign word_ended        = $signed(word_elapsed) >= 0;
  assign word_next_ended   = $signed(word_next_elapsed) >= 0;
  assign word_repeats      = word_interval != 16'd0;

  // Host writes over a word 0 already read. The walk must not write that
  // entry back, because the write-back would replace the host's value.
  assign read_hit = host_write & read_valid & (write.row == {read_entry, 1'b0});
  assign word_hit = host_write & word_valid & (write.row == {word_entry, 1'b0});
  assign eval_hit = host_write & (write.row == {eval_entry, 1'b0});

  // Read issue and SRAM data register. An entry handed to the remainder unit
  // drops the two reads behind it, and the scan resumes after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_valid <= issue_now;
      word_valid <= read_valid & ~remainder_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_entry <= '0;
      word_entry <= '0;
      word_stale <= 1'b0;
      word       <= '0;
    end else begin
      if (issue_now) begin
        read_entry <= issue_entry;
      end
      if (read_valid) begin
        word_entry <= read_entry;
        word_stale <= read_hit;
        word       <= table_rdata;
      end
    end
  end

  // Ended flags and keys
  // An entry one interval or less behind takes the single add. One further
  // behind goes to the remainder unit, which returns it to this stage.
  logic [31:0] remainder_x;
  logic [16:0] remainder_high;
  logic [15:0] remainder_mid;
  logic [16:0] remainder_low;
  logic [15:0] remainder_r;
  logic [17:0] remainder_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eval_valid <= 1'b0;
    end else begin
      eval_valid <= (word_valid & ~remainder_start) | remainder_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eval_entry     <= '0;
      eval_candidate <= 1'b0;
      eval_writeback <= 1'b0;
      eval_far       <= 1'b0;
      eval_stale     <= 1'b0;
      eval_use_next  <= 1'b0;
      eval_start_key <= '0;
      eval_next_key  <= '0;
      eval_duration  <= '0;
      eval_interval  <= '0;
    end else if (remainder_start) begin
      eval_writeback <= 1'b0;
      eval_stale     <= eval_stale | eval_hit;
      eval_start_key <= 32'd0 - eval_start_key - {16'd0, eval_duration};
      eval_next_key  <= '0;
    end else if (remainder_busy) begin
      eval_stale <= eval_stale | eval_hit;
      if (remainder_last) begin
        eval_candidate <= 1'b1;
        eval_writeback <= ~(eval_stale | eval_hit);
        eval_far       <= 1'b0;
        eval_use_next  <= 1'b1;
        eval_next_key  <= {{14{remainder_key[17]}}, remainder_key};
      end else begin
        eval_start_key <= {remainder_x[29:0], 2'b00};
        eval_next_key  <= {16'd0, remainder_r};
      end
    end else if (word_valid) begin
      eval_entry     <= word_entry;
      eval_candidate <= ~word_ended | (word_repeats & ~word_next_ended);
      eval_writeback <= word_ended & word_repeats & ~word_next_ended & ~word_stale & ~word_hit;
      eval_far       <= word_ended & word_repeats & word_next_ended;
      eval_stale     <= word_stale | word_hit;
      eval_use_next  <= word_ended;
      eval_start_key <= word_start_key;
      eval_next_key  <= word_next_key;
      eval_duration  <= word_duration;
      eval_interval  <= word_interval;
    end else begin
      eval_writeback <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Remainder unit
  // --------------------------------------------------------------------------

  // With x = walk_time - (wake + duration) the first SP not ended starts at
  // walk_time - duration + interval - (x mod interval). The unit takes x from
  // eval_start_key and the remainder in eval_next_key, two bits per cycle,
  // and leaves the new key in eval_next_key.
  assign remainder_x = eval_start_key;

  assign remainder_high = {eval_next_key[15:0], remainder_x[31]};
  assign remainder_mid  = remainder_high >= {1'b0, eval_interval}
                        ? 16'(remainder_high - {1'b0, eval_interval}) : remainder_high[15:0];
  assign remainder_low  = {remainder_mid, remainder_x[30]};
  assign remainder_r    = remainder_low >= {1'b0, eval_interval}
                        ? 16'(remainder_low - {1'b0, eval_interval}) : remainder_low[15:0];

  assign remainder_key  = {2'b00, eval_interval} - {2'b00, eval_next_key[15:0]}
                        - {2'b00, eval_duration};
  assign remainder_last = remainder_busy & remainder_step[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remainder_busy <= 1'b0;
      remainder_step <= '0;
    end else if (remainder_start) begin
      remainder_busy <= 1'b1;
      remainder_step <= '0;
    end else if (remainder_last) begin
      remainder_busy <= 1'b0;
    end else if (remainder_busy) begin
      remainder_step <= remainder_step + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Next SP choice
  // --------------------------------------------------------------------------

  // The key is selected one stage after the adders that decide it, which keeps
  // the word stage within one cycle.
  assign eval_key       = eval_use_next ? eval_next_key : eval_start_key;
  assign eval_next_wake = eval_next_key + walk_time;

  // Earliest wake, ties to the lower entry
  assign best_update = eval_valid
                     & eval_candidate
                     & (~best_found | ($signed(eval_key) < $signed(best_key)));

  always_ff @(posedge clk) begin
    if (!rst_n || walk_start) begin
      best_found    <= 1'b0;
      best_key      <= '0;
      best_duration <= '0;
      best_interval <= '0;
      best_entry    <= '0;
    end else if (best_update) begin
      best_found    <= 1'b1;
      best_key      <= eval_key;
      best_duration <= eval_duration;
      best_interval <= eval_interval;
      best_entry    <= eval_entry;
    end
  end

  // Earliest end of every SP not ended, a stage behind the choice. The end of
  // a candidate lies 1 to 2^31 us after walk_time, so it compares unsigned.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
      end_key   <= '0;
    end else begin
      end_valid <= eval_valid & eval_candidate;
      end_key   <= eval_key + {16'd0, eval_duration};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || walk_start) begin
      best_end_key <= '1;
    end else if (end_valid && (end_key < best_end_key)) begin
      best_end_key <= end_key;
    end
  end

  // Member flows of the winner, read from its second row once the walk ends.
  // The port is free in that cycle because the walk has drained.
  assign member_issue = walk_done & best_found;
  assign publish      = (walk_done & ~best_found) | member_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      member_read <= 1'b0;
    end else begin
      member_read <= member_issue;
    end
  end

  // --------------------------------------------------------------------------
  // Next SP
  // --------------------------------------------------------------------------

  logic [31:0] best_start;

  // The winner's start is added up while its member row is read, so the
  // start offered to the truncation units comes from a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_start <= '0;
    end else if (member_issue) begin
      best_start <= best_key + walk_time;
    end
  end

  // Start, duration and interval keep their last values while no SP is found
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sp_valid    <= 1'b0;
      sp_start    <= '0;
      sp_end      <= '0;
      sp_duration <= '0;
      sp_interval <= '0;
      sp_members  <= '0;
    end else if (publish) begin
      sp_valid <= member_read;
      if (member_read) begin
        sp_start    <= best_start;
        sp_end      <= best_end_key + walk_time;
        sp_duration <= best_duration;
        sp_interval <= best_interval;
        sp_members  <= table_rdata;
      end
    end
  end

  // Value of sp_start after the next edge
  assign sp_start_next = (publish && member_read) ? best_start : sp_start;

  // --------------------------------------------------------------------------
  // Region wake-up
  // --------------------------------------------------------------------------

  assign wake = sp_due | load_pending;
  assign busy = walk_active | walk_request | walk_settle | member_read;

endmodule
