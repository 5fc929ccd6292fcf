// ----------------------------------------------------------------------------
// quiet_arm.sv
// Next TBTT and quiet element for one link
// ----------------------------------------------------------------------------

module quiet_arm
  import rtwt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] tsf,
  input  logic        sp_valid,
  input  logic [31:0] sp_start,
  input  logic [15:0] sp_duration,
  input  logic [15:0] sp_interval,
  input  logic [15:0] beacon_interval,
  input  logic [31:0] tbtt_value,
  input  logic        tbtt_toggle,
  input  logic        config_valid,
  input  logic        quiet_enable,
  output logic [31:0] next_tbtt,
  output logic [63:0] quiet_data,
  output logic        quiet_valid,
  input  logic        quiet_ready,
  output logic        busy
);

  // --------------------------------------------------------------------------
  // Next TBTT
  // --------------------------------------------------------------------------

  logic        tbtt_toggle_seen;
  logic        tbtt_armed;
  logic        tbtt_load;
  logic [31:0] tbtt_lag;
  logic        tbtt_reached;
  logic        tbtt_changed;

  // Edges are ignored in the first cycle after reset, so a core reset alone
  // does not replay the last NEXT_TBTT write.
  assign tbtt_load    = tbtt_armed & config_valid & (tbtt_toggle != tbtt_toggle_seen);
  assign tbtt_lag     = tsf[31:0] - next_tbtt;
  // The beacon interval is read only once the register file is out of reset,
  // because a core reset that ends first would otherwise step T_b by the
  // value that the register file held before its own reset
  assign tbtt_reached = ($signed(tbtt_lag) >= 0) & (beacon_interval != 16'd0) & config_valid;
  assign tbtt_changed = tbtt_load | tbtt_reached;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbtt_toggle_seen <= 1'b0;
      tbtt_armed       <= 1'b0;
      next_tbtt        <= '0;
    end else begin
      tbtt_toggle_seen <= tbtt_toggle;
      tbtt_armed       <= 1'b1;
      if (tbtt_load) begin
        next_tbtt <= tbtt_value;
      end else if (tbtt_reached) begin
        next_tbtt <= next_tbtt + {6'd0, beacon_interval, 10'd0};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Inputs of the last computation
  // --------------------------------------------------------------------------

  logic        last_sp_valid;
  logic [31:0] last_sp_start;
  logic [15:0] last_sp_duration;
  logic [15:0] last_sp_interval;
  logic [15:0] last_beacon_interval;
  logic        last_quiet_enable;
  logic [15:0] last_tbtt_units;
  logic        stale;
  logic        dirty;
  logic        start;

  logic        divide_active;
  logic [3:0]  divide_step;
  logic        finish;

  // A moved TBTT sets dirty, and every other input is compared with its copy
  assign stale = (sp_valid        != last_sp_valid)
               | (sp_start        != last_sp_start)
               | (sp_duration     != last_sp_duration)
               | (sp_interval     != last_sp_interval)
               | (beacon_interval != last_beacon_interval)
               | (quiet_enable    != last_quiet_enable);

  assign start = (dirty | stale) & ~divide_active & ~finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_sp_valid        <= 1'b0;
      last_sp_start        <= '0;
      last_sp_duration     <= '0;
      last_sp_interval     <= '0;
      last_beacon_interval <= '0;
      last_quiet_enable    <= 1'b0;
      last_tbtt_units      <= '0;
    end else if (start) begin
      last_sp_valid        <= sp_valid;
      last_sp_start        <= sp_start;
      last_sp_duration     <= sp_duration;
      last_sp_interval     <= sp_interval;
      last_beacon_interval <= beacon_interval;
      last_quiet_enable    <= quiet_enable;
      last_tbtt_units      <= next_tbtt[25:10];
    end
  end

  // A TBTT move in the start cycle wins, so the element is computed again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty <= 1'b1;
    end else begin
      dirty <= tbtt_changed | (dirty & ~start);
    end
  end

  // --------------------------------------------------------------------------
  // Sequential divider
  // --------------------------------------------------------------------------

  // (S - T_b) / 1024 is divided by BI over nine steps, one quotient bit per
  // step from bit 8 down. Bit 8 set means a count above 255.
  logic [31:0] delta;
  logic [20:0] remainder;
  logic [9:0]  delta_low;
  logic        sp_early;
  logic [8:0]  quotient;
  logic [5:0]  period_remainder;
  logic [5:0]  period_quotient;
  logic [23:0] divisor;
  logic [24:0] trial;
  logic        trial_fits;
  logic        period_fits;

  assign delta       = sp_start - next_tbtt;
  assign divisor     = {8'd0, last_beacon_interval} << divide_step;
  assign trial       = {4'd0, remainder} - {1'b0, divisor};
  assign trial_fits  = ~trial[24];
  assign period_fits = (divisor[23:6] == 18'd0) & (period_remainder >= divisor[5:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_active    <= 1'b0;
      divide_step      <= '0;
      finish           <= 1'b0;
      remainder        <= '0;
      delta_low        <= '0;
      sp_early         <= 1'b0;
      quotient         <= '0;
      period_remainder <= '0;
      period_quotient  <= '0;
    end else begin
      finish <= divide_active & (divide_step == 4'd0);
      if (start) begin
        divide_active    <= 1'b1;
        divide_step      <= 4'd8;
        remainder        <= delta[30:10];
        delta_low        <= delta[9:0];
        sp_early         <= delta[31];
        quotient         <= '0;
        period_remainder <= sp_interval[15:10];
        period_quotient  <= '0;
      end else if (divide_active) begin
        divide_active   <= divide_step != 4'd0;
        divide_step     <= divide_step - 4'd1;
        quotient        <= {quotient[7:0], trial_fits};
        period_quotient <= {period_quotient[4:0], period_fits};
        if (trial_fits) begin
          remainder <= trial[20:0];
        end
        if (period_fits) begin
          period_remainder <= period_remainder - divisor[5:0];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Element
  // --------------------------------------------------------------------------

  logic [16:0] duration_sum;
  logic [7:0]  element_count;
  logic [7:0]  element_period;
  logic [15:0] element_duration;
  logic [63:0] element;
  logic        element_ok;
  logic        remembered;
  logic        offer;

  assign duration_sum     = {7'd0, delta_low} + {1'b0, last_sp_duration} + 17'd1023;
  assign element_duration = 16'(duration_sum >> 10);

  // Period only when the SP interval is a whole number of beacon intervals
  assign element_period = ((last_sp_interval[9:0] == 10'd0) && (period_remainder == 6'd0))
                        ? {2'd0, period_quotient}
                        : 8'd0;

  // No count names the beacon interval that starts at T_b, so an SP in it is
  // announced by its repetition one period later, at the same offset. An SP
  // without a period leaves count 0 and no element.
  assign element_count = (quotient[7:0] == 8'd0) ? element_period : quotient[7:0];

  assign element = {last_tbtt_units, remainder[15:0], element_duration, element_period, element_count};

  assign element_ok = last_quiet_enable
                    & last_sp_valid
                    & ~sp_early
                    & ~quotient[8]
                    & (element_count != 8'd0)
                    & (last_beacon_interval != 16'd0);

  // An element equal to the last one offered is not offered again. A result
  // with no element withdraws one that has not been accepted.
  assign offer = finish & element_ok & (~remembered | (element != quiet_data));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_data  <= '0;
      quiet_valid <= 1'b0;
      remembered  <= 1'b0;
    end else begin
      if (offer) begin
        quiet_data  <= element;
        quiet_valid <= 1'b1;
      end else if (quiet_ready || (finish && !element_ok)) begin
        quiet_valid <= 1'b0;
      end
      if (finish) begin
        remembered <= element_ok;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Region wake-up
  // --------------------------------------------------------------------------

  assign busy = divide_active | finish | quiet_valid | dirty | stale | tbtt_reached
              | (tbtt_toggle != tbtt_toggle_seen);

endmodule
