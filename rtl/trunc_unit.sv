// ----------------------------------------------------------------------------
// trunc_unit.sv
// A-MPDU end offsets and cut index per link
// ----------------------------------------------------------------------------

module trunc_unit
  import rtwt_pkg::*;
#(
  parameter int MPDU_WINDOW = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic [47:0] event_data,
  input  logic        event_valid,
  output logic        event_ready,
  input  logic [31:0] tsf,
  input  logic        sp_valid,
  input  logic [31:0] sp_start_next,
  input  logic [63:0] sp_members,
  input  logic [15:0] ba_response_time,
  output logic [15:0] cut_data,
  output logic        cut_valid,
  input  logic        cut_ready,
  output mark_t       mark,
  output logic        mark_valid,
  input  logic        mark_ready,
  input  logic [STAMP_BITS-1:0] records_done,
  output logic [STAMP_BITS-1:0] ends_done,
  output logic        end_done,
  output logic        busy,
  output logic [31:0] cut_count,
  output logic [31:0] event_errors
);

  localparam int          W         = MPDU_WINDOW;
  localparam logic [8:0]  COUNT_MAX = 9'd256;
  localparam logic [6:0]  WINDOW    = 7'(MPDU_WINDOW);
  localparam int          GROUP     = 8;
  localparam int          GROUPS    = (W + GROUP - 1) / GROUP;

  // --------------------------------------------------------------------------
  // Event decode
  // --------------------------------------------------------------------------

  logic [1:0] kind;
  logic       open;
  logic       take;
  logic       start_take;
  logic       mpdu_take;
  logic       end_take;
  logic       error_take;
  logic       after_start;
  logic [8:0] count;

  assign kind = event_data[47:46];

  // Every event waits one cycle after a START, while fit_base takes up the
  // new PPDU start
  assign event_ready = !after_start;
  assign take        = event_valid && event_ready;
  assign start_take  = take && kind == EVENT_START;
  assign mpdu_take   = take && kind == EVENT_MPDU && open && count != COUNT_MAX;
  assign end_take    = take && kind == EVENT_END && open;
  assign error_take  = take && !start_take && !mpdu_take && !end_take;

  // --------------------------------------------------------------------------
  // Aggregate state
  // --------------------------------------------------------------------------

  logic [3:0]  tag;
  logic [5:0]  flow;
  logic [11:0] ssn;
  logic [23:0] ppdu_start;
  logic        wrap_up;
  logic        wrap_down;
  logic [7:0]  ppdu_high;
  logic [31:0] fit_base;
  logic [15:0] latest_end;
  logic [15:0] end_offset [W];
  logic        announce;
  logic        cut_send;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      open  <= 1'b0;
      count <= '0;
    end else if (start_take) begin
      open  <= 1'b1;
      count <= '0;
    end else if (end_take) begin
      open <= 1'b0;
    end else if (mpdu_take) begin
      count <= count + 9'd1;
    end
  end

  // The first MPDU of an aggregate announces it with a command of its own.
  // A START leaves the flag alone, because the command of a first MPDU taken
  // just before it is still on its way to the cut register.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      announce <= 1'b0;
    end else if (mpdu_take && count == '0) begin
      announce <= 1'b1;
    end else if (cut_send) begin
      announce <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag        <= '0;
      flow       <= '0;
      ssn        <= '0;
      ppdu_start <= '0;
    end else if (start_take) begin
      tag        <= event_data[45:42];
      flow       <= event_data[41:36];
      ssn        <= event_data[35:24];
      ppdu_start <= event_data[23:0];
    end
  end

  // The PPDU start takes the TSF's upper bits, moved by one 2^24 step when
  // the two low parts lie in the first and last quarter across a wrap. That
  // is the nearest time while the two are less than 2^22 us apart.
  assign wrap_up   = ppdu_start[23:22] == 2'b00 && tsf[23:22] == 2'b11;
  assign wrap_down = ppdu_start[23:22] == 2'b11 && tsf[23:22] == 2'b00;
  assign ppdu_high = tsf[31:24] + {{7{wrap_down}}, wrap_up || wrap_down};

  // The PPDU start is extended and the BlockAck response time added a cycle
  // ahead, so the limit needs a single subtraction
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_start <= 1'b0;
      fit_base    <= '0;
    end else begin
      after_start <= start_take;
      fit_base    <= {ppdu_high, ppdu_start} + {16'd0, ba_response_time};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latest_end <= '0;
    end else if (mpdu_take) begin
      latest_end <= event_data[15:0];
    end
  end

  // Entry count is outside the window until its MPDU is taken, so it follows
  // the crossing head on every edge and stops there when count moves on. This
  // keeps the event handshake off the enables of the whole window.
  always_ff @(posedge clk) begin
    for (int i = 0; i < W; i++) begin
      if (!rst_n) begin
        end_offset[i] <= '0;
      end else if (count == 9'(i)) begin
        end_offset[i] <= event_data[15:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fit test and cut register
  // --------------------------------------------------------------------------

  // The one-cycle cut path runs from the limit register through W compares
  // and a priority encoder to the cut register.
  logic [31:0]             limit;
  logic [15:0]             limit_low;
  logic                    limit_negative;
  logic                    limit_beyond;
  logic [W-1:0]            fit;
  logic [GROUPS*GROUP-1:0] fit_padded;
  logic [GROUPS*GROUP-1:0] fit_above;
  logic [GROUPS-1:0]       group_fit;
  logic [6:0]              fit_count;
  logic                    member;
  logic                    latest_fits;
  logic                    no_cut;
  logic [6:0]              window_count;
  logic [7:0]              cut_next;
  logic [7:0]              cut_value;
  logic [3:0]              cut_tag;
  logic                    cut_live;

  // Signed distance from the PPDU start plus BlockAck time to the SP start,
  // loaded on the edge that loads the SP start in the engine. fit_base moves
  // in the cycle after a START, when no MPDU can be taken, or in the cycle
  // after a BA_RESPONSE write or TSF load, which the limit then follows a
  // cycle late.
  //
  // The limit is loaded only on edges that clock this region, so it can be
  // stale on the first edge after a closed gate. No cut made on that edge is
  // live, because busy keeps the region clocked on every edge from the START
  // of an aggregate to its END.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit <= '0;
    end else begin
      limit <= sp_start_next - fit_base;
    end
  end

  assign limit_negative = limit[31];
  assign limit_beyond   = |limit[30:16];
  assign limit_low      = limit[15:0];

  always_comb begin
    for (int i = 0; i < W; i++) begin
      fit[i] = count > 9'(i)
            && !limit_negative
            && (limit_beyond || limit_low >= end_offset[i]);
    end
  end

  // Member flows of the next SP are never cut
  assign member      = sp_members[flow];
  assign latest_fits = !limit_negative && (limit_beyond || limit_low >= latest_end);
  assign no_cut      = !sp_valid || member || latest_fits;

  // Highest fitting entry, as a two-level OR over groups of eight so that
  // synthesis does not build a W-long chain
  always_comb begin
    fit_padded = '0;
    fit_padded[W-1:0] = fit;
    for (int g = 0; g < GROUPS; g++) begin
      group_fit[g] = |fit_padded[g * GROUP +: GROUP];
    end
  end

  always_comb begin
    for (int i = 0; i < GROUPS * GROUP; i++) begin
      fit_above[i] = |(group_fit >> (i / GROUP + 1))
                  || |(fit_padded[(i / GROUP) * GROUP +: GROUP] >> (i % GROUP + 1));
    end
  end

  always_comb begin
    fit_count = '0;
    for (int i = 0; i < W; i++) begin
      fit_count = fit_count | ({7{fit[i] && !fit_above[i]}} & 7'(i + 1));
    end
  end

  assign window_count = count >= 9'(W) ? WINDOW : count[6:0];
  assign cut_next     = no_cut ? {1'b1, window_count} : {1'b0, fit_count};

  // cut_live marks a value computed from an open aggregate with an MPDU in it.
  // The value computed on a START edge still belongs to the aggregate that the
  // START closes, so it stays live and keeps that aggregate's tag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_value <= '0;
      cut_tag   <= '0;
      cut_live  <= 1'b0;
    end else begin
      cut_value <= cut_next;
      cut_tag   <= tag;
      cut_live  <= open && count != '0 && !flush;
    end
  end

  // --------------------------------------------------------------------------
  // Cut commands
  // --------------------------------------------------------------------------

  logic [7:0]  cut_sent;
  logic        cut_pending;
  logic [11:0] cut_command;

  // Made on every change and once for each new aggregate. A newer command
  // replaces one that the crossing has not taken, and a START drops one that
  // is still waiting for room.
  assign cut_send = cut_live && (announce || cut_value != cut_sent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_sent <= '0;
    end else if (cut_send) begin
      cut_sent <= cut_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      cut_pending <= 1'b0;
    end else if (cut_send) begin
      cut_pending <= 1'b1;
    end else if (cut_ready || start_take) begin
      cut_pending <= 1'b0;
    end
  end

  // The command is read only while cut_pending is set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_command <= '0;
    end else if (cut_send) begin
      cut_command <= {cut_tag, cut_value};
    end
  end

  assign cut_valid = cut_pending;
  assign cut_data  = {4'd0, cut_command};

  // --------------------------------------------------------------------------
  // MARK queue
  // --------------------------------------------------------------------------

  mark_t                 mark_queue [MARK_DEPTH];
  logic [MARK_DEPTH-1:0] mark_noop;
  mark_t                 mark_new;
  logic [2:0]            mark_fill;
  logic [2:0]            mark_slot;
  logic                  mark_push;
  logic                  mark_pop;
  logic                  mark_full;
  logic                  mark_waiting;
  logic                  mark_in_order;
  logic                  noop_pop;
  logic [STAMP_BITS-1:0] mark_lead;

  assign mark_new.flow  = flow;
  assign mark_new.ssn   = ssn;
  assign mark_new.sent  = event_data[8:0] > count ? count : event_data[8:0];
  assign mark_new.total = count;
  assign mark_new.stamp = event_data[END_STAMP_LSB +: STAMP_BITS];

  // A stray END takes a place too, as a no-op entry. The link port closes
  // while every place is taken, so no END ever waits here.
  assign mark_push     = take && kind == EVENT_END;
  assign mark_waiting  = mark_fill != 3'd0;
  assign mark_full     = mark_fill == 3'(MARK_DEPTH);
  assign mark          = mark_queue[0];
  assign mark_lead     = records_done - mark_queue[0].stamp;
  assign mark_in_order = !mark_lead[STAMP_BITS-1];
  assign mark_valid    = mark_waiting && !mark_noop[0] && mark_in_order;
  assign mark_pop      = mark_valid && mark_ready;
  assign noop_pop      = mark_waiting && mark_noop[0] && mark_in_order;
  assign mark_slot     = mark_fill - {2'd0, end_done};

  // A link reset drops MARKs that ba_recon has not taken
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      mark_fill <= '0;
      mark_noop <= '0;
      for (int i = 0; i < MARK_DEPTH; i++) begin
        mark_queue[i] <= '0;
      end
    end else begin
      mark_fill <= mark_fill + {2'd0, mark_push} - {2'd0, end_done};
      for (int i = 0; i < MARK_DEPTH; i++) begin
        if (mark_push && mark_slot == 3'(i)) begin
          mark_queue[i] <= mark_new;
          mark_noop[i]  <= !open;
        end else if (end_done && i < MARK_DEPTH - 1) begin
          mark_queue[i] <= mark_queue[i + 1];
          mark_noop[i]  <= mark_noop[i + 1];
        end
      end
    end
  end

  logic cut_count_busy;
  logic event_errors_busy;

  assign busy = open || cut_live || cut_pending || mark_waiting
              || cut_count_busy || event_errors_busy;

  // --------------------------------------------------------------------------
  // Finished ENDs
  // --------------------------------------------------------------------------

  // ENDs finish in queue order, a MARK when ba_recon takes it and a no-op
  // entry here, both once the finished records have reached the stamp
  assign end_done = mark_pop || noop_pop;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      ends_done <= '0;
    end else if (end_done) begin
      ends_done <= ends_done + STAMP_BITS'(1);
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  event_counter u_cut_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (cut_send),
    .count     (cut_count),
    .busy      (cut_count_busy)
  );

  event_counter u_event_errors (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (error_take),
    .count     (event_errors),
    .busy      (event_errors_busy)
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Checked only once a reset has been applied, because the power-up state
  // need not meet them. The flag starts from its initializer, not from a
  // reset, and is read only here.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The encoder names the highest fitting entry
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ((fit >> fit_count) == '0);
      assert (fit_count == '0 || ((fit >> (fit_count - 7'd1)) & W'(1)) != '0);
    end
  end

  // Every END finds a place. The finished records never pass the stamp at
  // the head, and trail it by at most the records at the link crossing (eight
  // beats) and in assembly.
  localparam int RECORDS_LAG = 9;

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(mark_push && mark_full));
      if (mark_waiting) begin
        assert ($signed(mark_lead) <= 0);
        assert ($signed(mark_lead) >= -RECORDS_LAG);
      end
    end
  end

endmodule
