// ----------------------------------------------------------------------------
// rtwt_link_agent.sv
// Link TX controller model: MPDU events, BlockAcks, cut commands
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rtwt_link_agent
  import rtwt_tb_pkg::*;
  import rtwt_scoreboard_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        checking,
  output logic [47:0] mpdu_data,
  output logic        mpdu_valid,
  input  logic        mpdu_ready,
  input  logic [15:0] cut_data,
  input  logic        cut_valid,
  output logic        cut_ready,
  output logic [63:0] ba_data,
  output logic        ba_last,
  output logic        ba_valid,
  input  logic        ba_ready
);

  bit          mpdu_fire     = 0;
  bit          ba_fire       = 0;
  bit          cut_fire      = 0;
  logic [15:0] cut_seen      = '0;
  bit          cut_waiting   = 0;
  int          mpdu_gap_left = 0;

  initial begin
    mpdu_data  = '0;
    mpdu_valid = 1'b0;
    cut_ready  = 1'b0;
    ba_data    = '0;
    ba_last    = 1'b0;
    ba_valid   = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Sample on the rising edge
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    mpdu_fire = mpdu_valid && mpdu_ready;
    ba_fire   = ba_valid && ba_ready;
    cut_fire  = cut_valid && cut_ready;

    if (checking) begin
      if (!rst_n && (mpdu_ready || ba_ready || cut_valid))
        sb.error($sformatf("%s port active while its reset is asserted (mpdu_ready %0d ba_ready %0d cut_valid %0d)",
                           link_name(LINK), mpdu_ready, ba_ready, cut_valid));

      // A command at the port is held until it is taken, except that the
      // handshake of a core reset drops it
      if (cut_waiting && rst_n && !channel[LINK].cut_withdraw_allowed &&
          (!cut_valid || cut_data != cut_seen))
        sb.error($sformatf("%s cut command %s changed or withdrawn before it was taken",
                           link_name(LINK), cut_text(cut_seen)));

      if (mpdu_fire) begin
        channel[LINK].mpdu_accepted++;
        channel[LINK].last_mpdu_time = $realtime;
        sb.mpdu_event(LINK, mpdu_data, $realtime);
      end

      if (ba_fire) begin
        channel[LINK].ba_beats_accepted++;
        sb.ba_beat(LINK, ba_data, ba_last, $realtime);
        if (ba_last) begin
          channel[LINK].ba_records_sent++;
          if (channel[LINK].measuring)
            channel[LINK].measure_count++;
        end
      end

      if (cut_fire) begin
        channel[LINK].cut_accepted++;
        channel[LINK].last_cut = cut_data;
        sb.cut_command(LINK, cut_data, $realtime);
      end
    end

    cut_waiting = cut_valid && !cut_ready && rst_n;
    cut_seen    = cut_data;
  end

  // --------------------------------------------------------------------------
  // Drive on the falling edge
  // --------------------------------------------------------------------------

  always @(negedge clk) begin
    if (mpdu_gap_left > 0)
      mpdu_gap_left--;
    if (mpdu_fire)
      mpdu_gap_left = channel[LINK].mpdu_gap;

    // A restart drops the item on the pins, as the TX controller does when reset
    if (channel[LINK].mpdu_restart) begin
      channel[LINK].mpdu_restart = 0;
      mpdu_valid                 = 1'b0;
    end
    if (channel[LINK].ba_restart) begin
      channel[LINK].ba_restart = 0;
      ba_valid                 = 1'b0;
    end

    if (mpdu_fire || !mpdu_valid) begin
      if (!channel[LINK].mpdu_hold && mpdu_gap_left == 0 &&
          channel[LINK].mpdu_queue.size() > 0) begin
        mpdu_data  = channel[LINK].mpdu_queue.pop_front();
        mpdu_valid = 1'b1;
      end else begin
        mpdu_valid = 1'b0;
      end
    end
    mpdu_fire = 0;

    if (ba_fire || !ba_valid) begin
      if (!channel[LINK].ba_hold && channel[LINK].ba_queue.size() > 0) begin
        {ba_last, ba_data} = channel[LINK].ba_queue.pop_front();
        ba_valid           = 1'b1;
      end else begin
        ba_valid = 1'b0;
      end
    end
    ba_fire = 0;

    case (channel[LINK].cut_ready_mode)
      0:       cut_ready = 1'b0;
      1:       cut_ready = 1'b1;
      default: cut_ready = 1'($urandom_range(0, 1));
    endcase
  end

endmodule
