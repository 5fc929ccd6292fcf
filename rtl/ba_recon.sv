// ----------------------------------------------------------------------------
// ba_recon.sv
// BlockAck reconciliation pipeline and scoreboards
// ----------------------------------------------------------------------------

module ba_recon
  import rtwt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  ba_record_t  record_lnk6,
  input  logic        record_valid_lnk6,
  output logic        record_ready_lnk6,
  input  ba_record_t  record_lnk5,
  input  logic        record_valid_lnk5,
  output logic        record_ready_lnk5,
  input  ba_record_t  record_lnk2,
  input  logic        record_valid_lnk2,
  output logic        record_ready_lnk2,

  input  mark_t       mark_lnk6,
  input  logic        mark_valid_lnk6,
  output logic        mark_ready_lnk6,
  input  mark_t       mark_lnk5,
  input  logic        mark_valid_lnk5,
  output logic        mark_ready_lnk5,
  input  mark_t       mark_lnk2,
  input  logic        mark_valid_lnk2,
  output logic        mark_ready_lnk2,

  input  setup_t      setup,
  input  logic        setup_valid,
  output logic        setup_ready,

  output release_t    release_record,
  output logic        release_valid,
  input  logic        release_pop,

  output logic        ready,
  output logic [31:0] ba_count_lnk6,
  output logic [31:0] ba_count_lnk5,
  output logic [31:0] ba_count_lnk2,
  output logic [31:0] mark_count_lnk6,
  output logic [31:0] mark_count_lnk5,
  output logic [31:0] mark_count_lnk2,
  output logic [31:0] setup_count,
  output logic        busy
);

  localparam int         CREDITS    = 4;

  localparam logic [1:0] KIND_BA    = 2'd0;
  localparam logic [1:0] KIND_MARK  = 2'd1;
  localparam logic [1:0] KIND_SETUP = 2'd2;

  // Bit j moves to position j + amount
  function automatic logic [255:0] rotate_up(input logic [255:0] bits, input logic [7:0] amount);
    rotate_up = bits;
    for (int stage = 0; stage < 8; stage++) begin
      if (amount[stage]) begin
        rotate_up = (rotate_up << (1 << stage)) | (rotate_up >> (256 - (1 << stage)));
      end
    end
  endfunction

  // Position amount moves to bit 0
  function automatic logic [255:0] rotate_down(input logic [255:0] bits, input logic [7:0] amount);
    rotate_down = bits;
    for (int stage = 0; stage < 8; stage++) begin
      if (amount[stage]) begin
        rotate_down = (rotate_down >> (1 << stage)) | (rotate_down << (256 - (1 << stage)));
      end
    end
  endfunction

  // Round-robin place of each link, starting after the link served last
  function automatic logic comes_before(input logic [1:0] last, input int first, input int second);
    comes_before = (first + 2 - int'(last)) % 3 < (second + 2 - int'(last)) % 3;
  endfunction

  // Thermometer codes
  function automatic logic [255:0] at_or_above(input logic [7:0] position);
    at_or_above = {256{1'b1}} << position;
  endfunction

  function automatic logic [255:0] below(input logic [7:0] position);
    below = ~({256{1'b1}} << position);
  endfunction

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  // Link requests, index 0 lnk6, 1 lnk5, 2 lnk2
  ba_record_t   record       [3];
  mark_t        mark         [3];
  logic [2:0]   record_valid;
  logic [2:0]   mark_valid;

  // Clearing after reset
  logic [5:0]   clear_row;
  logic         cleared;

  // C1
  logic [2:0]   credits;
  logic [1:0]   last_link;
  logic [1:0]   last_link_next;
  logic [2:0]   port_busy;
  logic [2:0]   link_wants;
  logic [2:0]   link_can;
  logic [2:0]   link_grant;
  logic [2:0]   ba_head;
  logic [2:0]   ba_wait      [3];
  logic [2:0]   ba_wait_next [3];
  logic [2:0]   ba_first     [3];
  logic [2:0]   link_ahead   [3];
  logic [2:0]   setup_hot;
  logic         setup_grant;
  logic         issue;
  logic [2:0]   issue_hot;
  logic [1:0]   issue_link;
  logic [1:0]   issue_kind;
  logic [5:0]   issue_flow;
  logic [11:0]  issue_ssn;
  logic [255:0] issue_bitmap;
  logic [8:0]   issue_sent;
  logic [8:0]   issue_total;

  // C2
  logic         c2_valid;
  logic [1:0]   c2_kind;
  logic [2:0]   c2_hot;
  logic [1:0]   c2_link;
  logic [5:0]   c2_flow;
  logic [11:0]  c2_ssn;
  logic [255:0] c2_bitmap;
  logic [8:0]   c2_sent;
  logic [8:0]   c2_total;
  logic [11:0]  c2_window;
  logic [255:0] c2_operand;
  logic [8:0]   mark_end;
  logic [255:0] mark_span;
  logic [8:0]   cut_length;
  logic [11:0]  cut_base;
  logic [8:0]   cut_end;
  logic         c2_near;
  logic         c2_far;

  // C3
  logic         c3_valid;
  logic [1:0]   c3_kind;
  logic [2:0]   c3_hot;
  logic [1:0]   c3_link;
  logic [5:0]   c3_flow;
  logic [11:0]  c3_ssn;
  logic [255:0] c3_operand;
  logic [11:0]  c3_cut_base;
  logic [7:0]   c3_cut_end;
  logic         c3_cut_wraps;
  logic         c3_cut_whole;
  logic [11:0]  c3_window;
  logic         c3_take_near;
  logic         c3_take_far;
  logic         c3_take_read;
  logic [255:0] read_row [3];
  logic [255:0] row_in;
  logic [11:0]  window_in;
  logic [3:0]   lap;
  logic         stale;
  logic         past_row;
  logic         wraps;
  logic [255:0] window_above;
  logic [255:0] ssn_below;
  logic [255:0] behind;
  logic [255:0] cut_positions;
  logic         is_ba;
  logic         is_mark;
  logic         is_setup;
  logic         ba_applies;
  logic [255:0] keep_mask;
  logic [255:0] row_next;
  logic [255:0] release_next;
  logic [11:0]  window_next;

  // C4
  logic         c4_valid;
  logic [1:0]   c4_kind;
  logic [2:0]   c4_hot;
  logic [1:0]   c4_link;
  logic [5:0]   c4_flow;
  logic [255:0] c4_row;
  logic [11:0]  c4_window;
  logic         c4_window_write;
  logic [255:0] c4_release;
  logic [7:0]   c4_rotate;
  logic [11:0]  c4_base;
  logic         c4_flush;
  logic         release_send;

  // Row and window start written in the cycle before
  logic [255:0] written_row;
  logic [11:0]  written_window;

  // Scoreboards and window starts
  logic         board_ce    [3];
  logic         board_we    [3];
  logic [5:0]   board_addr  [3];
  logic [255:0] board_rdata [3];
  logic [11:0]  window_start [3][64];

  // --------------------------------------------------------------------------
  // Link requests as arrays
  // --------------------------------------------------------------------------

  assign record[0]    = record_lnk6;
  assign record[1]    = record_lnk5;
  assign record[2]    = record_lnk2;
  assign mark[0]      = mark_lnk6;
  assign mark[1]      = mark_lnk5;
  assign mark[2]      = mark_lnk2;
  assign record_valid = {record_valid_lnk2, record_valid_lnk5, record_valid_lnk6};
  assign mark_valid   = {mark_valid_lnk2, mark_valid_lnk5, mark_valid_lnk6};

  // --------------------------------------------------------------------------
  // Clearing after reset
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_row <= '0;
      cleared   <= 1'b0;
    end else if (!cleared) begin
      clear_row <= clear_row + 6'd1;
      cleared   <= clear_row == 6'd63;
    end
  end

  assign ready = cleared;

  // --------------------------------------------------------------------------
  // C1: arbitration and read request
  // --------------------------------------------------------------------------

  // The write in C4 holds its scoreboard port, so no scoreboard takes an issue
  // three cycles after the one now in C4
  assign port_busy = {3{c4_valid}} & c4_hot;

  // MARK and BA of a link arrive here only in their order at the link port, so
  // at most one of them is valid
  assign link_wants = mark_valid | record_valid;
  assign link_can   = link_wants & ~port_busy & {3{cleared && credits != 3'd0}};

  // BAs go ahead of MARKs, the longest-waiting BA first. Ties go round-robin,
  // starting after the link served last.
  assign ba_head = record_valid & ~mark_valid;

  always_comb begin
    for (int link = 0; link < 3; link++) begin
      for (int other = 0; other < 3; other++) begin
        link_ahead[link][other] = link != other && comes_before(last_link, link, other);
      end
    end
  end

  always_comb begin
    for (int link = 0; link < 3; link++) begin
      link_grant[link] = link_can[link];
      for (int other = 0; other < 3; other++) begin
        if (other != link && link_can[other]) begin
          if (ba_head[other] ? (!ba_head[link] || ba_first[other][link])
                             : (!ba_head[link] && link_ahead[other][link])) begin
            link_grant[link] = 1'b0;
          end
        end
      end
    end
  end

  // Wait of each link's BA record, counted from the cycle in which its valid
  // rises and held at 7. The count needs no clear at the grant, because a
  // popped record's valid stays low while beats 0 to 3 of the next arrive.
  always_comb begin
    for (int link = 0; link < 3; link++) begin
      if (!record_valid[link]) begin
        ba_wait_next[link] = 3'd0;
      end else if (ba_wait[link] == 3'd7) begin
        ba_wait_next[link] = 3'd7;
      end else begin
        ba_wait_next[link] = ba_wait[link] + 3'd1;
      end
    end
  end

  assign last_link_next = link_grant != 3'b000 ? issue_link : last_link;

  // The order of every pair of BAs is decided a cycle ahead, to keep the wait
  // compare out of the grant path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int link = 0; link < 3; link++) begin
        ba_wait[link]  <= '0;
        ba_first[link] <= '0;
      end
    end else begin
      for (int link = 0; link < 3; link++) begin
        ba_wait[link] <= ba_wait_next[link];
        for (int other = 0; other < 3; other++) begin
          ba_first[link][other] <= link != other
                                && (ba_wait_next[link] > ba_wait_next[other]
                                    || (ba_wait_next[link] == ba_wait_next[other]
                                        && comes_before(last_link_next, link, other)));
        end
      end
    end
  end

  // SETUP only in a cycle with no link operation. Link 3 selects no scoreboard.
  always_comb begin
    case (setup.link)
      LINK6:   setup_hot = 3'b001;
      LINK5:   setup_hot = 3'b010;
      LINK2:   setup_hot = 3'b100;
      default: setup_hot = 3'b000;
    endcase
  end

  assign setup_grant = setup_valid && cleared && credits != 3'd0
                    && link_can == 3'b000 && (setup_hot & port_busy) == 3'b000;

  assign issue     = link_can != 3'b000 || setup_grant;
  assign issue_hot = setup_grant ? setup_hot : link_grant;

  assign record_ready_lnk6 = link_grant[0] & ~mark_valid[0];
  assign record_ready_lnk5 = link_grant[1] & ~mark_valid[1];
  assign record_ready_lnk2 = link_grant[2] & ~mark_valid[2];
  assign mark_ready_lnk6   = link_grant[0] & mark_valid[0];
  assign mark_ready_lnk5   = link_grant[1] & mark_valid[1];
  assign mark_ready_lnk2   = link_grant[2] & mark_valid[2];
  assign setup_ready       = setup_grant;

  // Granted operation
  always_comb begin
    issue_link   = setup.link;
    issue_kind   = KIND_SETUP;
    issue_flow   = setup.flow;
    issue_ssn    = setup.ssn;
    issue_bitmap = '0;
    issue_sent   = '0;
    issue_total  = '0;
    for (int link = 0; link < 3; link++) begin
      if (link_grant[link]) begin
        issue_link = 2'(link);
        if (mark_valid[link]) begin
          issue_kind  = KIND_MARK;
          issue_flow  = mark[link].flow;
          issue_ssn   = mark[link].ssn;
          issue_sent  = mark[link].sent;
          issue_total = mark[link].total;
        end else begin
          issue_kind   = KIND_BA;
          issue_flow   = record[link].flow;
          issue_ssn    = record[link].ssn;
          issue_bitmap = record[link].bitmap;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_link <= 2'd2;
    end else begin
      last_link <= last_link_next;
    end
  end

  // A release credit is taken at issue and comes back with release_pop, or in
  // C4 for a record that is not sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(CREDITS);
    end else begin
      credits <= credits - {2'd0, issue} + {2'd0, release_pop}
               + {2'd0, c4_valid && !release_send};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid  <= 1'b0;
      c2_kind   <= '0;
      c2_hot    <= '0;
      c2_link   <= '0;
      c2_flow   <= '0;
      c2_ssn    <= '0;
      c2_bitmap <= '0;
      c2_sent   <= '0;
      c2_total  <= '0;
    end else begin
      c2_valid  <= issue;
      c2_kind   <= issue_kind;
      c2_hot    <= issue_hot;
      c2_link   <= issue_link;
      c2_flow   <= issue_flow;
      c2_ssn    <= issue_ssn;
      c2_bitmap <= issue_bitmap;
      c2_sent   <= issue_sent;
      c2_total  <= issue_total;
    end
  end

  // --------------------------------------------------------------------------
  // Scoreboards
  // --------------------------------------------------------------------------

  // Every row is written with zeros after reset. c4_row is zero then.
  always_comb begin
    for (int link = 0; link < 3; link++) begin
      board_we[link]   = !cleared || port_busy[link];
      board_ce[link]   = board_we[link] || (issue && issue_hot[link]);
      board_addr[link] = !cleared ? clear_row : (port_busy[link] ? c4_flow : issue_flow);
    end
  end

  sram_64x256 u_scoreboard_lnk6 (
    .clk   (clk),
    .ce    (board_ce[0]),
    .we    (board_we[0]),
    .addr  (board_addr[0]),
    .wdata (c4_row),
    .rdata (board_rdata[0])
  );

  sram_64x256 u_scoreboard_lnk5 (
    .clk   (clk),
    .ce    (board_ce[1]),
    .we    (board_we[1]),
    .addr  (board_addr[1]),
    .wdata (c4_row),
    .rdata (board_rdata[1])
  );

  sram_64x256 u_scoreboard_lnk2 (
    .clk   (clk),
    .ce    (board_ce[2]),
    .we    (board_we[2]),
    .addr  (board_addr[2]),
    .wdata (c4_row),
    .rdata (board_rdata[2])
  );

  // --------------------------------------------------------------------------
  // C2: read data registered, rotation, window start and hazard compare
  // --------------------------------------------------------------------------

  // Each scoreboard has its own register beside the macro. Only the one that
  // was read keeps its data, so C3 takes the row as an OR of the three.
  for (genvar link = 0; link < 3; link++) begin : g_read
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_row[link] <= '0;
      end else begin
        read_row[link] <= board_rdata[link] & {256{c2_hot[link]}};
      end
    end
  end

  always_comb begin
    c2_window = '0;
    for (int link = 0; link < 3; link++) begin
      c2_window = c2_window | (window_start[link][c2_flow] & {12{c2_hot[link]}});
    end
  end

  // MARK sets the span [SSN, SSN + sent) of the row
  assign mark_end = {1'b0, c2_ssn[7:0]} + c2_sent;

  always_comb begin
    if (c2_sent[8]) begin
      mark_span = '1;
    end else if (mark_end[8]) begin
      mark_span = at_or_above(c2_ssn[7:0]) | below(mark_end[7:0]);
    end else begin
      mark_span = at_or_above(c2_ssn[7:0]) & below(mark_end[7:0]);
    end
  end

  always_comb begin
    case (c2_kind)
      KIND_BA:   c2_operand = rotate_up(c2_bitmap, c2_ssn[7:0]);
      KIND_MARK: c2_operand = mark_span;
      default:   c2_operand = '0;
    endcase
  end

  // MARK releases the span [SSN + sent, SSN + total) of the row
  assign cut_length = c2_total - c2_sent;
  assign cut_base   = c2_ssn + {3'd0, c2_sent};
  assign cut_end    = {1'b0, cut_base[7:0]} + {1'b0, cut_length[7:0]};

  // Same scoreboard and flow as the operations one and two cycles ahead
  assign c2_near = c3_valid && c3_hot == c2_hot && c3_flow == c2_flow;
  assign c2_far  = c4_valid && c4_hot == c2_hot && c4_flow == c2_flow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c3_valid     <= 1'b0;
      c3_kind      <= '0;
      c3_hot       <= '0;
      c3_link      <= '0;
      c3_flow      <= '0;
      c3_ssn       <= '0;
      c3_operand   <= '0;
      c3_cut_base  <= '0;
      c3_cut_end   <= '0;
      c3_cut_wraps <= 1'b0;
      c3_cut_whole <= 1'b0;
      c3_window    <= '0;
      c3_take_near <= 1'b0;
      c3_take_far  <= 1'b0;
      c3_take_read <= 1'b0;
    end else begin
      c3_valid     <= c2_valid;
      c3_kind      <= c2_kind;
      c3_hot       <= c2_hot;
      c3_link      <= c2_link;
      c3_flow      <= c2_flow;
      c3_ssn       <= c2_ssn;
      c3_operand   <= c2_operand;
      c3_cut_base  <= cut_base;
      c3_cut_end   <= cut_end[7:0];
      c3_cut_wraps <= cut_end[8];
      c3_cut_whole <= cut_length[8];
      c3_window    <= c2_window;
      c3_take_near <= c2_near;
      c3_take_far  <= c2_far && !c2_near;
      c3_take_read <= !c2_near && !c2_far;
    end
  end

  // --------------------------------------------------------------------------
  // C3: bypass, merge, release vector and new window start
  // --------------------------------------------------------------------------

  assign row_in = ({256{c3_take_near}} & c4_row)
                | ({256{c3_take_far}} & written_row)
                | ({256{c3_take_read}} & (read_row[0] | read_row[1] | read_row[2]));

  assign window_in = ({12{c3_take_near}} & c4_window)
                   | ({12{c3_take_far}} & written_window)
                   | ({12{c3_take_read}} & c3_window);

  assign is_ba    = c3_valid && c3_kind == KIND_BA;
  assign is_mark  = c3_valid && c3_kind == KIND_MARK;
  assign is_setup = c3_valid && c3_kind == KIND_SETUP;

  // Distance from the window start to SSN in rows of 256. A BA is stale from
  // 2048 and passes the row from 256.
  assign wraps    = window_in[7:0] > c3_ssn[7:0];
  assign lap      = c3_ssn[11:8] - window_in[11:8] - {3'd0, wraps};
  assign stale    = lap[3];
  assign past_row = lap[2:0] != 3'd0;

  // Positions from the window start up to SSN are released as unacknowledged
  assign window_above = at_or_above(window_in[7:0]);
  assign ssn_below    = below(c3_ssn[7:0]);

  assign behind = {256{past_row}}
                | (wraps ? (window_above | ssn_below) : (window_above & ssn_below));

  // Positions of the MPDUs that a MARK releases
  always_comb begin
    if (c3_cut_whole) begin
      cut_positions = '1;
    end else if (c3_cut_wraps) begin
      cut_positions = at_or_above(c3_cut_base[7:0]) | below(c3_cut_end);
    end else begin
      cut_positions = at_or_above(c3_cut_base[7:0]) & below(c3_cut_end);
    end
  end

  assign ba_applies = is_ba && !stale;

  // A MARK clears the bits it releases, among them a cut MPDU still
  // outstanding from an earlier A-MPDU, so that no BA releases it again
  assign keep_mask = ({256{is_mark}} & ~cut_positions) | {256{is_ba && stale}};

  assign row_next     = (row_in & keep_mask) | (c3_operand & {256{is_mark}});
  assign release_next = (row_in & (behind | ~c3_operand) & {256{ba_applies}})
                      | (cut_positions & {256{is_mark}});
  assign window_next  = (ba_applies || is_setup) ? c3_ssn : window_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c4_valid        <= 1'b0;
      c4_kind         <= '0;
      c4_hot          <= '0;
      c4_link         <= '0;
      c4_flow         <= '0;
      c4_row          <= '0;
      c4_window       <= '0;
      c4_window_write <= 1'b0;
      c4_release      <= '0;
      c4_rotate       <= '0;
      c4_base         <= '0;
      c4_flush        <= 1'b0;
    end else begin
      c4_valid        <= c3_valid;
      c4_kind         <= c3_kind;
      c4_hot          <= c3_hot;
      c4_link         <= c3_link;
      c4_flow         <= c3_flow;
      c4_row          <= row_next;
      c4_window       <= window_next;
      c4_window_write <= ba_applies || is_setup;
      c4_release      <= release_next;
      c4_rotate       <= is_ba ? window_in[7:0] : (is_mark ? c3_cut_base[7:0] : 8'd0);
      c4_base         <= is_mark ? c3_cut_base : (is_ba ? window_in : c3_ssn);
      c4_flush        <= is_setup;
    end
  end

  // --------------------------------------------------------------------------
  // C4: scoreboard and window start write, release record
  // --------------------------------------------------------------------------

  for (genvar link = 0; link < 3; link++) begin : g_window
    for (genvar flow = 0; flow < 64; flow++) begin : g_flow
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          window_start[link][flow] <= '0;
        end else if (c4_valid && c4_window_write && c4_hot[link] && c4_flow == 6'(flow)) begin
          window_start[link][flow] <= c4_window;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_row    <= '0;
      written_window <= '0;
    end else begin
      written_row    <= c4_row;
      written_window <= c4_window;
    end
  end

  // A BA mask leaves in SN order from the old window start, a MARK mask from
  // the first cut SN
  assign release_send = c4_flush || c4_release != '0;
  assign release_valid = c4_valid && release_send;

  assign release_record.flush = c4_flush;
  assign release_record.link  = c4_link;
  assign release_record.flow  = c4_flow;
  assign release_record.base  = c4_base;
  assign release_record.mask  = rotate_down(c4_release, c4_rotate);

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [31:0] ba_count   [3];
  logic [31:0] mark_count [3];
  logic [2:0]  ba_count_busy;
  logic [2:0]  mark_count_busy;
  logic        setup_count_busy;

  for (genvar link = 0; link < 3; link++) begin : g_count
    event_counter u_ba_count (
      .clk       (clk),
      .rst_n     (rst_n),
      .increment (c4_valid && c4_hot[link] && c4_kind == KIND_BA),
      .count     (ba_count[link]),
      .busy      (ba_count_busy[link])
    );

    event_counter u_mark_count (
      .clk       (clk),
      .rst_n     (rst_n),
      .increment (c4_valid && c4_hot[link] && c4_kind == KIND_MARK),
      .count     (mark_count[link]),
      .busy      (mark_count_busy[link])
    );
  end

  event_counter u_setup_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (c4_valid && c4_kind == KIND_SETUP),
    .count     (setup_count),
    .busy      (setup_count_busy)
  );

  assign ba_count_lnk6   = ba_count[0];
  assign ba_count_lnk5   = ba_count[1];
  assign ba_count_lnk2   = ba_count[2];
  assign mark_count_lnk6 = mark_count[0];
  assign mark_count_lnk5 = mark_count[1];
  assign mark_count_lnk2 = mark_count[2];

  assign busy = !cleared || c2_valid || c3_valid || c4_valid || credits != 3'(CREDITS)
              || ba_count_busy != '0 || mark_count_busy != '0 || setup_count_busy;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // BA grants of the last three cycles, read only by the assertions
  logic [2:0] granted [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted[0] <= '0;
      granted[1] <= '0;
      granted[2] <= '0;
    end else begin
      granted[0] <= link_grant & ~mark_valid;
      granted[1] <= granted[0];
      granted[2] <= granted[1];
    end
  end

  // Cycles of each BA before C4, and whether it waited for release space,
  // read only by the assertions
  logic [3:0] ba_age     [3];
  logic [2:0] ba_starved;
  logic [2:0] ba_open;
  logic [2:0] ba_written;

  always_comb begin
    for (int link = 0; link < 3; link++) begin
      ba_open[link]    = record_valid[link] || granted[0][link] || granted[1][link];
      ba_written[link] = c4_valid && c4_kind == KIND_BA && c4_hot[link] && board_we[link];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int link = 0; link < 3; link++) begin
        ba_age[link] <= '0;
      end
      ba_starved <= '0;
    end else begin
      for (int link = 0; link < 3; link++) begin
        if (!ba_open[link]) begin
          ba_age[link] <= '0;
        end else if (ba_age[link] != 4'd15) begin
          ba_age[link] <= ba_age[link] + 4'd1;
        end
        ba_starved[link] <= ba_open[link]
                         && (ba_starved[link] || (record_valid[link] && (!cleared || credits == 3'd0)));
      end
    end
  end

  // Checked only once a reset has been applied, because the power-up state
  // need not meet them. The flag starts from its initializer, not from a
  // reset, and is read only here.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!issue || credits != 3'd0);
      assert (credits <= 3'(CREDITS));
      assert ((issue_hot & port_busy & {3{issue}}) == 3'b000);
      for (int link = 0; link < 3; link++) begin
        // A BA is written in the fourth cycle from its grant
        assert (!granted[2][link] || (c4_valid && c4_kind == KIND_BA && board_we[link]));
        // Seven cycles from the first with record_valid, which counts as one.
        // A BA held for release space or the clearing is exempt, because the
        // retry port may stall for any time.
        assert (!ba_written[link] || ba_starved[link] || ba_age[link] < 4'd7);
      end
    end
  end

endmodule
