// ----------------------------------------------------------------------------
// rtwt_tb_pkg.sv
// Testbench constants, record encoders and reference functions
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package rtwt_tb_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int LINKS  = 3;

  // Per-link arrays of queues are given four slots. Verilator 5.046 loses
  // queue updates made through a run-time index into an array whose size is
  // not a power of two.
  localparam int LINK_SLOTS = 4;
  localparam int FLOWS  = 64;
  localparam int WINDOW = 32;
  localparam int POOL   = 256;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_TSF_PRESCALE  = 12'h004;
  localparam logic [11:0] REG_GATE_HOLD     = 12'h008;
  localparam logic [11:0] REG_STATUS        = 12'h00C;
  localparam logic [11:0] REG_DESC_ERRORS   = 12'h010;
  localparam logic [11:0] REG_SETUP_COUNT   = 12'h014;
  localparam logic [11:0] REG_RELEASE_COUNT = 12'h018;
  localparam logic [11:0] REG_RETRY_COUNT   = 12'h01C;

  localparam logic [11:0] REG_BA_RESPONSE   = 12'h00;
  localparam logic [11:0] REG_BEACON_INT    = 12'h04;
  localparam logic [11:0] REG_NEXT_TBTT     = 12'h08;
  localparam logic [11:0] REG_TSF_LO        = 12'h0C;
  localparam logic [11:0] REG_TSF_HI        = 12'h10;
  localparam logic [11:0] REG_QUIET_CTRL    = 12'h14;
  localparam logic [11:0] REG_SP_START      = 12'h18;
  localparam logic [11:0] REG_SP_STATUS     = 12'h1C;
  localparam logic [11:0] REG_BA_COUNT      = 12'h20;
  localparam logic [11:0] REG_MARK_COUNT    = 12'h24;
  localparam logic [11:0] REG_CUT_COUNT     = 12'h28;
  localparam logic [11:0] REG_BA_DROPS      = 12'h2C;
  localparam logic [11:0] REG_EVENT_ERRORS  = 12'h30;

  localparam logic [31:0] ID_VALUE = 32'h5254_5701;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Counter indices
  localparam int DESC_ERRORS   = 0;
  localparam int SETUP_COUNT   = 1;
  localparam int RELEASE_COUNT = 2;
  localparam int RETRY_COUNT   = 3;

  localparam int BA_COUNT      = 0;
  localparam int MARK_COUNT    = 1;
  localparam int CUT_COUNT     = 2;
  localparam int BA_DROPS      = 3;
  localparam int EVENT_ERRORS  = 4;

  function automatic logic [11:0] link_reg(int link, logic [11:0] offset);
    return 12'h100 * 12'(link + 1) + offset;
  endfunction

  function automatic logic [11:0] global_counter_reg(int which);
    return REG_DESC_ERRORS + 12'(4 * which);
  endfunction

  function automatic logic [11:0] link_counter_reg(int link, int which);
    return link_reg(link, REG_BA_COUNT + 12'(4 * which));
  endfunction

  function automatic string global_counter_name(int which);
    case (which)
      DESC_ERRORS:   return "DESC_ERRORS";
      SETUP_COUNT:   return "SETUP_COUNT";
      RELEASE_COUNT: return "RELEASE_COUNT";
      default:       return "RETRY_COUNT";
    endcase
  endfunction

  function automatic string link_counter_name(int which);
    case (which)
      BA_COUNT:   return "BA_COUNT";
      MARK_COUNT: return "MARK_COUNT";
      CUT_COUNT:  return "CUT_COUNT";
      BA_DROPS:   return "BA_DROPS";
      default:    return "EVENT_ERRORS";
    endcase
  endfunction

  function automatic string link_name(int link);
    case (link)
      0:       return "lnk6";
      1:       return "lnk5";
      default: return "lnk2";
    endcase
  endfunction

  // ==========================================================================
  // Host descriptors
  // ==========================================================================

  function automatic logic [127:0] desc_sched_write(int link, int row, logic [63:0] data);
    logic [127:0] word;
    word           = '0;
    word[127:124]  = 4'h1;
    word[123:122]  = 2'(link);
    word[121:115]  = 7'(row);
    word[63:0]     = data;
    return word;
  endfunction

  function automatic logic [127:0] desc_sched_enable(int link, int entry, bit enable);
    logic [127:0] word;
    word           = '0;
    word[127:124]  = 4'h2;
    word[123:122]  = 2'(link);
    word[113:108]  = 6'(entry);
    word[107]      = enable;
    return word;
  endfunction

  function automatic logic [127:0] desc_flow_setup(int link, int flow, int sn);
    logic [127:0] word;
    word           = '0;
    word[127:124]  = 4'h3;
    word[123:122]  = 2'(link);
    word[113:108]  = 6'(flow);
    word[107:96]   = 12'(sn);
    return word;
  endfunction

  function automatic logic [127:0] desc_flow_teardown(int link, int flow);
    logic [127:0] word;
    word           = '0;
    word[127:124]  = 4'h4;
    word[123:122]  = 2'(link);
    word[113:108]  = 6'(flow);
    return word;
  endfunction

  function automatic logic [63:0] sched_word0(logic [31:0] wake, logic [15:0] interval,
                                              logic [15:0] duration);
    return {duration, interval, wake};
  endfunction

  // ==========================================================================
  // MPDU events and cut commands
  // ==========================================================================

  function automatic logic [47:0] event_start(int tag, int flow, int sn, logic [23:0] ppdu);
    return {2'b01, 4'(tag), 6'(flow), 12'(sn), ppdu};
  endfunction

  function automatic logic [47:0] event_mpdu(logic [15:0] offset);
    return {2'b00, 30'd0, offset};
  endfunction

  function automatic logic [47:0] event_end(int sent);
    return {2'b10, 37'd0, 9'(sent)};
  endfunction

  function automatic logic [15:0] cut_word(int tag, bit no_cut, int count);
    return {4'd0, 4'(tag), no_cut, 7'(count)};
  endfunction

  function automatic string cut_text(logic [15:0] word);
    return $sformatf("tag %0d k %0d%s", word[11:8], word[6:0], word[7] ? " no-cut" : "");
  endfunction

  // ==========================================================================
  // BlockAck beats
  // ==========================================================================

  function automatic logic [63:0] ba_header(int flow, int ssn);
    logic [63:0] beat;
    beat        = '0;
    beat[5:0]   = 6'(flow);
    beat[27:16] = 12'(ssn);
    return beat;
  endfunction

  // ==========================================================================
  // Quiet element
  // ==========================================================================

  // Bit 64 flags an element; all zero means none is offered.
  function automatic logic [64:0] quiet_element(bit enable, bit sp_valid, logic [31:0] start,
                                                logic [15:0] duration, logic [15:0] interval,
                                                logic [31:0] tbtt, logic [15:0] beacon_tu);
    longint beacon_us;
    longint distance;
    longint count;
    longint rest;
    longint offset;
    longint length;
    longint period;
    longint number;

    if (!enable || !sp_valid || beacon_tu == 0)
      return '0;
    distance = longint'($signed(start - tbtt));
    if (distance < 0)
      return '0;
    beacon_us = longint'(beacon_tu) * 1024;
    count     = distance / beacon_us;
    if (count > 255)
      return '0;
    rest   = distance - count * beacon_us;
    offset = rest / 1024;
    length = (rest - offset * 1024 + longint'(duration) + 1023) / 1024;
    period = 0;
    if (interval != 0 && (longint'(interval) % beacon_us) == 0 &&
        longint'(interval) / beacon_us <= 255)
      period = longint'(interval) / beacon_us;

    // Count 0 is reserved: an SP inside the first beacon interval is
    // announced by its repetition one period later, or not at all
    number = count;
    if (count == 0)
      number = period;
    if (number == 0)
      return '0;
    return {1'b1, tbtt[25:10], 16'(offset), 16'(length), 8'(period), 8'(number)};
  endfunction

  function automatic string quiet_text(logic [64:0] element);
    if (!element[64])
      return "none";
    return $sformatf("count %0d period %0d duration %0d offset %0d tbtt %h",
                     element[7:0], element[15:8], element[31:16], element[47:32],
                     element[63:48]);
  endfunction

  // ==========================================================================
  // Clock gate probes
  // ==========================================================================

  // Filled only where rtwt_gate_probe is bound into the gate cells
  localparam int REGIONS = 4;

  int     gate_probes = 0;
  longint gate_edges[REGIONS] = '{default: 0};

  function automatic string region_name(int region);
    case (region)
      0:       return "shared";
      1:       return "lnk6";
      2:       return "lnk5";
      default: return "lnk2";
    endcase
  endfunction

  // Region of a gate cell from its instance path, -1 for none
  function automatic int gate_region(string path);
    string gate;
    for (int region = 0; region < REGIONS; region++) begin
      gate = {"u_gate_", region_name(region)};
      for (int at = 0; at + gate.len() <= path.len(); at++)
        if (path.substr(at, at + gate.len() - 1) == gate)
          return region;
    end
    return -1;
  endfunction

endpackage
