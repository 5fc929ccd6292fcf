// ----------------------------------------------------------------------------
// link_cdc.sv
// Link clock crossings and reset handshake
// ----------------------------------------------------------------------------

module link_cdc
  import rtwt_pkg::*;
(
  // Link side
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic [47:0] mpdu_data,
  input  logic        mpdu_valid,
  output logic        mpdu_ready,
  input  logic [63:0] ba_data,
  input  logic        ba_last,
  input  logic        ba_valid,
  output logic        ba_ready,
  output logic [15:0] cut_data,
  output logic        cut_valid,
  input  logic        cut_ready,

  // Core side
  input  logic        clk_core,
  input  logic        clk_free,
  input  logic        rst_core_n,
  input  logic        rst_early_n,
  output logic [47:0] event_data,
  output logic        event_valid,
  input  logic        event_ready,
  output logic [63:0] beat_data,
  output logic        beat_last,
  output logic        beat_valid,
  input  logic        beat_ready,
  input  logic [15:0] core_cut_data,
  input  logic        core_cut_valid,
  output logic        core_cut_ready,
  input  logic        end_done,
  output logic        flush,
  output logic        reset_request,
  output logic        wake,
  output logic        reset_busy
);

  localparam int EVENT_DEPTH = 8;
  localparam int BEAT_DEPTH  = 8;
  localparam int CUT_DEPTH   = 4;

  // Bit 1 of each state is the request or acknowledge that crosses
  typedef enum logic [1:0] {
    RUN     = 2'b00,
    RELEASE = 2'b01,
    REQUEST = 2'b10,
    CLEARED = 2'b11
  } request_state_t;

  typedef enum logic [1:0] {
    IDLE        = 2'b00,
    DROP        = 2'b01,
    ACKNOWLEDGE = 2'b11
  } answer_state_t;

  request_state_t link_request_state;
  request_state_t link_request_next;
  answer_state_t  link_answer_state;
  logic [1:0]     core_handshake_at_link;
  logic           core_request_at_link;
  logic           core_acknowledge_at_link;
  logic           core_running_at_link;
  logic           core_reset_at_link;
  logic           core_reset_clear_n;
  logic           link_both_reset;
  logic           link_clear;
  logic           link_hold;
  logic           core_pointers_clear;

  request_state_t core_request_state;
  request_state_t core_request_next;
  answer_state_t  core_answer_state;
  logic [1:0]     link_handshake_at_core;
  logic           link_request_at_core;
  logic           link_acknowledge_at_core;
  logic           link_reset_at_core;
  logic           core_both_reset;
  logic           core_clear;
  logic           core_hold;
  logic           link_pointers_clear;

  logic [STAMP_BITS-1:0] end_count;
  logic [STAMP_BITS-1:0] end_count_next;
  logic [STAMP_BITS-1:0] ends_done_gray;
  logic [STAMP_BITS-1:0] ends_done_at_link;
  logic                  ends_full;
  logic [STAMP_BITS-1:0] header_count;
  logic [STAMP_BITS-1:0] header_count_next;
  logic                  header_expected;
  logic                  end_push;
  logic                  header_push;
  logic [47:0]           event_stamped;
  logic [63:0]           beat_stamped;

  function automatic logic [3:0] gray_to_bin(input logic [3:0] gray);
    return gray ^ (gray >> 1) ^ (gray >> 2) ^ (gray >> 3);
  endfunction

  // --------------------------------------------------------------------------
  // Reset handshake, link side
  // --------------------------------------------------------------------------

  sync_2ff #(
    .WIDTH (2)
  ) u_sync_core_handshake (
    .clk (clk_link),
    .d   ({core_request_state[1], core_answer_state[1]}),
    .q   (core_handshake_at_link)
  );

  assign core_request_at_link     = core_handshake_at_link[1];
  assign core_acknowledge_at_link = core_handshake_at_link[0];

  // A reset synchronizer, so that the core reset is seen without a link clock
  // edge and the ports are held from then on. Its clear asserts with the core
  // reset synchronizer's output, whatever the link region's gate does, and
  // releases with rst_core_n, the copy one core edge later from which the
  // request is raised. The request therefore leaves at least one core cycle
  // ahead of the release, also when clk_link was stopped through the reset,
  // and no item is taken before it. The scan bypass is tied off, because
  // test_mode does not reach this unit.
  assign core_reset_clear_n = rst_early_n && rst_core_n;

  rst_sync u_sync_core_reset (
    .clk         (clk_link),
    .async_rst_n (core_reset_clear_n),
    .test_mode   (1'b0),
    .rst_n       (core_running_at_link)
  );

  assign core_reset_at_link = !core_running_at_link;

  // The handshake flops and pointers have no reset of their own. While both
  // sides are in reset, each side forces the state a handshake would reach
  // there (requesting, dropping, pointers zero), because a reset of one side
  // alone must never clear a pointer.
  assign link_both_reset = !rst_link_n && core_reset_at_link;

  // Both handshake machines take the reset as an input instead of being
  // forced by it. A new request waits until the acknowledge of the last one
  // has fallen, so the core never mistakes it for the old one. A reset that
  // is over by then needs no handshake, because nothing has moved since the
  // clear. Request and acknowledge fall only once the far side's pointers
  // read zero here, so a cleared pointer never arrives after the handshake.
  always_comb begin
    link_request_next = link_request_state;
    case (link_request_state)
      RUN: begin
        if (!rst_link_n && !core_acknowledge_at_link) begin
          link_request_next = REQUEST;
        end
      end
      REQUEST: begin
        if (core_acknowledge_at_link) begin
          link_request_next = CLEARED;
        end
      end
      CLEARED: begin
        if (rst_link_n && core_pointers_clear) begin
          link_request_next = RELEASE;
        end
      end
      RELEASE: begin
        if (!core_acknowledge_at_link && rst_link_n) begin
          link_request_next = RUN;
        end else if (!core_acknowledge_at_link) begin
          link_request_next = REQUEST;
        end
      end
      default: begin
        link_request_next = REQUEST;
      end
    endcase
  end

  always_ff @(posedge clk_link) begin
    if (link_both_reset) begin
      link_request_state <= REQUEST;
    end else begin
      link_request_state <= link_request_next;
    end
  end

  // Answer to a core request, also given while the link is in reset
  always_ff @(posedge clk_link) begin
    if (link_both_reset) begin
      link_answer_state <= DROP;
    end else begin
      case (link_answer_state)
        IDLE: begin
          if (core_request_at_link) begin
            link_answer_state <= DROP;
          end
        end
        DROP: begin
          link_answer_state <= ACKNOWLEDGE;
        end
        ACKNOWLEDGE: begin
          if (!core_request_at_link && core_pointers_clear) begin
            link_answer_state <= IDLE;
          end
        end
        default: begin
          link_answer_state <= IDLE;
        end
      endcase
    end
  end

  // The pointers are cleared on every edge that sees the core acknowledge or
  // answers a core request, not only on the first. In a handshake they are
  // already zero and held then, but from an arbitrary power-up state these
  // repeats are what brings both sides to zero and lets the handshake end.
  assign link_clear = link_both_reset
                    || core_acknowledge_at_link
                    || link_answer_state == DROP
                    || link_answer_state == ACKNOWLEDGE;

  assign link_hold = !rst_link_n
                   || core_reset_at_link
                   || link_request_state != RUN
                   || link_answer_state != IDLE
                   || core_request_at_link;

  // --------------------------------------------------------------------------
  // Reset handshake, core side
  // --------------------------------------------------------------------------

  sync_2ff #(
    .WIDTH (2)
  ) u_sync_link_handshake (
    .clk (clk_free),
    .d   ({link_request_state[1], link_answer_state[1]}),
    .q   (link_handshake_at_core)
  );

  assign link_request_at_core     = link_handshake_at_core[1];
  assign link_acknowledge_at_core = link_handshake_at_core[0];

  sync_2ff #(
    .WIDTH (1)
  ) u_sync_link_reset (
    .clk (clk_free),
    .d   (!rst_link_n),
    .q   (link_reset_at_core)
  );

  assign core_both_reset = !rst_core_n && link_reset_at_core;

  // Same request machine as the link side
  always_comb begin
    core_request_next = core_request_state;
    case (core_request_state)
      RUN: begin
        if (!rst_core_n && !link_acknowledge_at_core) begin
          core_request_next = REQUEST;
        end
      end
      REQUEST: begin
        if (link_acknowledge_at_core) begin
          core_request_next = CLEARED;
        end
      end
      CLEARED: begin
        if (rst_core_n && link_pointers_clear) begin
          core_request_next = RELEASE;
        end
      end
      RELEASE: begin
        if (!link_acknowledge_at_core && rst_core_n) begin
          core_request_next = RUN;
        end else if (!link_acknowledge_at_core) begin
          core_request_next = REQUEST;
        end
      end
      default: begin
        core_request_next = REQUEST;
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (core_both_reset) begin
      core_request_state <= REQUEST;
    end else begin
      core_request_state <= core_request_next;
    end
  end

  // Answer to a link request, also given while the core is in reset
  always_ff @(posedge clk_core) begin
    if (core_both_reset) begin
      core_answer_state <= DROP;
    end else begin
      case (core_answer_state)
        IDLE: begin
          if (link_request_at_core) begin
            core_answer_state <= DROP;
          end
        end
        DROP: begin
          core_answer_state <= ACKNOWLEDGE;
        end
        ACKNOWLEDGE: begin
          if (!link_request_at_core && link_pointers_clear) begin
            core_answer_state <= IDLE;
          end
        end
        default: begin
          core_answer_state <= IDLE;
        end
      endcase
    end
  end

  // Cleared as on the link side
  assign core_clear = core_both_reset
                    || link_acknowledge_at_core
                    || core_answer_state == DROP
                    || core_answer_state == ACKNOWLEDGE;

  assign reset_busy = link_request_at_core
                   || core_request_state != RUN
                   || core_answer_state != IDLE;

  assign core_hold     = !rst_core_n || reset_busy;
  assign flush         = core_answer_state == DROP;
  assign reset_request = link_request_at_core;

  // --------------------------------------------------------------------------
  // MPDU event crossing
  // --------------------------------------------------------------------------

  // Storage is cleared with the write pointer on the handshake, never on the
  // writer's reset alone, because the reader may still be draining it then.
  logic [47:0] event_store [EVENT_DEPTH];
  logic [3:0]  event_write_bin;
  logic [3:0]  event_write_next;
  logic [3:0]  event_write_gray;
  logic [3:0]  event_write_at_core;
  logic [3:0]  event_read_bin;
  logic [3:0]  event_read_next;
  logic [3:0]  event_read_gray;
  logic [3:0]  event_read_at_link;
  logic        event_room;
  logic        event_write;
  logic        event_push;
  logic        event_pop;
  logic        event_waiting;

  // Link side
  sync_2ff #(
    .WIDTH (4)
  ) u_sync_event_read (
    .clk (clk_link),
    .d   (event_read_gray),
    .q   (event_read_at_link)
  );

  // link_hold asserts with no relation to clk_link. Only the Gray pointer,
  // which changes one bit per push, waits on it. The word and its slot index
  // never do, so a push that races the hold cannot announce a partly written
  // word or tear the index of later writes.
  assign event_room       = event_write_gray != {~event_read_at_link[3:2], event_read_at_link[1:0]};
  assign mpdu_ready       = !link_hold && !ends_full && event_room;
  assign event_write      = mpdu_valid && event_room;
  assign event_push       = mpdu_valid && mpdu_ready;
  assign event_write_bin  = gray_to_bin(event_write_gray);
  assign event_write_next = event_write_bin + 4'd1;

  always_ff @(posedge clk_link) begin
    if (link_clear) begin
      event_write_gray <= '0;
    end else if (event_push) begin
      event_write_gray <= event_write_next ^ (event_write_next >> 1);
    end
  end

  always_ff @(posedge clk_link) begin
    for (int i = 0; i < EVENT_DEPTH; i++) begin
      if (link_clear) begin
        event_store[i] <= '0;
      end else if (event_write && event_write_bin[2:0] == 3'(i)) begin
        event_store[i] <= event_stamped;
      end
    end
  end

  // Core side
  sync_2ff #(
    .WIDTH (4)
  ) u_sync_event_write (
    .clk (clk_free),
    .d   (event_write_gray),
    .q   (event_write_at_core)
  );

  assign event_waiting   = event_read_gray != event_write_at_core;
  assign event_valid     = event_waiting && !core_hold;
  assign event_data      = event_store[event_read_bin[2:0]];
  assign event_pop       = event_valid && event_ready;
  assign event_read_next = event_read_bin + 4'd1;

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      event_read_bin  <= '0;
      event_read_gray <= '0;
    end else if (event_pop) begin
      event_read_bin  <= event_read_next;
      event_read_gray <= event_read_next ^ (event_read_next >> 1);
    end
  end

  // --------------------------------------------------------------------------
  // BlockAck beat crossing
  // --------------------------------------------------------------------------

  logic [64:0] beat_store [BEAT_DEPTH];
  logic [3:0]  beat_write_bin;
  logic [3:0]  beat_write_next;
  logic [3:0]  beat_write_gray;
  logic [3:0]  beat_write_at_core;
  logic [3:0]  beat_read_bin;
  logic [3:0]  beat_read_next;
  logic [3:0]  beat_read_gray;
  logic [3:0]  beat_read_at_link;
  logic        beat_room;
  logic        beat_write;
  logic        beat_push;
  logic        beat_pop;
  logic        beat_waiting;

  // Link side
  sync_2ff #(
    .WIDTH (4)
  ) u_sync_beat_read (
    .clk (clk_link),
    .d   (beat_read_gray),
    .q   (beat_read_at_link)
  );

  // Written and pushed as the MPDU events
  assign beat_room       = beat_write_gray != {~beat_read_at_link[3:2], beat_read_at_link[1:0]};
  assign ba_ready        = !link_hold && beat_room;
  assign beat_write      = ba_valid && beat_room;
  assign beat_push       = ba_valid && ba_ready;
  assign beat_write_bin  = gray_to_bin(beat_write_gray);
  assign beat_write_next = beat_write_bin + 4'd1;

  always_ff @(posedge clk_link) begin
    if (link_clear) begin
      beat_write_gray <= '0;
    end else if (beat_push) begin
      beat_write_gray <= beat_write_next ^ (beat_write_next >> 1);
    end
  end

  always_ff @(posedge clk_link) begin
    for (int i = 0; i < BEAT_DEPTH; i++) begin
      if (link_clear) begin
        beat_store[i] <= '0;
      end else if (beat_write && beat_write_bin[2:0] == 3'(i)) begin
        beat_store[i] <= {ba_last, beat_stamped};
      end
    end
  end

  // Core side
  sync_2ff #(
    .WIDTH (4)
  ) u_sync_beat_write (
    .clk (clk_free),
    .d   (beat_write_gray),
    .q   (beat_write_at_core)
  );

  assign beat_waiting           = beat_read_gray != beat_write_at_core;
  assign beat_valid             = beat_waiting && !core_hold;
  assign {beat_last, beat_data} = beat_store[beat_read_bin[2:0]];
  assign beat_pop               = beat_valid && beat_ready;
  assign beat_read_next         = beat_read_bin + 4'd1;

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      beat_read_bin  <= '0;
      beat_read_gray <= '0;
    end else if (beat_pop) begin
      beat_read_bin  <= beat_read_next;
      beat_read_gray <= beat_read_next ^ (beat_read_next >> 1);
    end
  end

  // --------------------------------------------------------------------------
  // Order stamps
  // --------------------------------------------------------------------------

  // Reserved bits of each END carry the count of BlockAck headers taken before
  // it, and those of each header the count of ENDs. A header taken in the same
  // cycle as an END answers an earlier A-MPDU, so it counts as the earlier one.
  assign end_push          = event_push && mpdu_data[47:46] == EVENT_END;
  assign end_count_next    = end_count + STAMP_BITS'(end_push);
  assign header_push       = beat_push && header_expected;
  assign header_count_next = header_count + STAMP_BITS'(1);

  always_ff @(posedge clk_link) begin
    if (link_clear) begin
      end_count       <= '0;
      header_count    <= '0;
      header_expected <= 1'b1;
    end else begin
      end_count <= end_count_next;
      if (header_push) begin
        header_count <= header_count_next;
      end
      if (beat_push) begin
        header_expected <= ba_last;
      end
    end
  end

  always_comb begin
    event_stamped = mpdu_data;
    if (mpdu_data[47:46] == EVENT_END) begin
      event_stamped[END_STAMP_LSB +: STAMP_BITS] = (beat_write && header_expected) ? header_count_next : header_count;
    end
  end

  always_comb begin
    beat_stamped = ba_data;
    if (header_expected) begin
      beat_stamped[HEADER_STAMP_LSB +: STAMP_BITS] = end_count;
    end
  end

  // --------------------------------------------------------------------------
  // MARK queue credit
  // --------------------------------------------------------------------------

  function automatic logic [STAMP_BITS-1:0] count_from_gray(input logic [STAMP_BITS-1:0] gray);
    logic [STAMP_BITS-1:0] count;
    count = gray;
    for (int i = 1; i < STAMP_BITS; i++) begin
      count = count ^ (gray >> i);
    end
    return count;
  endfunction

  logic [STAMP_BITS-1:0] ends_done_next;

  // Finished ENDs, counted in Gray code alone on the core side and cleared
  // like the read pointers
  assign ends_done_next = count_from_gray(ends_done_gray) + STAMP_BITS'(1);

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      ends_done_gray <= '0;
    end else if (end_done) begin
      ends_done_gray <= ends_done_next ^ (ends_done_next >> 1);
    end
  end

  sync_2ff #(
    .WIDTH (STAMP_BITS)
  ) u_sync_ends_done (
    .clk (clk_link),
    .d   (ends_done_gray),
    .q   (ends_done_at_link)
  );

  // The port closes on the edge that takes the END filling the last place of
  // the MARK queue, and opens a link cycle after the synchronized count shows
  // a finished END
  always_ff @(posedge clk_link) begin
    if (link_clear) begin
      ends_full <= 1'b0;
    end else begin
      ends_full <= end_count_next - count_from_gray(ends_done_at_link) == STAMP_BITS'(MARK_DEPTH);
    end
  end

  // --------------------------------------------------------------------------
  // Cut command crossing
  // --------------------------------------------------------------------------

  logic [15:0] cut_store [CUT_DEPTH];
  logic [2:0]  cut_write_bin;
  logic [2:0]  cut_write_next;
  logic [2:0]  cut_write_gray;
  logic [2:0]  cut_write_at_link;
  logic [2:0]  cut_read_bin;
  logic [2:0]  cut_read_next;
  logic [2:0]  cut_read_gray;
  logic [2:0]  cut_read_at_core;
  logic        cut_push;
  logic        cut_load;
  logic        cut_held;
  logic [15:0] cut_out;

  // Core side
  sync_2ff #(
    .WIDTH (3)
  ) u_sync_cut_read (
    .clk (clk_free),
    .d   (cut_read_gray),
    .q   (cut_read_at_core)
  );

  assign core_cut_ready = !core_hold
                       && cut_write_gray != {~cut_read_at_core[2:1], cut_read_at_core[0]};
  assign cut_push       = core_cut_valid && core_cut_ready;
  assign cut_write_next = cut_write_bin + 3'd1;

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      cut_write_bin  <= '0;
      cut_write_gray <= '0;
    end else if (cut_push) begin
      cut_write_bin  <= cut_write_next;
      cut_write_gray <= cut_write_next ^ (cut_write_next >> 1);
    end
  end

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < CUT_DEPTH; i++) begin
      if (core_clear) begin
        cut_store[i] <= '0;
      end else if (cut_push && cut_write_bin[1:0] == 2'(i)) begin
        cut_store[i] <= core_cut_data;
      end
    end
  end

  // Link side
  sync_2ff #(
    .WIDTH (3)
  ) u_sync_cut_write (
    .clk (clk_link),
    .d   (cut_write_gray),
    .q   (cut_write_at_link)
  );

  assign cut_load      = !link_hold
                      && cut_read_gray != cut_write_at_link
                      && (!cut_held || cut_ready);
  assign cut_read_next = cut_read_bin + 3'd1;

  always_ff @(posedge clk_link) begin
    if (link_clear) begin
      cut_read_bin  <= '0;
      cut_read_gray <= '0;
    end else if (cut_load) begin
      cut_read_bin  <= cut_read_next;
      cut_read_gray <= cut_read_next ^ (cut_read_next >> 1);
    end
  end

  // Output register, dropped by either handshake
  always_ff @(posedge clk_link) begin
    if (!rst_link_n || link_clear) begin
      cut_held <= 1'b0;
      cut_out  <= '0;
    end else if (cut_load) begin
      cut_held <= 1'b1;
      cut_out  <= cut_store[cut_read_bin[1:0]];
    end else if (cut_valid && cut_ready) begin
      cut_held <= 1'b0;
    end
  end

  assign cut_valid = cut_held && !link_hold;
  assign cut_data  = cut_out;

  // --------------------------------------------------------------------------
  // Far pointers after a clear
  // --------------------------------------------------------------------------

  assign core_pointers_clear = event_read_at_link == '0
                            && beat_read_at_link == '0
                            && cut_write_at_link == '0
                            && ends_done_at_link == '0;

  assign link_pointers_clear = event_write_at_core == '0
                            && beat_write_at_core == '0
                            && cut_read_at_core == '0;

  // --------------------------------------------------------------------------
  // Region wake-up
  // --------------------------------------------------------------------------

  assign wake = event_waiting || beat_waiting || reset_busy;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Each side is checked only once its own reset has been applied, because
  // the power-up state need not meet them. The flags start from their
  // initializers, not from a reset, and are read only here.
  logic link_reset_seen = 1'b0;
  logic core_reset_seen = 1'b0;

  always @(posedge clk_link) begin
    if (!rst_link_n) begin
      link_reset_seen <= 1'b1;
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  // No crossing ever holds more than its depth, and nothing moves while a
  // handshake runs
  always @(posedge clk_link) begin
    if (link_reset_seen && !link_hold) begin
      assert (4'(event_write_bin - gray_to_bin(event_read_at_link)) <= 4'(EVENT_DEPTH));
      assert (4'(beat_write_bin - gray_to_bin(beat_read_at_link)) <= 4'(BEAT_DEPTH));
      assert (3'(gray_to_bin({1'b0, cut_write_at_link}) - 4'(cut_read_bin)) <= 3'(CUT_DEPTH));
      assert (STAMP_BITS'(end_count - count_from_gray(ends_done_at_link)) <= STAMP_BITS'(MARK_DEPTH));
    end
    if (link_reset_seen && link_hold) begin
      assert (!mpdu_ready && !ba_ready && !cut_valid);
    end
  end

  always @(posedge clk_core) begin
    if (core_reset_seen && !core_hold) begin
      assert (4'(gray_to_bin(event_write_at_core) - event_read_bin) <= 4'(EVENT_DEPTH));
      assert (4'(gray_to_bin(beat_write_at_core) - beat_read_bin) <= 4'(BEAT_DEPTH));
      assert (3'(4'(cut_write_bin) - gray_to_bin({1'b0, cut_read_at_core})) <= 3'(CUT_DEPTH));
    end
    if (core_reset_seen && flush) begin
      assert (!event_valid && !beat_valid && !core_cut_ready);
    end
  end

endmodule
