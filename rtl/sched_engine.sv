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

  localparam int UNITS = 3;

  logic        walk_active;
  logic        walk_request;
  logic        walk_settle;
  logic        walk_parity;
  logic        walk_turn;
  logic [31:0] walk_time;
  logic        walk_start;
  logic        walk_abort;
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
  logic        word_far;
  logic        word_near;
  logic        word_wait;
  logic [63:0] word;

  logic        eval_valid;
  logic [5:0]  eval_entry;
  logic        eval_candidate;
  logic        eval_writeback;
  logic [31:0] eval_key;
  logic [31:0] eval_next_wake;
  logic [15:0] eval_duration;
  logic [15:0] eval_interval;
  logic        writeback_now;

  logic [UNITS-1:0] unit_busy;
  logic [UNITS-1:0] unit_done;
  logic [UNITS-1:0] unit_idle;
  logic [UNITS-1:0] unit_hit;
  logic             unit_free;
  logic             unit_ready;
  logic             unit_active;
  logic             dispatch;
  logic             inject;
  int               free_unit;
  int               done_unit;

  logic        best_found;
  logic [31:0] best_key;
  logic [15:0] best_duration;
  logic [15:0] best_interval;
  logic [5:0]  best_entry;
  logic        best_update;

  logic [31:0] end_key;
  logic [31:0] best_end_key;

  logic        member_issue;
  logic        member_read;
  logic        publish;

  // A table change never restarts the walk in progress. It asks for one more
  // walk, which starts when this one has published.
  assign host_write   = write_valid & write_ready;
  assign table_change = host_write | enable_valid;
  assign load_pending = tsf_load_parity != walk_parity;

  // A TSF load ends the walk in progress at once. Everything that walk
  // computed is against the old TSF, so none of it is written back or
  // published, and the next walk starts on the following edge.
  assign walk_abort = walk_active & load_pending;

  // The settle cycle masks sp_due, which still reflects the old SP
  assign walk_start = ~walk_active
                    & (walk_request | table_change | load_pending | (sp_due & ~walk_settle));

  // One entry per cycle, reading only the valid ones. The host write and the
  // write-back take the port, and an entry waiting for a remainder unit
  // holds the scan.
  assign issue_entry   = next_entry[5:0];
  assign writeback_now = eval_writeback & ~load_pending;
  assign scan_now      = walk_active & ~load_pending & ~next_entry[6] & ~host_write
                       & ~writeback_now & ~word_wait;
  assign issue_now     = scan_now & valid_map[issue_entry];

  assign walk_done = walk_active & ~load_pending & next_entry[6] & ~read_valid & ~word_valid
                   & ~eval_valid & ~unit_active & ~host_write;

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
        if (walk_done || walk_abort) begin
          walk_active <= 1'b0;
        end
        // The read behind a waiting entry is dropped and issued again
        if (word_wait && read_valid) begin
          next_entry <= {1'b0, read_entry};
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

  // An entry one interval or less behind takes the single add. One further
  // behind goes to a remainder unit, and waits in the word stage while every
  // unit is taken.
  assign word_far  = word_valid & word_ended & word_repeats & word_next_ended;
  assign word_near = word_valid & ~word_far;
  assign word_wait = word_far & ~unit_free;
  assign dispatch  = word_far & unit_free & ~walk_abort;

  // Host writes over a word 0 already read. The walk must not write that
  // entry back, because the write-back would replace the host's value.
  assign read_hit = host_write & read_valid & (write.row == {read_entry, 1'b0});
  assign word_hit = host_write & word_valid & (write.row == {word_entry, 1'b0});

  // Read issue and SRAM data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_valid <= issue_now;
      word_valid <= ~walk_abort & (word_wait | read_valid);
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
      if (word_wait) begin
        word_stale <= word_stale | word_hit;
      end else if (read_valid) begin
        word_entry <= read_entry;
        word_stale <= read_hit;
        word       <= table_rdata;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Remainder units
  // --------------------------------------------------------------------------

  // With x = walk_time - (wake + duration) the first SP not ended starts at
  // walk_time - duration + interval - (x mod interval). A far entry has
  // 0 <= x < 2^31. A unit takes x mod I one radix-8 digit a cycle: r becomes
  // 8r + three bits of x less the largest of 0, I, 2I, ..., 7I that it holds,
  // with the seven differences formed side by side from multiples of I that
  // take one addition each, so a cycle holds two additions in series. Bits
  // 30 to 27 of x go in at dispatch as their remainder, which is the bits
  // themselves when I is 16 or more and a function of eight bits otherwise,
  // and bits 26 to 0 take nine digits, so a result is ready nine cycles after
  // dispatch.
  //
  // x and r share one 31-bit register z. x leaves z at the top, three bits a
  // step, and r grows into the low bits that x has left: after step j, r is
  // less than 2^(3j + 4) and less than 2^16, and x has 27 - 3j bits left, so
  // both fit. Bits of z between the two are never read as x.
  logic [30:0] unit_z        [UNITS];
  logic [15:0] unit_interval [UNITS];
  logic [15:0] unit_duration [UNITS];
  logic [5:0]  unit_entry    [UNITS];
  logic [3:0]  unit_step     [UNITS];
  logic        unit_stale    [UNITS];
  logic [30:0] dispatch_z;

  function automatic logic [15:0] digit(input logic [15:0] r, input logic [2:0] x_bits,
                                        input logic [15:0] interval);
    logic [19:0] value;
    logic [19:0] multiple [1:7];
    logic [19:0] less     [1:7];
    logic [15:0] result;
    value       = {1'b0, r, x_bits};
    multiple[1] = {4'd0, interval};
    multiple[2] = {3'd0, interval, 1'b0};
    multiple[3] = {4'd0, interval} + {3'd0, interval, 1'b0};
    multiple[4] = {2'd0, interval, 2'b00};
    multiple[5] = {2'd0, interval, 2'b00} + {4'd0, interval};
    multiple[6] = {multiple[3][18:0], 1'b0};
    multiple[7] = {1'b0, interval, 3'b000} - {4'd0, interval};
    result      = value[15:0];
    for (int k = 1; k <= 7; k++) begin
      less[k] = value - multiple[k];
      if (!less[k][19]) begin
        result = less[k][15:0];
      end
    end
    return result;
  endfunction

  // Low bits of z that hold r after a given number of steps
  function automatic logic [15:0] r_mask(input logic [3:0] steps);
    case (steps)
      4'd0:    return 16'h000f;
      4'd1:    return 16'h007f;
      4'd2:    return 16'h03ff;
      4'd3:    return 16'h1fff;
      default: return 16'hffff;
    endcase
  endfunction

  // Remainder of the top four bits of x, by restoring steps when I < 16
  function automatic logic [3:0] top_remainder(input logic [3:0] x_bits, input logic [15:0] interval);
    logic [4:0] r;
    if (interval[15:4] != 12'd0) begin
      return x_bits;
    end
    r = 5'd0;
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      r = {r[3:0], x_bits[bit_index]};
      if (r >= {1'b0, interval[3:0]}) begin
        r = r - {1'b0, interval[3:0]};
      end
    end
    return r[3:0];
  endfunction

  function automatic logic [30:0] advance(input logic [30:0] z, input logic [3:0] step,
                                          input logic [15:0] interval);
    logic [15:0] r;
    logic [15:0] kept;
    r    = digit(z[15:0] & r_mask(step), z[30:28], interval);
    kept = {z[12:0], 3'b000} & ~r_mask(step + 4'd1);
    return {z[27:13], kept | r};
  endfunction

  assign dispatch_z = {word_elapsed[26:0], top_remainder(word_elapsed[30:27], word_interval)};

  // The lowest finished unit leaves first
  always_comb begin
    done_unit = 0;
    for (int unit = UNITS - 1; unit >= 0; unit--) begin
      if (unit_done[unit]) begin
        done_unit = unit;
      end
    end
  end

  // A unit is taken only by an entry in the word stage that is far behind,
  // and in such a cycle the first finished unit hands its result on, so that
  // unit takes the entry in the same cycle
  always_comb begin
    free_unit = 0;
    for (int unit = UNITS - 1; unit >= 0; unit--) begin
      unit_idle[unit] = ~unit_busy[unit] & (~unit_done[unit] | (done_unit == unit));
      unit_hit[unit]  = host_write & (unit_busy[unit] | unit_done[unit])
                      & (write.row == {unit_entry[unit], 1'b0});
      if (unit_idle[unit]) begin
        free_unit = unit;
      end
    end
  end

  assign unit_free   = |unit_idle;
  assign unit_ready  = |unit_done;
  assign unit_active = |(unit_busy | unit_done);

  // A finished unit hands its entry to the evaluation stage in a cycle that
  // the word stage leaves free
  assign inject = unit_ready & ~word_near & ~walk_abort;

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    always_ff @(posedge clk) begin
      if (!rst_n || walk_abort) begin
        unit_busy[unit] <= 1'b0;
        unit_done[unit] <= 1'b0;
      end else if (dispatch && free_unit == unit) begin
        unit_busy[unit] <= 1'b1;
        unit_done[unit] <= 1'b0;
      end else if (unit_busy[unit] && unit_step[unit] == 4'd8) begin
        unit_busy[unit] <= 1'b0;
        unit_done[unit] <= 1'b1;
      end else if (inject && done_unit == unit) begin
        unit_done[unit] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        unit_z[unit]        <= '0;
        unit_interval[unit] <= '0;
        unit_duration[unit] <= '0;
        unit_entry[unit]    <= '0;
        unit_step[unit]     <= '0;
        unit_stale[unit]    <= 1'b0;
      end else if (dispatch && free_unit == unit) begin
        unit_z[unit]        <= dispatch_z;
        unit_interval[unit] <= word_interval;
        unit_duration[unit] <= word_duration;
        unit_entry[unit]    <= word_entry;
        unit_step[unit]     <= '0;
        unit_stale[unit]    <= word_stale | word_hit;
      end else begin
        unit_stale[unit] <= unit_stale[unit] | unit_hit[unit];
        if (unit_busy[unit]) begin
          unit_z[unit]    <= advance(unit_z[unit], unit_step[unit], unit_interval[unit]);
          unit_step[unit] <= unit_step[unit] + 4'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Evaluation stage
  // --------------------------------------------------------------------------

  logic [17:0] unit_key;

  assign unit_key = {2'b00, unit_interval[done_unit]} - {2'b00, unit_z[done_unit][15:0]}
                  - {2'b00, unit_duration[done_unit]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eval_valid <= 1'b0;
    end else begin
      eval_valid <= ~walk_abort & (word_near | inject);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eval_entry     <= '0;
      eval_candidate <= 1'b0;
      eval_writeback <= 1'b0;
      eval_key       <= '0;
      eval_duration  <= '0;
      eval_interval  <= '0;
    end else if (walk_abort) begin
      eval_writeback <= 1'b0;
    end else if (word_near) begin
      eval_entry     <= word_entry;
      eval_candidate <= ~word_ended | (word_repeats & ~word_next_ended);
      eval_writeback <= word_ended & word_repeats & ~word_stale & ~word_hit;
      eval_key       <= word_ended ? word_next_key : word_start_key;
      eval_duration  <= word_duration;
      eval_interval  <= word_interval;
    end else if (inject) begin
      eval_entry     <= unit_entry[done_unit];
      eval_candidate <= 1'b1;
      eval_writeback <= ~(unit_stale[done_unit] | unit_hit[done_unit]);
      eval_key       <= {{14{unit_key[17]}}, unit_key};
      eval_duration  <= unit_duration[done_unit];
      eval_interval  <= unit_interval[done_unit];
    end else begin
      eval_writeback <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Next SP choice
  // --------------------------------------------------------------------------

  // A write-back always carries the key of the SP after the one that ended
  assign eval_next_wake = eval_key + walk_time;

  // Earliest wake, ties to the lower entry. Entries from the remainder units
  // come out of order, so a tie compares entry numbers.
  assign best_update = eval_valid
                     & eval_candidate
                     & (~best_found | ($signed(eval_key) < $signed(best_key))
                        | ((eval_key == best_key) & (eval_entry < best_entry)));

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

  // Earliest end of every SP not ended. The end of a candidate lies 1 to
  // 2^31 us after walk_time, so it compares unsigned.
  assign end_key = eval_key + {16'd0, eval_duration};

  always_ff @(posedge clk) begin
    if (!rst_n || walk_start) begin
      best_end_key <= '1;
    end else if (eval_valid && eval_candidate && (end_key < best_end_key)) begin
      best_end_key <= end_key;
    end
  end

  // Member flows of the winner, read from its second row once the walk ends.
  // The port is free in that cycle because the walk has drained.
  // A TSF load that takes effect between the two drops the member read too
  assign member_issue = walk_done & best_found;
  assign publish      = (walk_done & ~best_found) | (member_read & ~load_pending);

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
