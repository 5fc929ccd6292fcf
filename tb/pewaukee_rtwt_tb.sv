// ----------------------------------------------------------------------------
// pewaukee_rtwt_tb.sv
// Self-checking top-level testbench of pewaukee_rtwt
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module pewaukee_rtwt_tb;

  import rtwt_tb_pkg::*;
  import rtwt_scoreboard_pkg::*;

  typedef int int_queue_t[$];

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  realtime core_period = 1.25;
  realtime link_period[LINKS];
  realtime core_phase;
  realtime link_phase[LINKS];
  string   test_name = "workload";
  realtime watchdog_ns = 300000.0;
  bit      checking = 0;
  longint  core_cycles = 0;

  logic core_clk   = 1'b0;
  logic lnk6_clk   = 1'b0;
  logic lnk5_clk   = 1'b0;
  logic lnk2_clk   = 1'b0;
  logic core_rst_n = 1'b1;
  logic ctl_rst_n  = 1'b1;
  logic lnk6_rst_n = 1'b1;
  logic lnk5_rst_n = 1'b1;
  logic lnk2_rst_n = 1'b1;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic [19:0]  scan_out;
  logic [127:0] desc_tdata = '0;
  logic         desc_tvalid = 1'b0;
  logic         desc_tready;
  logic [63:0]  retry_data;
  logic         retry_valid;
  logic         retry_ready = 1'b0;
  logic         ctl_clk_out;

  logic [11:0]  axil_awaddr  = '0;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [31:0]  axil_wdata   = '0;
  logic [3:0]   axil_wstrb   = '0;
  logic         axil_wvalid  = 1'b0;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready  = 1'b1;
  logic [11:0]  axil_araddr  = '0;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready  = 1'b1;

  logic [63:0]  quiet6_data;
  logic         quiet6_valid;
  logic         quiet6_ready = 1'b0;
  logic [63:0]  quiet5_data;
  logic         quiet5_valid;
  logic         quiet5_ready = 1'b0;
  logic [63:0]  quiet2_data;
  logic         quiet2_valid;
  logic         quiet2_ready = 1'b0;

  logic [47:0]  lnk6_mpdu_data;
  logic         lnk6_mpdu_valid;
  logic         lnk6_mpdu_ready;
  logic [15:0]  lnk6_cut_data;
  logic         lnk6_cut_valid;
  logic         lnk6_cut_ready;
  logic [63:0]  lnk6_ba_data;
  logic         lnk6_ba_last;
  logic         lnk6_ba_valid;
  logic         lnk6_ba_ready;

  logic [47:0]  lnk5_mpdu_data;
  logic         lnk5_mpdu_valid;
  logic         lnk5_mpdu_ready;
  logic [15:0]  lnk5_cut_data;
  logic         lnk5_cut_valid;
  logic         lnk5_cut_ready;
  logic [63:0]  lnk5_ba_data;
  logic         lnk5_ba_last;
  logic         lnk5_ba_valid;
  logic         lnk5_ba_ready;

  logic [47:0]  lnk2_mpdu_data;
  logic         lnk2_mpdu_valid;
  logic         lnk2_mpdu_ready;
  logic [15:0]  lnk2_cut_data;
  logic         lnk2_cut_valid;
  logic         lnk2_cut_ready;
  logic [63:0]  lnk2_ba_data;
  logic         lnk2_ba_last;
  logic         lnk2_ba_valid;
  logic         lnk2_ba_ready;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  pewaukee_rtwt dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (20'd0),
    .scan_out        (scan_out),
    .desc_tdata      (desc_tdata),
    .desc_tvalid     (desc_tvalid),
    .desc_tready     (desc_tready),
    .retry_data      (retry_data),
    .retry_valid     (retry_valid),
    .retry_ready     (retry_ready),
    .ctl_clk_out     (ctl_clk_out),
    .ctl_rst_n       (ctl_rst_n),
    .axil_awaddr     (axil_awaddr),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_bresp      (axil_bresp),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_araddr     (axil_araddr),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .quiet6_data     (quiet6_data),
    .quiet6_valid    (quiet6_valid),
    .quiet6_ready    (quiet6_ready),
    .quiet5_data     (quiet5_data),
    .quiet5_valid    (quiet5_valid),
    .quiet5_ready    (quiet5_ready),
    .quiet2_data     (quiet2_data),
    .quiet2_valid    (quiet2_valid),
    .quiet2_ready    (quiet2_ready),
    .lnk6_clk        (lnk6_clk),
    .lnk6_rst_n      (lnk6_rst_n),
    .lnk6_mpdu_data  (lnk6_mpdu_data),
    .lnk6_mpdu_valid (lnk6_mpdu_valid),
    .lnk6_mpdu_ready (lnk6_mpdu_ready),
    .lnk6_cut_data   (lnk6_cut_data),
    .lnk6_cut_valid  (lnk6_cut_valid),
    .lnk6_cut_ready  (lnk6_cut_ready),
    .lnk6_ba_data    (lnk6_ba_data),
    .lnk6_ba_last    (lnk6_ba_last),
    .lnk6_ba_valid   (lnk6_ba_valid),
    .lnk6_ba_ready   (lnk6_ba_ready),
    .lnk5_clk        (lnk5_clk),
    .lnk5_rst_n      (lnk5_rst_n),
    .lnk5_mpdu_data  (lnk5_mpdu_data),
    .lnk5_mpdu_valid (lnk5_mpdu_valid),
    .lnk5_mpdu_ready (lnk5_mpdu_ready),
    .lnk5_cut_data   (lnk5_cut_data),
    .lnk5_cut_valid  (lnk5_cut_valid),
    .lnk5_cut_ready  (lnk5_cut_ready),
    .lnk5_ba_data    (lnk5_ba_data),
    .lnk5_ba_last    (lnk5_ba_last),
    .lnk5_ba_valid   (lnk5_ba_valid),
    .lnk5_ba_ready   (lnk5_ba_ready),
    .lnk2_clk        (lnk2_clk),
    .lnk2_rst_n      (lnk2_rst_n),
    .lnk2_mpdu_data  (lnk2_mpdu_data),
    .lnk2_mpdu_valid (lnk2_mpdu_valid),
    .lnk2_mpdu_ready (lnk2_mpdu_ready),
    .lnk2_cut_data   (lnk2_cut_data),
    .lnk2_cut_valid  (lnk2_cut_valid),
    .lnk2_cut_ready  (lnk2_cut_ready),
    .lnk2_ba_data    (lnk2_ba_data),
    .lnk2_ba_last    (lnk2_ba_last),
    .lnk2_ba_valid   (lnk2_ba_valid),
    .lnk2_ba_ready   (lnk2_ba_ready)
  );

  // ==========================================================================
  // Link agents
  // ==========================================================================

  rtwt_link_agent #(.LINK(0)) u_lnk6 (
    .clk        (lnk6_clk),
    .rst_n      (lnk6_rst_n),
    .checking   (checking),
    .mpdu_data  (lnk6_mpdu_data),
    .mpdu_valid (lnk6_mpdu_valid),
    .mpdu_ready (lnk6_mpdu_ready),
    .cut_data   (lnk6_cut_data),
    .cut_valid  (lnk6_cut_valid),
    .cut_ready  (lnk6_cut_ready),
    .ba_data    (lnk6_ba_data),
    .ba_last    (lnk6_ba_last),
    .ba_valid   (lnk6_ba_valid),
    .ba_ready   (lnk6_ba_ready)
  );

  rtwt_link_agent #(.LINK(1)) u_lnk5 (
    .clk        (lnk5_clk),
    .rst_n      (lnk5_rst_n),
    .checking   (checking),
    .mpdu_data  (lnk5_mpdu_data),
    .mpdu_valid (lnk5_mpdu_valid),
    .mpdu_ready (lnk5_mpdu_ready),
    .cut_data   (lnk5_cut_data),
    .cut_valid  (lnk5_cut_valid),
    .cut_ready  (lnk5_cut_ready),
    .ba_data    (lnk5_ba_data),
    .ba_last    (lnk5_ba_last),
    .ba_valid   (lnk5_ba_valid),
    .ba_ready   (lnk5_ba_ready)
  );

  rtwt_link_agent #(.LINK(2)) u_lnk2 (
    .clk        (lnk2_clk),
    .rst_n      (lnk2_rst_n),
    .checking   (checking),
    .mpdu_data  (lnk2_mpdu_data),
    .mpdu_valid (lnk2_mpdu_valid),
    .mpdu_ready (lnk2_mpdu_ready),
    .cut_data   (lnk2_cut_data),
    .cut_valid  (lnk2_cut_valid),
    .cut_ready  (lnk2_cut_ready),
    .ba_data    (lnk2_ba_data),
    .ba_last    (lnk2_ba_last),
    .ba_valid   (lnk2_ba_valid),
    .ba_ready   (lnk2_ba_ready)
  );

  // ==========================================================================
  // Pin access by link index
  // ==========================================================================

  task automatic link_negedge(int link);
    case (link)
      0:       @(negedge lnk6_clk);
      1:       @(negedge lnk5_clk);
      default: @(negedge lnk2_clk);
    endcase
  endtask

  task automatic link_posedge(int link);
    case (link)
      0:       @(posedge lnk6_clk);
      1:       @(posedge lnk5_clk);
      default: @(posedge lnk2_clk);
    endcase
  endtask

  task automatic wait_link(int link, int cycles);
    repeat (cycles) link_negedge(link);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  function automatic bit link_mpdu_valid(int link);
    case (link)
      0:       return lnk6_mpdu_valid;
      1:       return lnk5_mpdu_valid;
      default: return lnk2_mpdu_valid;
    endcase
  endfunction

  function automatic bit link_ba_valid(int link);
    case (link)
      0:       return lnk6_ba_valid;
      1:       return lnk5_ba_valid;
      default: return lnk2_ba_valid;
    endcase
  endfunction

  function automatic bit link_ports_ready(int link);
    case (link)
      0:       return lnk6_mpdu_ready && lnk6_ba_ready;
      1:       return lnk5_mpdu_ready && lnk5_ba_ready;
      default: return lnk2_mpdu_ready && lnk2_ba_ready;
    endcase
  endfunction

  function automatic bit link_cut_valid(int link);
    case (link)
      0:       return lnk6_cut_valid;
      1:       return lnk5_cut_valid;
      default: return lnk2_cut_valid;
    endcase
  endfunction

  function automatic logic [15:0] link_cut_data(int link);
    case (link)
      0:       return lnk6_cut_data;
      1:       return lnk5_cut_data;
      default: return lnk2_cut_data;
    endcase
  endfunction

  function automatic void set_link_reset(int link, logic value);
    case (link)
      0:       lnk6_rst_n = value;
      1:       lnk5_rst_n = value;
      default: lnk2_rst_n = value;
    endcase
  endfunction

  function automatic bit quiet_valid_of(int link);
    case (link)
      0:       return quiet6_valid;
      1:       return quiet5_valid;
      default: return quiet2_valid;
    endcase
  endfunction

  function automatic logic [63:0] quiet_data_of(int link);
    case (link)
      0:       return quiet6_data;
      1:       return quiet5_data;
      default: return quiet2_data;
    endcase
  endfunction

  // ==========================================================================
  // Clock generation
  // ==========================================================================

  // Edges are placed at absolute times so that rounding to the picosecond
  // never accumulates over a run.
  task automatic core_clock_loop();
    realtime start;
    longint  edge_index;
    start      = core_phase;
    edge_index = 0;
    #(start);
    forever begin
      core_clk = ~core_clk;
      edge_index++;
      #(start + edge_index * core_period / 2 - $realtime);
    end
  endtask

  // A stopped link clock stays low, and its edges are skipped, not delayed
  bit link_clock_stopped[LINKS];

  task automatic link_clock_loop(int link);
    realtime start;
    longint  edge_index;
    start      = link_phase[link];
    edge_index = 0;
    #(start);
    forever begin
      case (link)
        0:       lnk6_clk = link_clock_stopped[0] ? 1'b0 : ~lnk6_clk;
        1:       lnk5_clk = link_clock_stopped[1] ? 1'b0 : ~lnk5_clk;
        default: lnk2_clk = link_clock_stopped[2] ? 1'b0 : ~lnk2_clk;
      endcase
      edge_index++;
      #(start + edge_index * link_period[link] / 2 - $realtime);
    end
  endtask

  // ==========================================================================
  // Host descriptor, retry and quiet ports
  // ==========================================================================

  logic [127:0] desc_queue[$];
  bit           desc_hold = 0;
  bit           desc_fire = 0;
  longint       desc_accepted = 0;

  int           retry_ready_mode = 1;
  bit           retry_fire = 0;
  bit           retry_waiting = 0;
  logic [63:0]  retry_seen = '0;
  longint       retry_delivered = 0;
  bit           retry_measuring = 0;
  longint       retry_cycles[$];

  int           quiet_ready_mode[LINKS] = '{1, 1, 1};
  bit           quiet_waiting[LINKS];

  // Core reset bookkeeping for the desc_tready rule
  bit           desc_ready_risen = 0;
  realtime      desc_ready_rise_time = 0.0;
  longint       desc_ready_low_cycles = 0;

  always @(posedge core_clk) begin
    logic [63:0] data;
    bit          valid;

    core_cycles++;
    desc_fire  = desc_tvalid && desc_tready;
    retry_fire = retry_valid && retry_ready;

    if (checking) begin
      if (!core_rst_n && (desc_tready || retry_valid || quiet6_valid || quiet5_valid ||
                          quiet2_valid))
        sb.error($sformatf("core port active while core_rst_n is asserted (desc_tready %0d retry_valid %0d quiet valid %0d%0d%0d)",
                           desc_tready, retry_valid, quiet6_valid, quiet5_valid, quiet2_valid));

      if (core_rst_n && !desc_ready_risen) begin
        if (desc_tready) begin
          desc_ready_risen     = 1;
          desc_ready_rise_time = $realtime;
        end else begin
          desc_ready_low_cycles++;
        end
      end

      if (desc_fire) begin
        desc_accepted++;
        sb.descriptor(desc_tdata, $realtime);
      end

      if (retry_waiting && core_rst_n && (!retry_valid || retry_data != retry_seen))
        sb.error($sformatf("retry descriptor %h changed or withdrawn before it was taken",
                           retry_seen));

      if (retry_fire) begin
        retry_delivered++;
        if (retry_measuring)
          retry_cycles.push_back(core_cycles);
        sb.retry_out(retry_data, $realtime);
      end

      for (int link = 0; link < LINKS; link++) begin
        valid = quiet_valid_of(link);
        data  = quiet_data_of(link);
        if (quiet_waiting[link] && core_rst_n && !valid)
          sb.quiet_withdrawn(link, $realtime);
        if (valid && (link == 0 ? quiet6_ready : link == 1 ? quiet5_ready : quiet2_ready))
          sb.quiet_accepted(link, data, $realtime);
      end
    end

    retry_waiting    = retry_valid && !retry_ready && core_rst_n;
    retry_seen       = retry_data;
    quiet_waiting[0] = quiet6_valid && !quiet6_ready && core_rst_n;
    quiet_waiting[1] = quiet5_valid && !quiet5_ready && core_rst_n;
    quiet_waiting[2] = quiet2_valid && !quiet2_ready && core_rst_n;
  end

  always @(negedge core_clk) begin
    if (desc_fire || !desc_tvalid) begin
      if (!desc_hold && desc_queue.size() > 0) begin
        desc_tdata  = desc_queue.pop_front();
        desc_tvalid = 1'b1;
      end else begin
        desc_tvalid = 1'b0;
      end
    end
    desc_fire = 0;

    case (retry_ready_mode)
      0:       retry_ready = 1'b0;
      1:       retry_ready = 1'b1;
      default: retry_ready = 1'($urandom_range(0, 1));
    endcase

    quiet6_ready = quiet_ready_mode[0] == 2 ? 1'($urandom_range(0, 1)) : 1'(quiet_ready_mode[0]);
    quiet5_ready = quiet_ready_mode[1] == 2 ? 1'($urandom_range(0, 1)) : 1'(quiet_ready_mode[1]);
    quiet2_ready = quiet_ready_mode[2] == 2 ? 1'($urandom_range(0, 1)) : 1'(quiet_ready_mode[2]);
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  bit          aw_fire = 0;
  bit          w_fire = 0;
  bit          ar_fire = 0;
  realtime     aw_time = 0.0;
  realtime     w_time = 0.0;
  realtime     ar_time = 0.0;
  logic [1:0]  write_responses[$];
  logic [33:0] read_responses[$];
  realtime     read_times[$];
  bit          write_busy = 0;
  bit          read_busy = 0;
  bit          rvalid_waiting = 0;
  logic [33:0] rvalid_seen = '0;

  always @(posedge ctl_clk_out) begin
    aw_fire = axil_awvalid && axil_awready;
    w_fire  = axil_wvalid && axil_wready;
    ar_fire = axil_arvalid && axil_arready;
    if (aw_fire)
      aw_time = $realtime;
    if (w_fire)
      w_time = $realtime;
    if (ar_fire)
      ar_time = $realtime;

    if (checking) begin
      if (!ctl_rst_n && (axil_awready || axil_wready || axil_arready || axil_bvalid ||
                         axil_rvalid))
        sb.error($sformatf("AXI4-Lite port active while ctl_rst_n is asserted (awready %0d wready %0d arready %0d bvalid %0d rvalid %0d)",
                           axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));
      if (rvalid_waiting && ctl_rst_n && (!axil_rvalid || {axil_rresp, axil_rdata} != rvalid_seen))
        sb.error("AXI4-Lite read response changed before it was taken");
    end

    if (ctl_rst_n) begin
      if (axil_bvalid && axil_bready)
        write_responses.push_back(axil_bresp);
      if (axil_rvalid && axil_rready) begin
        read_responses.push_back({axil_rresp, axil_rdata});
        read_times.push_back($realtime);
      end
    end

    rvalid_waiting = axil_rvalid && !axil_rready && ctl_rst_n;
    rvalid_seen    = {axil_rresp, axil_rdata};
  end

  // Raw pin access for the cases that place AXI4-Lite handshakes themselves
  task automatic take_axil();
    while (write_busy || read_busy)
      @(negedge core_clk);
    write_busy = 1;
    read_busy  = 1;
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [1:0] response,
                            input int aw_delay = 0, input int w_delay = 0);
    while (write_busy)
      @(negedge core_clk);
    write_busy = 1;
    @(negedge ctl_clk_out);
    fork
      begin
        repeat (aw_delay) @(negedge ctl_clk_out);
        axil_awaddr  = address;
        axil_awvalid = 1'b1;
        do @(negedge ctl_clk_out); while (!aw_fire);
        axil_awvalid = 1'b0;
      end
      begin
        repeat (w_delay) @(negedge ctl_clk_out);
        axil_wdata  = data;
        axil_wstrb  = strobe;
        axil_wvalid = 1'b1;
        do @(negedge ctl_clk_out); while (!w_fire);
        axil_wvalid = 1'b0;
      end
    join
    while (write_responses.size() == 0)
      @(negedge ctl_clk_out);
    response   = write_responses.pop_front();
    write_busy = 0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data,
                           output logic [1:0] response, output realtime issued,
                           output realtime answered);
    logic [33:0] word;
    while (read_busy)
      @(negedge core_clk);
    read_busy = 1;
    @(negedge ctl_clk_out);
    axil_araddr  = address;
    axil_arvalid = 1'b1;
    do @(negedge ctl_clk_out); while (!ar_fire);
    axil_arvalid = 1'b0;
    issued = ar_time;
    while (read_responses.size() == 0)
      @(negedge ctl_clk_out);
    word      = read_responses.pop_front();
    answered  = read_times.pop_front();
    response  = word[33:32];
    data      = word[31:0];
    read_busy = 0;
  endtask

  // ==========================================================================
  // Register access and mirror
  // ==========================================================================

  logic [31:0] rw_shadow[logic [11:0]];

  function automatic logic [31:0] rw_mask(logic [11:0] address);
    address[1:0] = 2'b00;
    if (address == REG_TSF_PRESCALE)
      return 32'h0000_FFFF;
    if (address == REG_GATE_HOLD)
      return 32'h0000_00FF;
    if (address >= 12'h100 && address < 12'h400) begin
      case (address[7:0])
        REG_BA_RESPONSE[7:0]: return 32'h0000_FFFF;
        REG_BEACON_INT[7:0]:  return 32'h0000_FFFF;
        REG_QUIET_CTRL[7:0]:  return 32'h0000_0001;
        default:              return 32'h0;
      endcase
    end
    return 32'h0;
  endfunction

  function automatic void rw_reset_values();
    rw_shadow[REG_TSF_PRESCALE] = 800;
    rw_shadow[REG_GATE_HOLD]    = 16;
    for (int link = 0; link < LINKS; link++) begin
      rw_shadow[link_reg(link, REG_BA_RESPONSE)] = 48;
      rw_shadow[link_reg(link, REG_BEACON_INT)]  = 100;
      rw_shadow[link_reg(link, REG_QUIET_CTRL)]  = 1;
    end
  endfunction

  function automatic logic [31:0] strobe_merge(logic [31:0] old_value, logic [31:0] data,
                                               logic [3:0] strobe);
    logic [31:0] merged;
    for (int lane = 0; lane < 4; lane++)
      merged[8*lane +: 8] = strobe[lane] ? data[8*lane +: 8] : old_value[8*lane +: 8];
    return merged;
  endfunction

  // The mirror is updated before the write so that a cut command caused by
  // the new value is already expected when it arrives.
  function automatic void register_model_write(logic [11:0] address, logic [31:0] data,
                                               logic [3:0] strobe);
    int          link;
    logic [31:0] merged;
    address[1:0] = 2'b00;
    if (rw_mask(address) != 0) begin
      merged             = strobe_merge(rw_shadow[address], data, strobe) & rw_mask(address);
      rw_shadow[address] = merged;
    end
    if (address == REG_TSF_PRESCALE) begin
      sb.prescale = int'(merged[15:0]);
      sb.tsf_forget();
    end
    if (address >= 12'h100 && address < 12'h400) begin
      link = int'(address[11:8]) - 1;
      sb.quiet_change(link, $realtime);
      case (address[7:0])
        REG_BA_RESPONSE[7:0]: sb.set_ba_response(link, int'(merged[15:0]));
        REG_BEACON_INT[7:0]:  sb.beacon_int[link] = int'(merged[15:0]);
        REG_QUIET_CTRL[7:0]:  sb.quiet_enable[link] = merged[0];
        REG_NEXT_TBTT[7:0]: begin
          sb.tbtt_base[link]  = data;
          sb.tbtt_known[link] = 1;
        end
        REG_TSF_HI[7:0]:      sb.tsf_lose(link);
        default: ;
      endcase
    end
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    register_model_write(address, data, strobe);
    axil_write(address, data, strobe, response);
    if (response != RESP_OKAY)
      sb.error($sformatf("write of %h at %h answered %0d", data, address, response));
  endtask

  task automatic reg_read_timed(input logic [11:0] address, output logic [31:0] data,
                                output realtime issued, output realtime answered);
    logic [1:0] response;
    axil_read(address, data, response, issued, answered);
    if (response != RESP_OKAY)
      sb.error($sformatf("read of %h answered %0d", address, response));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    realtime issued;
    realtime answered;
    reg_read_timed(address, data, issued, answered);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data != expected)
      sb.error($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // ==========================================================================
  // TSF, status and counters
  // ==========================================================================

  task automatic tsf_calibrate(int link);
    logic [31:0] value;
    realtime     issued;
    realtime     answered;
    reg_read_timed(link_reg(link, REG_TSF_LO), value, issued, answered);
    sb.tsf_reference(link, longint'(value), issued - 2 * core_period, answered);
  endtask

  task automatic tsf_load(int link, longint value);
    reg_write(link_reg(link, REG_TSF_LO), value[31:0]);
    reg_write(link_reg(link, REG_TSF_HI), value[63:32]);
    wait_core(8);
    tsf_calibrate(link);
  endtask

  task automatic set_prescale(int value);
    reg_write(REG_TSF_PRESCALE, value);
    wait_core(8);
    for (int link = 0; link < LINKS; link++)
      tsf_calibrate(link);
  endtask

  task automatic wait_status_clear(int limit_cycles = 3000);
    logic [31:0] status;
    realtime     issued;
    realtime     answered;
    longint      start;
    start = core_cycles;
    forever begin
      reg_read_timed(REG_STATUS, status, issued, answered);
      if (!status[0] && desc_ready_risen && desc_ready_rise_time < issued - 2 * core_period)
        sb.error($sformatf("desc_tready rose at %0.3f ns, before STATUS[0] (read 0 at %0.3f ns)",
                           desc_ready_rise_time, issued));
      if (status[0] && status[3:1] == 0)
        break;
      if (core_cycles - start > limit_cycles) begin
        sb.error($sformatf("STATUS reads %h after %0d cycles", status, limit_cycles));
        break;
      end
      wait_core(6);
    end
  endtask

  task automatic check_counters();
    logic [31:0] value;
    for (int link = 0; link < LINKS; link++)
      sb.note($sformatf("%s: %0d MPDU events, %0d beats, %0d records, %0d cuts; %0d descriptors, %0d retries",
                        link_name(link), channel[link].mpdu_accepted,
                        channel[link].ba_beats_accepted, channel[link].ba_records_sent,
                        channel[link].cut_accepted, desc_accepted, retry_delivered));
    for (int which = 0; which < 4; which++) begin
      reg_read(global_counter_reg(which), value);
      sb.check_global_counter(which, value);
      sb.settle_counters_global(which, value);
    end
    for (int link = 0; link < LINKS; link++)
      for (int which = 0; which < 5; which++) begin
        reg_read(link_counter_reg(link, which), value);
        sb.check_link_counter(link, which, value);
        sb.settle_counters_link(link, which, value);
      end
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  int next_sn[LINKS][FLOWS];
  int next_tag[LINKS];
  bit generator_run[LINKS];
  bit filler_run[LINKS];

  // BlockAck records queued per link, the record that answers each flow's
  // latest A-MPDU, and BA_COUNT as last read
  longint records_queued[LINKS];
  longint ba_target[LINKS][FLOWS];
  longint ba_count_seen[LINKS];
  bit     poller_run = 0;
  int filler_flow_base = 48;

  function automatic int_queue_t make_offsets(int total, int first, int step_min, int step_max);
    int_queue_t offsets;
    int         offset;
    offset = first;
    for (int index = 0; index < total; index++) begin
      offsets.push_back(offset);
      offset += $urandom_range(step_min, step_max);
      if (offset > 65535)
        offset = 65535;
    end
    return offsets;
  endfunction

  function automatic int_queue_t even_offsets(int total, int first, int step);
    int_queue_t offsets;
    for (int index = 0; index < total; index++)
      offsets.push_back(first + step * index);
    return offsets;
  endfunction

  function automatic int take_tag(int link);
    int tag;
    tag            = next_tag[link];
    next_tag[link] = (tag + 1) % 16;
    return tag;
  endfunction

  // PPDU start that places the cut limit at the given distance from it
  function automatic logic [23:0] ppdu_for_limit(int link, longint limit);
    return 24'(sb.cut_sp_start[link][23:0] - 24'(sb.ba_response[link]) - 24'(limit));
  endfunction

  function automatic void queue_ampdu(int link, int flow, int sn, int tag, logic [23:0] ppdu,
                                      int_queue_t offsets, int sent, bit with_end);
    link_channel target;
    target = channel[link];
    target.mpdu_queue.push_back(event_start(tag, flow, sn, ppdu));
    foreach (offsets[index])
      target.mpdu_queue.push_back(event_mpdu(16'(offsets[index])));
    if (with_end)
      target.mpdu_queue.push_back(event_end(sent));
  endfunction

  function automatic void queue_blockack(int link, int flow, int ssn, logic [255:0] bitmap);
    link_channel target;
    target = channel[link];
    target.ba_queue.push_back({1'b0, ba_header(flow, ssn)});
    for (int beat = 1; beat <= 4; beat++)
      target.ba_queue.push_back({beat == 4, bitmap[64 * (beat - 1) +: 64]});
    records_queued[link]++;
    ba_target[link][flow] = records_queued[link];
  endfunction

  // After a record was cut short the bench takes BA_COUNT as its new count
  task automatic resync_records(int link);
    logic [31:0] value;
    reg_read(link_counter_reg(link, BA_COUNT), value);
    records_queued[link] = value;
    ba_count_seen[link]  = value;
    for (int flow = 0; flow < FLOWS; flow++)
      ba_target[link][flow] = 0;
  endtask

  task automatic ba_count_poller();
    logic [31:0] value;
    // The pause between reads lets other users of the read channel in
    while (poller_run)
      for (int link = 0; link < LINKS && poller_run; link++) begin
        reg_read(link_counter_reg(link, BA_COUNT), value);
        ba_count_seen[link] = value;
        wait_core(4);
      end
  endtask

  // A MARK may overtake an earlier BlockAck of its link, so the END of a
  // flow's next A-MPDU waits until BA_COUNT shows that flow's last BlockAck
  task automatic wait_blockack_done(int link, int flow, int limit_cycles = 20000);
    longint start;
    start = core_cycles;
    while (ba_count_seen[link] < ba_target[link][flow]) begin
      @(negedge core_clk);
      if (core_cycles - start > limit_cycles) begin
        sb.error($sformatf("%s BA_COUNT %0d, record %0d never done", link_name(link),
                           ba_count_seen[link], ba_target[link][flow]));
        return;
      end
    end
  endtask

  function automatic logic [255:0] random_bitmap(int percent_acked);
    logic [255:0] bitmap;
    for (int index = 0; index < 256; index++)
      bitmap[index] = $urandom_range(0, 99) < percent_acked;
    return bitmap;
  endfunction

  task automatic wait_mpdu_done(int link, int limit_cycles = 20000);
    longint start;
    start = core_cycles;
    while (channel[link].mpdu_queue.size() > 0 || link_mpdu_valid(link)) begin
      link_negedge(link);
      if (core_cycles - start > limit_cycles) begin
        sb.error($sformatf("%s MPDU events not taken after %0d cycles", link_name(link),
                           limit_cycles));
        return;
      end
    end
  endtask

  task automatic wait_ba_done(int link, int limit_cycles = 20000);
    longint start;
    start = core_cycles;
    while (channel[link].ba_queue.size() > 0 || link_ba_valid(link)) begin
      link_negedge(link);
      if (core_cycles - start > limit_cycles) begin
        sb.error($sformatf("%s BlockAck beats not taken after %0d cycles", link_name(link),
                           limit_cycles));
        return;
      end
    end
  endtask

  task automatic wait_desc_done(int limit_cycles = 20000);
    longint start;
    start = core_cycles;
    while (desc_queue.size() > 0 || desc_tvalid) begin
      @(negedge core_clk);
      if (core_cycles - start > limit_cycles) begin
        sb.error($sformatf("descriptors not taken after %0d cycles", limit_cycles));
        return;
      end
    end
  endtask

  task automatic send_desc(logic [127:0] word);
    desc_queue.push_back(word);
    wait_desc_done();
  endtask

  task automatic wait_retry_empty(int limit_cycles = 20000);
    longint start;
    start = core_cycles;
    while (sb.pending_total() > 0) begin
      @(negedge core_clk);
      if (core_cycles - start > limit_cycles) begin
        sb.error($sformatf("%0d retry descriptor(s) still expected after %0d cycles",
                           sb.pending_total(), limit_cycles));
        return;
      end
    end
  endtask

  // Every stimulus queue empty, the pipeline given time, every release out
  task automatic drain(int settle_cycles = 300);
    sb.note("drain");
    for (int link = 0; link < LINKS; link++) begin
      wait_mpdu_done(link);
      wait_ba_done(link);
    end
    wait_desc_done();
    wait_core(settle_cycles);
    if (retry_ready_mode != 0)
      wait_retry_empty();
    wait_core(40);
  endtask

  task automatic check_drained();
    sb.retry_check_drained();
    for (int link = 0; link < LINKS; link++)
      sb.cut_check_drained(link);
  endtask

  // Schedule entry written and enabled
  task automatic schedule_entry(int link, int entry, logic [31:0] wake, int interval, int length,
                                bit enable = 1, logic [63:0] flows = '0);
    desc_queue.push_back(desc_sched_write(link, 2 * entry,
                                          sched_word0(wake, 16'(interval), 16'(length))));
    desc_queue.push_back(desc_sched_write(link, 2 * entry + 1, flows));
    if (enable)
      desc_queue.push_back(desc_sched_enable(link, entry, 1));
    wait_desc_done();
  endtask

  task automatic setup_flow(int link, int flow, int sn);
    next_sn[link][flow] = sn;
    send_desc(desc_flow_setup(link, flow, sn));
  endtask

  // ==========================================================================
  // Traffic generators
  // ==========================================================================

  // A-MPDUs on a rotation of flows, each answered by a BlockAck once its END
  // has been taken. One BlockAck in five is left out, and the next one then
  // releases the MPDUs before its SSN.
  task automatic traffic_link(int link, int ampdus, int flow_base, int flow_count, int max_total,
                              bit blockacks);
    bit skipped;
    skipped = 0;
    for (int index = 0; index < ampdus && generator_run[link]; index++) begin
      int          flow;
      int          total;
      int          sent;
      int          sn;
      int_queue_t  offsets;
      logic [23:0] ppdu;
      longint      limit;

      flow    = flow_base + index % flow_count;
      total   = $urandom_range(1, max_total);
      sn      = next_sn[link][flow];
      offsets = make_offsets(total, $urandom_range(20, 60), 8, 40);
      limit   = $urandom_range(0, 1) ? 64'd500000 : longint'($urandom_range(0, offsets[total - 1] + 60));
      ppdu    = ppdu_for_limit(link, limit);
      sent    = $urandom_range(0, 2) != 0 ? total : $urandom_range(0, total);
      queue_ampdu(link, flow, sn, take_tag(link), ppdu, offsets, sent, 0);
      next_sn[link][flow] = (sn + total) % 4096;
      wait_blockack_done(link, flow);
      channel[link].mpdu_queue.push_back(event_end(sent));
      wait_mpdu_done(link);

      if (blockacks) begin
        if (skipped || $urandom_range(0, 4) != 0) begin
          queue_blockack(link, flow, sn, random_bitmap(70));
          skipped = 0;
        end else begin
          skipped = 1;
        end
      end
    end
  endtask

  // BlockAcks on flows that have nothing outstanding, kept queued so that
  // the link sends beats back to back
  task automatic blockack_filler(int link);
    while (filler_run[link]) begin
      if (channel[link].ba_queue.size() < 10)
        queue_blockack(link, filler_flow_base + $urandom_range(0, 15), $urandom_range(0, 4095),
                       random_bitmap(50));
      link_negedge(link);
    end
  endtask

  task automatic descriptor_traffic(int count);
    for (int index = 0; index < count; index++) begin
      case ($urandom_range(0, 3))
        0:       desc_queue.push_back(desc_flow_setup($urandom_range(0, 2), 40 + $urandom_range(0, 7),
                                                      $urandom_range(0, 4095)));
        1:       desc_queue.push_back(desc_flow_teardown($urandom_range(0, 2), 40 + $urandom_range(0, 7)));
        2:       desc_queue.push_back({4'h7, 2'd0, 122'd0});
        default: desc_queue.push_back(desc_flow_setup(3, 1, 1));
      endcase
      wait_core($urandom_range(50, 200));
    end
  endtask

  task automatic run_traffic(int ampdus, int max_total, bit with_filler, int descriptors);
    sb.note("traffic");
    for (int link = 0; link < LINKS; link++) begin
      generator_run[link] = 1;
      filler_run[link]    = with_filler;
    end
    poller_run = 1;
    fork
      begin
        fork
          traffic_link(0, ampdus, 0, 12, max_total, 1);
          traffic_link(1, ampdus / 2, 0, 12, max_total, 1);
          traffic_link(2, ampdus / 4, 0, 12, max_total, 1);
          descriptor_traffic(descriptors);
        join
        for (int link = 0; link < LINKS; link++)
          filler_run[link] = 0;
        poller_run = 0;
      end
      ba_count_poller();
      if (with_filler) blockack_filler(0);
      if (with_filler) blockack_filler(1);
      if (with_filler) blockack_filler(2);
    join
  endtask

  // ==========================================================================
  // Bring-up
  // ==========================================================================

  // The divider is held low through core reset and restarts with the core,
  // so the release is moved by one core cycle of the bench's own schedule to
  // put the traffic that follows on both phases of ctl_clk.
  task automatic release_core_reset(int parity);
    @(negedge core_clk);
    if (ctl_clk_out !== 1'b0)
      sb.error($sformatf("ctl_clk_out stands at %b during core reset", ctl_clk_out));
    if (parity)
      @(negedge core_clk);
    core_rst_n            = 1'b1;
    desc_ready_risen      = 0;
    desc_ready_low_cycles = 0;
  endtask

  // Asserted on a falling edge of core_clk, and the bench forgets what the
  // block forgets
  task automatic assert_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    sb.core_reset();
    for (int link = 0; link < LINKS; link++) begin
      records_queued[link] = 0;
      ba_count_seen[link]  = 0;
      for (int flow = 0; flow < FLOWS; flow++)
        ba_target[link][flow] = 0;
    end
  endtask

  task automatic core_reset_pulse(int parity, int cycles = 20);
    sb.note($sformatf("core reset, release at ctl_clk_out %0d", parity));
    assert_core_reset();
    for (int link = 0; link < LINKS; link++)
      next_tag[link] = 0;
    wait_core(cycles);
    release_core_reset(parity);
    after_core_release();
  endtask

  task automatic after_core_release();
    wait_status_clear();
    if (desc_ready_low_cycles < 256)
      sb.error($sformatf("desc_tready rose %0d cycles after core reset, before the 256-cycle clearing",
                         desc_ready_low_cycles));
    for (int link = 0; link < LINKS; link++)
      for (int flow = 0; flow < FLOWS; flow++)
        next_sn[link][flow] = 0;
  endtask

  task automatic bring_up(int parity = 0);
    rw_reset_values();
    #0.05;
    core_rst_n = 1'b0;
    ctl_rst_n  = 1'b0;
    lnk6_rst_n = 1'b0;
    lnk5_rst_n = 1'b0;
    lnk2_rst_n = 1'b0;
    repeat (8) @(negedge lnk2_clk);
    checking = 1;
    @(negedge lnk2_clk);
    ctl_rst_n = 1'b1;
    @(negedge lnk6_clk);
    lnk6_rst_n = 1'b1;
    @(negedge lnk5_clk);
    lnk5_rst_n = 1'b1;
    @(negedge lnk2_clk);
    lnk2_rst_n = 1'b1;
    release_core_reset(parity);
    after_core_release();
  endtask

  // lnk5 is reset and released before core_rst_n falls, so its crossing
  // starts without the overlap that the power-up rule asks for. The other
  // resets are asserted from the start as in bring_up. The core runs from its
  // power-up state until the core reset reaches it, and the RTL assertions
  // stay on throughout, because each unit checks its own only after its
  // first reset.
  task automatic bring_up_staggered();
    rw_reset_values();
    #0.05;
    ctl_rst_n  = 1'b0;
    lnk6_rst_n = 1'b0;
    lnk5_rst_n = 1'b0;
    lnk2_rst_n = 1'b0;
    repeat (4) @(negedge lnk5_clk);
    lnk5_rst_n = 1'b1;
    repeat (2) @(negedge lnk5_clk);

    core_rst_n = 1'b0;
    repeat (8) @(negedge lnk2_clk);
    checking = 1;

    @(negedge lnk2_clk);
    ctl_rst_n = 1'b1;
    @(negedge lnk6_clk);
    lnk6_rst_n = 1'b1;
    @(negedge lnk2_clk);
    lnk2_rst_n = 1'b1;
    release_core_reset(0);
    after_core_release();
  endtask

  // Fast TSF, a known TSF on every link and an SP far away on every link
  task automatic common_setup(int prescale = 2, bit far_sp = 1);
    sb.note("common setup");
    set_prescale(prescale);
    for (int link = 0; link < LINKS; link++) begin
      tsf_load(link, 64'd1000 + 64'd5000 * link);
      if (far_sp) begin
        schedule_entry(link, 0, 32'd4_000_000 + 32'd100_000 * link, 0, 2000);
        sb.refresh_cut(link, $realtime);
      end
    end

    // The engine takes up to 300 cycles to show a new SP
    wait_core(400);
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================

  task automatic test_workload();
    for (int phase = 0; phase < 2; phase++) begin
      sb.begin_case($sformatf("workload/counters_phase%0d", phase));
      if (phase == 1)
        core_reset_pulse(1);
      common_setup();
      retry_ready_mode = 1;
      run_traffic(phase == 0 ? 80 : 40, 64, 1, phase == 0 ? 12 : 6);
      drain();
      check_drained();
      check_counters();
      sb.end_case();
    end

    measure_ba_interval();
    measure_retry_interval();

    sb.begin_case("workload/final_counters");
    drain();
    check_drained();
    check_counters();
    sb.end_case();
  endtask

  task automatic measure_ba_interval();
    int         sn_of[LINKS];
    int         gap_of[LINKS] = '{8, 4, 2};
    longint     start_cycle;
    longint     end_cycle;
    longint     records;
    real        interval;
    logic [31:0] ba_before[LINKS];
    logic [31:0] ba_after[LINKS];
    realtime    read_start;
    realtime    read_end;
    longint     total_before;
    longint     total_after;

    sb.begin_case("workload/ba_interval");

    // MPDU events keep flowing without an END, so no MARK competes with the
    // BlockAcks in the measured window.
    for (int link = 0; link < LINKS; link++) begin
      sn_of[link]             = next_sn[link][20];
      channel[link].mpdu_gap  = gap_of[link];
      queue_ampdu(link, 20, sn_of[link], take_tag(link), ppdu_for_limit(link, 2000),
                  make_offsets(250, 10, 4, 12), 0, 0);
      filler_run[link] = 1;
    end
    fork
      blockack_filler(0);
      blockack_filler(1);
      blockack_filler(2);
      begin
        wait_core(300);
        read_start = $realtime;
        for (int link = 0; link < LINKS; link++)
          reg_read(link_counter_reg(link, BA_COUNT), ba_before[link]);
        for (int link = 0; link < LINKS; link++)
          channel[link].clear_measure();
        @(negedge core_clk);
        start_cycle = core_cycles;
        for (int link = 0; link < LINKS; link++)
          channel[link].measuring = 1;
        wait_core(2400);
        for (int link = 0; link < LINKS; link++)
          channel[link].measuring = 0;
        end_cycle = core_cycles;
        for (int link = 0; link < LINKS; link++)
          reg_read(link_counter_reg(link, BA_COUNT), ba_after[link]);
        read_end = $realtime;
        for (int link = 0; link < LINKS; link++)
          filler_run[link] = 0;
      end
    join

    records      = 0;
    total_before = 0;
    total_after  = 0;
    for (int link = 0; link < LINKS; link++) begin
      records += channel[link].measure_count;
      total_before += ba_before[link];
      total_after  += ba_after[link];
      $display("INFO %s BlockAcks in window %0d", link_name(link), channel[link].measure_count);
    end
    interval = real'(end_cycle - start_cycle) / real'(records > 0 ? records : 1);
    $display("INFO BA_COUNT advanced by %0d over %0.1f ns of register reads",
             total_after - total_before, read_end - read_start);
    $display("FIGURE ba_interval_cycles %0.3f", interval);
    if (interval > 4.0)
      sb.error($sformatf("BlockAck interval %0.3f core cycles, above 4.0", interval));

    for (int link = 0; link < LINKS; link++) begin
      channel[link].mpdu_gap = 0;
      wait_mpdu_done(link);
      channel[link].mpdu_queue.push_back(event_end(250));
      next_sn[link][20] = (sn_of[link] + 250) % 4096;
    end
    drain();
    check_drained();
    check_counters();
    sb.end_case();
  endtask

  task automatic measure_retry_interval();
    longint released_before;
    logic [31:0] value;
    longint count;
    real    interval;
    int     first;
    int     last;

    sb.begin_case("workload/retry_interval");
    reg_read(REG_RELEASE_COUNT, value);
    released_before  = value;
    retry_ready_mode = 0;

    // Completely cut A-MPDUs release every MPDU at their MARK
    for (int link = 0; link < LINKS; link++)
      for (int index = 0; index < 4; index++) begin
        int flow;
        flow = 24 + index;
        queue_ampdu(link, flow, next_sn[link][flow], take_tag(link), ppdu_for_limit(link, 0),
                    even_offsets(40, 10, 10), 0, 1);
        next_sn[link][flow] = (next_sn[link][flow] + 40) % 4096;
      end

    // Wait for a full pool, then open the port
    for (int attempt = 0; attempt < 200; attempt++) begin
      reg_read(REG_RELEASE_COUNT, value);
      if (longint'(value) - released_before >= POOL)
        break;
      wait_core(20);
    end
    if (longint'(value) - released_before < POOL)
      sb.error($sformatf("only %0d descriptors released with the retry port stalled",
                         longint'(value) - released_before));
    wait_core(100);

    retry_cycles.delete();
    retry_measuring  = 1;
    retry_ready_mode = 1;
    for (int link = 0; link < LINKS; link++)
      wait_mpdu_done(link);
    wait_core(200);
    wait_retry_empty();
    retry_measuring = 0;

    count = retry_cycles.size();
    first = 8;
    last  = int'(count) - 9;
    if (count < 300) begin
      sb.error($sformatf("only %0d retry descriptors in the measured burst", count));
    end else begin
      interval = real'(retry_cycles[last] - retry_cycles[first]) / real'(last - first);
      $display("INFO retry burst of %0d descriptors", count);
      $display("FIGURE retry_interval_cycles %0.3f", interval);
      if (interval > 4.0)
        sb.error($sformatf("retry interval %0.3f core cycles, above 4.0", interval));
    end
    sb.end_case();
  endtask

  // ==========================================================================
  // AXI4-Lite registers
  // ==========================================================================

  task automatic test_axil();
    logic [31:0] data;
    logic [1:0]  response;

    // Reset values
    sb.begin_case("axil/reset_values");
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_TSF_PRESCALE, 800, "TSF_PRESCALE");
    reg_expect(REG_GATE_HOLD, 16, "GATE_HOLD");
    reg_expect(REG_STATUS, 32'h1, "STATUS");
    for (int which = 0; which < 4; which++)
      reg_expect(global_counter_reg(which), 0, global_counter_name(which));
    for (int link = 0; link < LINKS; link++) begin
      reg_expect(link_reg(link, REG_BA_RESPONSE), 48, "BA_RESPONSE");
      reg_expect(link_reg(link, REG_BEACON_INT), 100, "BEACON_INT");
      reg_expect(link_reg(link, REG_QUIET_CTRL), 1, "QUIET_CTRL");
      reg_expect(link_reg(link, REG_SP_START), 0, "SP_START");
      reg_expect(link_reg(link, REG_SP_STATUS), 0, "SP_STATUS");
      for (int which = 0; which < 5; which++)
        reg_expect(link_counter_reg(link, which), 0, link_counter_name(which));

      // TSF counts from zero at prescale 800, and the TBTT has moved on by
      // one beacon interval from zero
      reg_read(link_reg(link, REG_TSF_LO), data);
      if (data > 64)
        sb.error($sformatf("%s TSF_LO reads %0d soon after reset", link_name(link), data));
      reg_expect(link_reg(link, REG_TSF_HI), 0, "TSF_HI");
      reg_expect(link_reg(link, REG_NEXT_TBTT), 100 * 1024, "NEXT_TBTT");
    end
    sb.end_case();

    // Access types
    sb.begin_case("axil/access_types");
    axil_access_types();
    sb.end_case();

    sb.begin_case("axil/unmapped");
    axil_unmapped();
    sb.end_case();

    // Address bits [1:0] are ignored
    sb.begin_case("axil/unaligned");
    reg_expect(REG_ID + 12'h3, ID_VALUE, "ID at offset 3");
    reg_write(link_reg(2, REG_BEACON_INT) + 12'h2, 32'h0000_0033);
    reg_expect(link_reg(2, REG_BEACON_INT), 32'h0000_0033, "BEACON_INT written at offset 2");
    reg_expect(link_reg(2, REG_BEACON_INT) + 12'h1, 32'h0000_0033, "BEACON_INT read at offset 1");
    reg_write(link_reg(2, REG_BEACON_INT), 100);
    sb.end_case();

    sb.begin_case("axil/strobes");
    axil_strobes();
    sb.end_case();

    sb.begin_case("axil/aw_before_w");
    for (int delay = 1; delay <= 4; delay += 3) begin
      register_model_write(link_reg(1, REG_BEACON_INT), 16'h0100 + delay, 4'hF);
      axil_write(link_reg(1, REG_BEACON_INT), 16'h0100 + delay, 4'hF, response, 0, delay);
      if (response != RESP_OKAY)
        sb.error("write with AW first not OKAY");
      reg_expect(link_reg(1, REG_BEACON_INT), 16'h0100 + delay, "AW before W");
    end
    sb.end_case();

    sb.begin_case("axil/w_before_aw");
    for (int delay = 1; delay <= 4; delay += 3) begin
      register_model_write(link_reg(2, REG_BEACON_INT), 16'h0200 + delay, 4'hF);
      axil_write(link_reg(2, REG_BEACON_INT), 16'h0200 + delay, 4'hF, response, delay, 0);
      if (response != RESP_OKAY)
        sb.error("write with W first not OKAY");
      reg_expect(link_reg(2, REG_BEACON_INT), 16'h0200 + delay, "W before AW");
    end
    sb.end_case();

    sb.begin_case("axil/same_cycle");
    axil_same_cycle();
    sb.end_case();

    sb.begin_case("axil/prescale_zero");
    axil_prescale_zero();
    sb.end_case();

    sb.begin_case("axil/tsf_snapshot");
    axil_tsf_snapshot();
    sb.end_case();

    sb.begin_case("axil/desc_errors");
    send_desc({4'h0, 2'd0, 122'd0});
    send_desc({4'hF, 2'd1, 122'd0});
    send_desc(desc_flow_setup(3, 5, 7));
    send_desc(desc_sched_enable(3, 5, 1));
    send_desc(desc_flow_setup(1, 5, 7));
    drain(100);
    reg_expect(REG_DESC_ERRORS, 4, "DESC_ERRORS");
    reg_expect(REG_SETUP_COUNT, 1, "SETUP_COUNT");
    sb.end_case();

    sb.begin_case("axil/counter_read");
    axil_counter_read();
    sb.end_case();

    sb.begin_case("axil/counters_both_phases");
    for (int parity = 0; parity < 2; parity++) begin
      core_reset_pulse(parity);
      common_setup();
      retry_ready_mode = 2;
      run_traffic(24, 48, 1, 4);
      retry_ready_mode = 1;
      drain();
      check_drained();
      check_counters();
    end
    sb.end_case();
  endtask

  task automatic axil_access_types();
    logic [11:0] rw_addresses[$];
    logic [11:0] ro_addresses[$];
    logic [31:0] value_before;
    logic [31:0] value_after;

    rw_addresses.push_back(REG_TSF_PRESCALE);
    rw_addresses.push_back(REG_GATE_HOLD);
    for (int link = 0; link < LINKS; link++) begin
      rw_addresses.push_back(link_reg(link, REG_BA_RESPONSE));
      rw_addresses.push_back(link_reg(link, REG_BEACON_INT));
      rw_addresses.push_back(link_reg(link, REG_QUIET_CTRL));
    end

    // RW bits written both ways, unimplemented bits read 0
    foreach (rw_addresses[index]) begin
      logic [11:0] address;
      address = rw_addresses[index];
      reg_write(address, 32'hFFFF_FFFF);
      reg_expect(address, rw_mask(address), "RW all ones");
      reg_write(address, 32'h5A5A_A5A5);
      reg_expect(address, 32'h5A5A_A5A5 & rw_mask(address), "RW pattern");
    end

    // Writes to one register leave every other RW register alone
    foreach (rw_addresses[index])
      reg_expect(rw_addresses[index], rw_shadow[rw_addresses[index]], "RW isolation");

    // Back to working values
    reg_write(REG_TSF_PRESCALE, 800);
    reg_write(REG_GATE_HOLD, 16);
    for (int link = 0; link < LINKS; link++) begin
      reg_write(link_reg(link, REG_BA_RESPONSE), 48);
      reg_write(link_reg(link, REG_BEACON_INT), 100);
      reg_write(link_reg(link, REG_QUIET_CTRL), 1);
    end

    // RO registers answer OKAY and ignore writes
    ro_addresses.push_back(REG_ID);
    ro_addresses.push_back(REG_STATUS);
    for (int which = 0; which < 4; which++)
      ro_addresses.push_back(global_counter_reg(which));
    for (int link = 0; link < LINKS; link++) begin
      ro_addresses.push_back(link_reg(link, REG_SP_START));
      ro_addresses.push_back(link_reg(link, REG_SP_STATUS));
      for (int which = 0; which < 5; which++)
        ro_addresses.push_back(link_counter_reg(link, which));
    end
    foreach (ro_addresses[index]) begin
      reg_read(ro_addresses[index], value_before);
      reg_write(ro_addresses[index], ~value_before);
      reg_read(ro_addresses[index], value_after);
      if (value_after != value_before)
        sb.error($sformatf("RO register %h changed from %h to %h by a write",
                           ro_addresses[index], value_before, value_after));
    end

    // NEXT_TBTT and TSF load and read back
    for (int link = 0; link < LINKS; link++) begin
      reg_write(link_reg(link, REG_NEXT_TBTT), 32'h4000_0000 + link);
      reg_expect(link_reg(link, REG_NEXT_TBTT), 32'h4000_0000 + link, "NEXT_TBTT");
    end
  endtask

  task automatic axil_unmapped();
    logic [11:0] addresses[$];
    logic [31:0] data;
    logic [1:0]  response;
    realtime     issued;
    realtime     answered;

    addresses = '{12'h020, 12'h024, 12'h0FC, 12'h134, 12'h1FC, 12'h234, 12'h334,
                  12'h400, 12'h404, 12'h500, 12'hFFC, 12'h800};
    foreach (addresses[index]) begin
      axil_read(addresses[index], data, response, issued, answered);
      if (response != RESP_SLVERR || data != 0)
        sb.error($sformatf("read of unmapped %h answered %0d with %h", addresses[index],
                           response, data));
      axil_write(addresses[index], 32'h0000_0003, 4'hF, response);
      if (response != RESP_SLVERR)
        sb.error($sformatf("write to unmapped %h answered %0d", addresses[index], response));
    end

    // An unmapped write must not land on a mapped register
    reg_expect(REG_TSF_PRESCALE, rw_shadow[REG_TSF_PRESCALE], "TSF_PRESCALE after unmapped writes");
    reg_expect(REG_GATE_HOLD, rw_shadow[REG_GATE_HOLD], "GATE_HOLD after unmapped writes");
    for (int link = 0; link < LINKS; link++)
      reg_expect(link_reg(link, REG_BA_RESPONSE), rw_shadow[link_reg(link, REG_BA_RESPONSE)],
                 "BA_RESPONSE after unmapped writes");
  endtask

  task automatic axil_strobes();
    logic [11:0] address;
    address = link_reg(0, REG_BA_RESPONSE);
    reg_write(address, 32'h0000_FFFF, 4'b0011);
    reg_expect(address, 32'h0000_FFFF, "strobe 0011");
    reg_write(address, 32'h1234_AB00, 4'b0010);
    reg_expect(address, 32'h0000_ABFF, "strobe 0010");
    reg_write(address, 32'h1234_5612, 4'b0001);
    reg_expect(address, 32'h0000_AB12, "strobe 0001");
    reg_write(address, 32'h7777_0000, 4'b1100);
    reg_expect(address, 32'h0000_AB12, "strobe 1100");
    reg_write(address, 32'h0000_0000, 4'b0000);
    reg_expect(address, 32'h0000_AB12, "strobe 0000");
    reg_write(REG_GATE_HOLD, 32'h0000_2200, 4'b0010);
    reg_expect(REG_GATE_HOLD, rw_shadow[REG_GATE_HOLD], "GATE_HOLD strobe 0010");
    reg_write(REG_TSF_PRESCALE, 32'h0000_0500, 4'b0010);
    reg_expect(REG_TSF_PRESCALE, 32'h0000_0520, "TSF_PRESCALE strobe 0010");
    reg_write(REG_TSF_PRESCALE, 800);
    reg_write(address, 48);
  endtask

  // A write and a read of one register accepted on one edge return the old
  // value, and a read accepted later returns the new one.
  task automatic axil_same_cycle();
    logic [11:0] address;
    logic [33:0] word;
    int          hits;
    hits    = 0;
    address = link_reg(2, REG_BA_RESPONSE);
    for (int trial = 0; trial < 6; trial++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      realtime     write_time;
      old_value = rw_shadow[address];
      new_value = 32'h0000_1000 + trial;
      register_model_write(address, new_value, 4'hF);
      take_axil();
      @(negedge ctl_clk_out);
      axil_awaddr  = address;
      axil_awvalid = 1'b1;
      axil_wdata   = new_value;
      axil_wstrb   = 4'hF;
      axil_wvalid  = 1'b1;
      if (trial % 3 != 2) begin
        axil_araddr  = address;
        axil_arvalid = 1'b1;
      end
      fork
        begin
          do @(negedge ctl_clk_out); while (!aw_fire);
          axil_awvalid = 1'b0;
        end
        begin
          do @(negedge ctl_clk_out); while (!w_fire);
          axil_wvalid = 1'b0;
        end
        begin
          if (trial % 3 == 2) begin
            @(negedge ctl_clk_out);
            axil_araddr  = address;
            axil_arvalid = 1'b1;
          end
          do @(negedge ctl_clk_out); while (!ar_fire);
          axil_arvalid = 1'b0;
        end
      join
      write_time = aw_time > w_time ? aw_time : w_time;
      while (write_responses.size() == 0 || read_responses.size() == 0)
        @(negedge ctl_clk_out);
      void'(write_responses.pop_front());
      word = read_responses.pop_front();
      void'(read_times.pop_front());
      write_busy = 0;
      read_busy  = 0;
      if (ar_time == write_time)
        hits++;
      if (ar_time <= write_time && word[31:0] != old_value)
        sb.error($sformatf("read accepted with or before the write returned %h, expected old %h",
                           word[31:0], old_value));
      if (ar_time > write_time && word[31:0] != new_value)
        sb.error($sformatf("read accepted after the write returned %h, expected new %h",
                           word[31:0], new_value));
    end
    if (hits == 0)
      sb.error("no write and read of one register were accepted on the same edge");
    reg_write(address, 48);
  endtask

  task automatic axil_prescale_zero();
    logic [31:0] first;
    logic [31:0] second;
    realtime     first_time;
    realtime     second_time;
    realtime     unused;
    real         rate;
    reg_write(REG_TSF_PRESCALE, 0);
    reg_expect(REG_TSF_PRESCALE, 0, "TSF_PRESCALE zero");
    wait_core(10);
    reg_read_timed(link_reg(1, REG_TSF_LO), first, first_time, unused);
    wait_core(400);
    reg_read_timed(link_reg(1, REG_TSF_LO), second, second_time, unused);
    rate = real'(second - first) / ((second_time - first_time) / core_period);
    if (rate < 0.97 || rate > 1.03)
      sb.error($sformatf("TSF advances %0.3f us per core cycle with TSF_PRESCALE 0", rate));
    reg_write(REG_TSF_PRESCALE, 3);
    wait_core(10);
    reg_read_timed(link_reg(1, REG_TSF_LO), first, first_time, unused);
    wait_core(600);
    reg_read_timed(link_reg(1, REG_TSF_LO), second, second_time, unused);
    rate = real'(second - first) / ((second_time - first_time) / core_period);
    if (rate < 0.32 || rate > 0.35)
      sb.error($sformatf("TSF advances %0.3f us per core cycle with TSF_PRESCALE 3", rate));
  endtask

  task automatic axil_tsf_snapshot();
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] other;
    int          wrapped;
    set_prescale(1);

    // The TSF is loaded just below a carry into TSF[32]
    for (int link = 0; link < LINKS; link++) begin
      reg_write(link_reg(link, REG_TSF_LO), 32'hFFFF_FE00 + 32'(link));
      reg_write(link_reg(link, REG_TSF_HI), 32'h0000_0001 + 32'(link));
    end
    wait_core(20);

    // Pairs read across the carry give one TSF value
    wrapped = 0;
    for (int pair = 0; pair < 40; pair++) begin
      reg_read(link_reg(0, REG_TSF_LO), low);
      reg_read(link_reg(0, REG_TSF_HI), high);
      if (low >= 32'hFFFF_FE00 && high != 1)
        sb.error($sformatf("TSF pair %h_%h before the carry", high, low));
      if (low < 32'h0001_0000) begin
        wrapped++;
        if (high != 2)
          sb.error($sformatf("TSF pair %h_%h after the carry", high, low));
      end
      if (low < 32'hFFFF_FE00 && low >= 32'h0001_0000)
        sb.error($sformatf("TSF_LO reads %h after a load of FFFFFE00", low));
    end
    if (wrapped == 0)
      sb.error("TSF pairs never crossed the carry");

    // TSF_HI returns the snapshot taken by TSF_LO, not the running value
    reg_write(link_reg(1, REG_TSF_LO), 32'hFFFF_FF00);
    reg_write(link_reg(1, REG_TSF_HI), 32'h0000_0005);
    reg_read(link_reg(1, REG_TSF_LO), low);
    wait_core(400);
    reg_read(link_reg(1, REG_TSF_HI), high);
    if (high != 5)
      sb.error($sformatf("TSF_HI reads %h after the carry, snapshot was taken at TSF_LO %h", high,
                         low));
    reg_read(link_reg(1, REG_TSF_LO), low);
    reg_read(link_reg(1, REG_TSF_HI), high);
    if (high != 6 || low > 32'h0000_1000)
      sb.error($sformatf("TSF reads %h_%h after the carry", high, low));

    // Each link keeps its own TSF
    reg_read(link_reg(2, REG_TSF_LO), low);
    reg_read(link_reg(2, REG_TSF_HI), other);
    if (other != 3 && other != 4)
      sb.error($sformatf("lnk2 TSF_HI reads %h", other));
    set_prescale(2);
  endtask

  // Counter reads while BlockAcks complete never go backwards and never
  // exceed the records sent
  task automatic axil_counter_read();
    logic [31:0] value;
    logic [31:0] previous;
    realtime     issued;
    realtime     answered;
    longint      sent_after;
    previous = 0;
    common_setup();
    filler_run[0] = 1;
    fork
      blockack_filler(0);
      begin
        for (int read_index = 0; read_index < 60; read_index++) begin
          reg_read_timed(link_counter_reg(0, BA_COUNT), value, issued, answered);
          sent_after = channel[0].ba_records_sent;
          if (value < previous || longint'(value) > sent_after)
            sb.error($sformatf("BA_COUNT reads %0d after %0d, with %0d records sent", value,
                               previous, sent_after));
          previous = value;
        end
        filler_run[0] = 0;
      end
    join
    drain();
    check_counters();
  endtask

  // ==========================================================================
  // Truncation
  // ==========================================================================

  // One A-MPDU sent slowly so that every cut command is seen
  task automatic slow_ampdu(int link, int flow, int tag, logic [23:0] ppdu, int_queue_t offsets,
                            int sent, bit with_end = 1, int gap = 3);
    channel[link].mpdu_gap = gap;
    queue_ampdu(link, flow, next_sn[link][flow], tag, ppdu, offsets, sent, with_end);
    next_sn[link][flow] = (next_sn[link][flow] + offsets.size()) % 4096;
    wait_mpdu_done(link);
    wait_core(60);
    channel[link].mpdu_gap = 0;
  endtask

  task automatic expect_last_cut(int link, logic [15:0] word, string what);
    if (channel[link].last_cut != word)
      sb.error($sformatf("%s: last cut on %s is %s, expected %s", what, link_name(link),
                         cut_text(channel[link].last_cut), cut_text(word)));
  endtask


  task automatic test_trunc();
    int          tag;
    int_queue_t  offsets;

    common_setup();
    for (int link = 0; link < LINKS; link++)
      sb.cut_strict[link] = 1;

    // Far SP, so every MPDU fits and the count stops at W
    sb.begin_case("trunc/beyond_window");
    for (int link = 0; link < LINKS; link++) begin
      tag     = take_tag(link);
      offsets = even_offsets(64, 100, 20);
      slow_ampdu(link, 1, tag, ppdu_for_limit(link, 500000), offsets, 64);
      expect_last_cut(link, cut_word(tag, 1, WINDOW), "beyond window");
    end
    drain();
    check_counters();
    sb.end_case();

    // MPDU W-1 fits and MPDU W does not
    sb.begin_case("trunc/cut_at_window");
    for (int link = 0; link < LINKS; link++) begin
      tag     = take_tag(link);
      offsets = even_offsets(64, 100, 20);
      slow_ampdu(link, 2, tag, ppdu_for_limit(link, offsets[WINDOW - 1] + 5), offsets, WINDOW);
      expect_last_cut(link, cut_word(tag, 0, WINDOW), "cut at window");
    end
    drain();
    sb.end_case();

    // No MPDU fits
    sb.begin_case("trunc/zero_count");
    for (int link = 0; link < LINKS; link++) begin
      tag     = take_tag(link);
      offsets = even_offsets(10, 100, 20);
      slow_ampdu(link, 3, tag, ppdu_for_limit(link, 50), offsets, 0);
      expect_last_cut(link, cut_word(tag, 0, 0), "zero count");
    end
    drain();
    sb.end_case();

    // Two A-MPDUs with equal cut values each get their own command
    sb.begin_case("trunc/same_index");
    for (int link = 0; link < LINKS; link++) begin
      for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
        tag     = take_tag(link);
        offsets = even_offsets(6, 100, 20);
        slow_ampdu(link, 4, tag, ppdu_for_limit(link, 50), offsets, 0);
        expect_last_cut(link, cut_word(tag, 0, 0), "same index, no fit");
      end
      for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
        tag     = take_tag(link);
        offsets = even_offsets(1, 100, 20);
        slow_ampdu(link, 4, tag, ppdu_for_limit(link, 500000), offsets, 1);
        expect_last_cut(link, cut_word(tag, 1, 1), "same index, one MPDU");
      end
    end
    drain();
    sb.end_case();

    // Cut values while a long A-MPDU arrives, with the SP moved in between
    sb.begin_case("trunc/arriving");
    trunc_arriving();
    sb.end_case();

    // BA_RESPONSE moves the limit of an open A-MPDU
    sb.begin_case("trunc/ba_response");
    for (int link = 0; link < LINKS; link++) begin
      tag     = take_tag(link);
      offsets = even_offsets(20, 100, 20);
      slow_ampdu(link, 6, tag, ppdu_for_limit(link, 300), offsets, 0, 0);
      reg_write(link_reg(link, REG_BA_RESPONSE), 148);
      wait_core(80);
      reg_write(link_reg(link, REG_BA_RESPONSE), 48);
      wait_core(80);
      channel[link].mpdu_queue.push_back(event_end(20));
      wait_mpdu_done(link);
    end
    drain();
    sb.end_case();

    // With no SP the count follows the MPDUs received
    sb.begin_case("trunc/no_sp");
    send_desc(desc_sched_enable(1, 0, 0));
    wait_core(400);
    tag     = take_tag(1);
    offsets = even_offsets(12, 65000, 10);
    slow_ampdu(1, 7, tag, 24'd0, offsets, 12);
    expect_last_cut(1, cut_word(tag, 1, 12), "no SP");
    send_desc(desc_sched_enable(1, 0, 1));
    wait_core(400);
    drain();
    sb.end_case();

    // Back-to-back events at the full link rate
    sb.begin_case("trunc/full_rate");
    for (int link = 0; link < LINKS; link++) begin
      sb.cut_strict[link] = 0;
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        tag     = take_tag(link);
        offsets = make_offsets($urandom_range(20, 80), 30, 5, 30);
        queue_ampdu(link, 8, next_sn[link][8], tag,
                    ppdu_for_limit(link, $urandom_range(0, 1500)), offsets, offsets.size(), 1);
        next_sn[link][8] = (next_sn[link][8] + offsets.size()) % 4096;
      end
    end
    drain();
    check_drained();
    sb.end_case();

    // START without END drops the open A-MPDU, and stray events are counted
    sb.begin_case("trunc/event_errors");
    for (int link = 0; link < LINKS; link++) begin
      tag = take_tag(link);
      queue_ampdu(link, 9, next_sn[link][9], tag, ppdu_for_limit(link, 500000),
                  even_offsets(5, 100, 10), 0, 0);
      tag = take_tag(link);
      queue_ampdu(link, 10, next_sn[link][10], tag, ppdu_for_limit(link, 500000),
                  even_offsets(3, 100, 10), 3, 1);
      next_sn[link][10] = (next_sn[link][10] + 3) % 4096;
      channel[link].mpdu_queue.push_back(event_mpdu(16'd500));
      channel[link].mpdu_queue.push_back(event_end(1));
      channel[link].mpdu_queue.push_back({2'b11, 46'd0});

      // Events beyond the 256th are dropped and counted
      tag = take_tag(link);
      queue_ampdu(link, 10, next_sn[link][10], tag, ppdu_for_limit(link, 500000),
                  even_offsets(259, 10, 1), 256, 1);
      next_sn[link][10] = (next_sn[link][10] + 256) % 4096;
    end
    drain();
    check_counters();
    sb.end_case();

    // A member flow of the next SP is never cut
    sb.begin_case("trunc/member_flow");
    for (int link = 0; link < LINKS; link++) begin
      schedule_entry(link, 0, sb.cut_sp_start[link], 0, 2000, 1, 64'h1 << 15);
      wait_core(400);
      tag     = take_tag(link);
      offsets = even_offsets(12, 100, 20);
      slow_ampdu(link, 15, tag, ppdu_for_limit(link, 150), offsets, 12);
      expect_last_cut(link, cut_word(tag, 1, 12), "member flow");
      tag = take_tag(link);
      slow_ampdu(link, 14, tag, ppdu_for_limit(link, 150), offsets, 3);
      expect_last_cut(link, cut_word(tag, 0, 3), "other flow");
      schedule_entry(link, 0, sb.cut_sp_start[link], 0, 2000, 1, 64'h0);
      wait_core(400);
    end
    drain();
    sb.end_case();

    // A negative limit lets nothing fit, not even an MPDU ending at 0
    sb.begin_case("trunc/negative_limit");
    for (int link = 0; link < LINKS; link++) begin
      tag     = take_tag(link);
      offsets = even_offsets(4, 0, 0);
      slow_ampdu(link, 3, tag, ppdu_for_limit(link, -1), offsets, 0);
      expect_last_cut(link, cut_word(tag, 0, 0), "limit -1");
      tag = take_tag(link);
      slow_ampdu(link, 3, tag, ppdu_for_limit(link, 0), offsets, 4);
      expect_last_cut(link, cut_word(tag, 1, 4), "limit 0");
    end
    drain();
    sb.end_case();

    // Decreasing end offsets: the highest fitting index still sets the count
    sb.begin_case("trunc/decreasing");
    for (int link = 0; link < LINKS; link++) begin
      tag     = take_tag(link);
      offsets = '{300, 100, 400, 120, 500, 90, 600};
      slow_ampdu(link, 3, tag, ppdu_for_limit(link, 200), offsets, 6);
      expect_last_cut(link, cut_word(tag, 0, 6), "decreasing offsets");
    end
    drain();
    check_counters();
    sb.end_case();

    // A link that holds cut_ready low across two A-MPDUs receives the queued
    // commands in order and the last command of the second A-MPDU
    sb.begin_case("trunc/stalled_link");
    for (int link = 0; link < LINKS; link++) begin
      channel[link].cut_ready_mode = 0;
      for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
        tag     = take_tag(link);
        offsets = even_offsets(10, 100, 20);
        queue_ampdu(link, 11, next_sn[link][11], tag, ppdu_for_limit(link, 500000), offsets, 10, 1);
        next_sn[link][11] = (next_sn[link][11] + 10) % 4096;
        wait_mpdu_done(link);
      end
      wait_core(100);
      channel[link].cut_ready_mode = 1;
    end
    drain();
    check_drained();
    sb.end_case();

    // Events far apart, each command timed in clock edges from its event
    sb.begin_case("trunc/latency");
    trunc_latency();
    sb.end_case();

    // The SP start moved by a descriptor, a TSF load and the TSF itself, each
    // command timed in clock edges from the change
    sb.begin_case("trunc/sp_latency");
    trunc_sp_latency();
    sb.end_case();

    // Only the END of an open A-MPDU waits for a full MARK queue
    sb.begin_case("trunc/full_mark_queue");
    trunc_full_mark_queue();
    sb.end_case();

    // Cut port compared in every link cycle while offsets and SP starts move
    sb.begin_case("trunc/every_cycle");
    trunc_every_cycle();
    sb.end_case();
  endtask

  // The pipeline is stopped by lnk5 and lnk2, and four A-MPDUs fill the MARK
  // queue of lnk6. The port then closes after the fourth END, so a stray END,
  // a reserved event and the next A-MPDU wait at the port, and are taken,
  // counted and cut once the retry port drains.
  task automatic trunc_full_mark_queue();
    int          tag;
    int          flow;
    logic [31:0] errors_before;
    logic [31:0] errors_after;

    retry_ready_mode = 0;
    for (int index = 0; index < 10; index++)
      mark_ampdu(1 + index % 2, 50 + index, 48, 0);
    wait_core(300);

    // MARK queue filled
    for (int index = 0; index < 4; index++) begin
      flow = 16 + index;
      queue_ampdu(0, flow, next_sn[0][flow], take_tag(0), ppdu_for_limit(0, 500000),
                  even_offsets(2, 100, 20), 2, 1);
      next_sn[0][flow] = (next_sn[0][flow] + 2) % 4096;
    end
    wait_mpdu_done(0);
    wait_core(100);

    // Stray events and the next A-MPDU held at the closed port
    reg_read(link_counter_reg(0, EVENT_ERRORS), errors_before);
    channel[0].mpdu_queue.push_back(event_end(1));
    channel[0].mpdu_queue.push_back({2'b11, 46'd0});
    tag = take_tag(0);
    queue_ampdu(0, 20, next_sn[0][20], tag, ppdu_for_limit(0, 500000),
                even_offsets(3, 100, 20), 3, 1);
    next_sn[0][20] = (next_sn[0][20] + 3) % 4096;
    wait_core(600);
    if (channel[0].mpdu_queue.size() == 0 && !link_mpdu_valid(0))
      sb.error("lnk6 took every event with four MARKs waiting, so its port never closed");
    reg_read(link_counter_reg(0, EVENT_ERRORS), errors_after);
    if (errors_after != errors_before)
      sb.error($sformatf("lnk6 EVENT_ERRORS %0d to %0d while its port was closed",
                         errors_before, errors_after));

    retry_ready_mode = 1;
    drain();
    check_drained();
    reg_read(link_counter_reg(0, EVENT_ERRORS), errors_after);
    if (errors_after != errors_before + 32'd2)
      sb.error($sformatf("lnk6 EVENT_ERRORS %0d to %0d once the port reopened, expected 2 more",
                         errors_before, errors_after));
    expect_last_cut(0, cut_word(tag, 1, 3), "A-MPDU held behind a full MARK queue");
    check_counters();
  endtask

  task automatic trunc_arriving();
    int          tag;
    int_queue_t  offsets;
    logic [31:0] far_start;
    logic [31:0] near_start;
    logic [23:0] ppdu;
    for (int link = 0; link < LINKS; link++) begin
      far_start = sb.cut_sp_start[link];
      tag       = take_tag(link);
      offsets   = even_offsets(70, 100, 20);

      // Limit between MPDU 9 and 10 while the far SP holds
      ppdu = ppdu_for_limit(link, 290);
      channel[link].mpdu_gap = 24;
      queue_ampdu(link, 12, next_sn[link][12], tag, ppdu, offsets[0:29], 0, 0);
      wait_mpdu_done(link);
      wait_core(60);

      // An before SP moves the limit to between MPDU 4 and 5
      near_start = far_start - 32'd200;
      schedule_entry(link, 1, near_start, 0, 100);
      wait_core(400);

      // Further events beyond W, then the before SP is withdrawn
      for (int index = 30; index < 70; index++)
        channel[link].mpdu_queue.push_back(event_mpdu(16'(offsets[index])));
      wait_mpdu_done(link);
      wait_core(60);
      send_desc(desc_sched_enable(link, 1, 0));
      wait_core(400);
      channel[link].mpdu_queue.push_back(event_end(5));
      next_sn[link][12] = (next_sn[link][12] + 70) % 4096;
      wait_mpdu_done(link);
      channel[link].mpdu_gap = 0;
    end
    drain();
    check_drained();
  endtask

  // Cut command latency
  localparam real HISTORY_NS = 400.0;
  localparam int  PHASE_BINS = 8;

  bit          history_run = 0;
  realtime     core_rises[$];
  realtime     link_rises[LINK_SLOTS][$];
  realtime     cut_sample_times[LINK_SLOTS][$];
  logic [16:0] cut_samples[LINK_SLOTS][$];

  int          latency_serial[LINKS];
  int          latency_events[LINKS];
  int          latency_seen[LINKS];
  realtime     latency_min[LINKS];
  realtime     latency_max[LINKS];
  int          phase_events[LINKS][PHASE_BINS];
  realtime     phase_value[LINKS][PHASE_BINS];

  // Number of distinct phases of a link's rising edges against core_clk: the
  // fewest link periods that make a whole number of core periods
  function automatic int phase_count(int link);
    real ratio;
    for (int count = 1; count < PHASE_BINS; count++) begin
      ratio = count * link_period[link] / core_period;
      if (ratio - $floor(ratio) < 1.0e-6 || $ceil(ratio) - ratio < 1.0e-6)
        return count;
    end
    return PHASE_BINS;
  endfunction

  function automatic int link_edges_between(int link, realtime from, realtime to);
    int count;
    count = 0;
    foreach (link_rises[link][index])
      if (link_rises[link][index] > from && link_rises[link][index] <= to)
        count++;
    return count;
  endfunction

  // Edge times and cut port samples, kept for the last HISTORY_NS
  task automatic core_history();
    while (history_run) begin
      @(posedge core_clk);
      core_rises.push_back($realtime);
      while (core_rises[0] < $realtime - HISTORY_NS)
        void'(core_rises.pop_front());
    end
  endtask

  // The port is sampled on the falling edge, where a registered output is
  // settled in both the RTL and the netlist
  task automatic link_history(int link);
    while (history_run) begin
      link_posedge(link);
      link_rises[link].push_back($realtime);
      while (link_rises[link][0] < $realtime - HISTORY_NS)
        void'(link_rises[link].pop_front());

      link_negedge(link);
      cut_sample_times[link].push_back($realtime);
      cut_samples[link].push_back({link_cut_valid(link), link_cut_data(link)});
      while (cut_sample_times[link][0] < $realtime - HISTORY_NS) begin
        void'(cut_sample_times[link].pop_front());
        void'(cut_samples[link].pop_front());
      end
    end
  endtask

  // C1 to C6 are the core_clk edges strictly after L0, and K1 to K3 the link
  // edges strictly after C6. The valid bit must first be seen high on the
  // falling edge after K3, with the command of the event.
  function automatic void check_cut_latency(int link, realtime accepted, logic [15:0] word);
    int          core_index;
    int          link_index;
    int          bin;
    realtime     phase;
    realtime     c6;
    realtime     k3;
    realtime     high_at;
    realtime     rise;
    logic [15:0] shown;
    string       event_text;

    event_text = $sformatf("%s MPDU event taken at %0.3f ns", link_name(link), accepted);

    // C1 to C6
    core_index = 0;
    while (core_index < core_rises.size() && core_rises[core_index] <= accepted)
      core_index++;
    if (core_index == 0 || core_index + 5 >= core_rises.size()) begin
      sb.error($sformatf("%s: core_clk edges around it were not recorded", event_text));
      return;
    end

    // Edges at the same instant race through the clock buffers of a
    // gate-level run, so the bench phases must keep them apart
    if (core_rises[core_index - 1] == accepted) begin
      sb.error($sformatf("%s: L0 falls on a core_clk edge", event_text));
      return;
    end
    phase = accepted - core_rises[core_index - 1];
    c6    = core_rises[core_index + 5];

    // K1 to K3
    link_index = 0;
    while (link_index < link_rises[link].size() && link_rises[link][link_index] <= c6)
      link_index++;
    if (link_index == 0 || link_index + 2 >= link_rises[link].size()) begin
      sb.error($sformatf("%s: %s_clk edges after C6 were not recorded", event_text,
                         link_name(link)));
      return;
    end
    if (link_rises[link][link_index - 1] == c6) begin
      sb.error($sformatf("%s: C6 at %0.3f ns falls on a %s_clk edge", event_text, c6,
                         link_name(link)));
      return;
    end
    k3 = link_rises[link][link_index + 2];

    // First falling edge from the one before L0 with the valid bit high, and
    // the link edge it follows
    high_at = 0.0;
    shown   = '0;
    foreach (cut_sample_times[link][index])
      if (cut_sample_times[link][index] > accepted - link_period[link] &&
          cut_samples[link][index][16]) begin
        high_at = cut_sample_times[link][index];
        shown   = cut_samples[link][index][15:0];
        break;
      end
    rise = 0.0;
    foreach (link_rises[link][index])
      if (link_rises[link][index] < high_at)
        rise = link_rises[link][index];

    // Events checked, phase of L0 and latency seen
    bin = int'($floor(phase * phase_count(link) / core_period));
    if (bin >= PHASE_BINS)
      bin = PHASE_BINS - 1;
    phase_events[link][bin]++;
    phase_value[link][bin] = phase;
    if (high_at > 0.0) begin
      if (latency_seen[link] == 0 || rise - accepted < latency_min[link])
        latency_min[link] = rise - accepted;
      if (latency_seen[link] == 0 || rise - accepted > latency_max[link])
        latency_max[link] = rise - accepted;
      latency_seen[link]++;
    end
    latency_events[link]++;

    if (high_at == 0.0) begin
      sb.error($sformatf("%s: %s_cut_valid still low at %0.3f ns, K3 was at %0.3f ns (C6 %0.3f ns)",
                         event_text, link_name(link), $realtime, k3, c6));
      return;
    end
    if (high_at < accepted) begin
      sb.error($sformatf("%s: %s_cut_valid already high at L0", event_text, link_name(link)));
      return;
    end
    if (rise != k3) begin
      sb.error($sformatf("%s: %s_cut_valid rose with the %s_clk edge at %0.3f ns, %0d edges after L0, where K3 is the edge at %0.3f ns, %0d edges after L0 (C6 %0.3f ns)",
                         event_text, link_name(link), link_name(link), rise,
                         link_edges_between(link, accepted, rise), k3,
                         link_edges_between(link, accepted, k3), c6));
      return;
    end
    if (shown != word)
      sb.error($sformatf("%s: command at K3 %0.3f ns is %s, expected %s", event_text, k3,
                         cut_text(shown), cut_text(word)));
  endfunction

  // The event is queued between edges, so the agent puts it on the pins at
  // the next falling edge. Its command is checked once the spacing has
  // passed, and only when it is the one command due on the link.
  task automatic latency_event(int link, logic [47:0] data);
    longint      taken;
    realtime     accepted;
    bit          timed;
    logic [15:0] word;

    link_posedge(link);
    taken = channel[link].mpdu_accepted;
    channel[link].mpdu_queue.push_back(data);
    wait_mpdu_done(link);
    if (channel[link].mpdu_accepted != taken + 1) begin
      sb.error($sformatf("%s: MPDU event %h not taken", link_name(link), data));
      return;
    end
    accepted = channel[link].last_mpdu_time;
    timed    = data[47:46] == 2'b00 && sb.cut_expected[link].size() == 1 &&
               sb.cut_expected[link][0].written == accepted;
    word     = timed ? sb.cut_expected[link][0].word : '0;

    // Seven spacings in turn move L0 through every phase of core_clk
    wait_link(link, 24 + latency_serial[link] % 7);
    latency_serial[link]++;
    if (timed)
      check_cut_latency(link, accepted, word);
  endtask

  task automatic latency_ampdu(int link, longint limit, int_queue_t offsets);
    int tag;
    tag = take_tag(link);
    latency_event(link, event_start(tag, 13, next_sn[link][13], ppdu_for_limit(link, limit)));
    foreach (offsets[index])
      latency_event(link, event_mpdu(16'(offsets[index])));
    latency_event(link, event_end(offsets.size()));
    next_sn[link][13] = (next_sn[link][13] + offsets.size()) % 4096;
  endtask

  // A-MPDU cut after MPDU 5, whose first seven events change the cut value,
  // then one longer than the window with nothing cut, whose first W do
  task automatic latency_link(int link);
    latency_ampdu(link, 210, even_offsets(8, 100, 20));
    latency_ampdu(link, 500000, even_offsets(WINDOW + 4, 100, 20));
  endtask

  task automatic trunc_latency();
    int    expected;
    int    phases;
    int    covered;
    string phase_list;

    expected = 7 + WINDOW;
    core_rises.delete();
    for (int link = 0; link < LINKS; link++) begin
      link_rises[link].delete();
      cut_sample_times[link].delete();
      cut_samples[link].delete();
      sb.cut_strict[link]          = 1;
      channel[link].cut_ready_mode = 1;
      channel[link].mpdu_gap       = 0;
      latency_serial[link]         = 0;
      latency_events[link]         = 0;
      latency_seen[link]           = 0;
      latency_min[link]            = 0.0;
      latency_max[link]            = 0.0;
      for (int bin = 0; bin < PHASE_BINS; bin++) begin
        phase_events[link][bin] = 0;
        phase_value[link][bin]  = 0.0;
      end
    end

    history_run = 1;
    fork
      core_history();
      link_history(0);
      link_history(1);
      link_history(2);
    join_none
    fork
      latency_link(0);
      latency_link(1);
      latency_link(2);
    join
    history_run = 0;
    drain();
    check_drained();

    // Events checked and phases met
    for (int link = 0; link < LINKS; link++) begin
      phases     = phase_count(link);
      covered    = 0;
      phase_list = "";
      for (int bin = 0; bin < phases; bin++)
        if (phase_events[link][bin] > 0) begin
          covered++;
          phase_list = {phase_list, $sformatf(" %0.0f ps (%0d)", 1000.0 * phase_value[link][bin],
                                              phase_events[link][bin])};
        end
      $display("INFO %s cut latency checked at %0d of %0d phases of L0 after core_clk:%s",
               link_name(link), covered, phases, phase_list);
      $display("FIGURE %s_cut_latency_events %0d", link_name(link), latency_events[link]);
      $display("FIGURE %s_cut_latency_min_ns %0.4f", link_name(link), latency_min[link]);
      $display("FIGURE %s_cut_latency_max_ns %0.4f", link_name(link), latency_max[link]);
      if (latency_events[link] < expected)
        sb.error($sformatf("%s: cut latency checked on %0d MPDU events, expected %0d",
                           link_name(link), latency_events[link], expected));
      if (covered < phases)
        sb.error($sformatf("%s: cut latency checked at %0d of %0d phases of core_clk",
                           link_name(link), covered, phases));
    end
    check_counters();
  endtask

  // Cut latency from an SP start change, edges of Interface, section 4.5
  localparam int SP_WALK_EDGES   = 66;
  localparam int SP_QUEUE_EDGES  = 3;
  localparam int SP_HIGH_EDGES   = 3;
  localparam int SP_KINDS        = 4;
  localparam int SP_FLOW         = 40;
  localparam int SP_REPEAT       = 10;
  localparam int SP_END_INTERVAL = 301;

  // Kinds of change: 0 descriptor, 1 TSF load, 2 TSF at the SP end, 3 entry above 60
  bit      sp_watch_run = 0;
  realtime sp_edge_time[longint];
  bit      sp_ready_at[longint];
  longint  sp_desc_edge = 0;
  longint  sp_bvalid_edge = 0;
  longint  sp_tsf_edge[LINKS];
  longint  sp_tsf_value[LINKS];

  int      sp_events[LINKS][SP_KINDS];
  int      sp_phase_events[LINKS][SP_KINDS][PHASE_BINS];
  int      sp_gate_events[LINKS][SP_KINDS][2];
  int      sp_min_edges[LINKS][SP_KINDS];
  int      sp_max_edges[LINKS][SP_KINDS];
  realtime sp_min_ns[LINKS];
  realtime sp_max_ns[LINKS];

  function automatic string sp_kind_name(int kind);
    case (kind)
      0:       return "descriptor";
      1:       return "TSF load";
      2:       return "SP end";
      default: return "entry 63";
    endcase
  endfunction

  // Distinct phases of the core_clk rising edges against a link's rising edges
  function automatic int core_phase_count(int link);
    real ratio;
    for (int count = 1; count < PHASE_BINS; count++) begin
      ratio = count * core_period / link_period[link];
      if (ratio - $floor(ratio) < 1.0e-6 || $ceil(ratio) - ratio < 1.0e-6)
        return count;
    end
    return PHASE_BINS;
  endfunction

  // Read on the falling edge, where core_cycles numbers the rising edge before
  // it. desc_tready is kept as the next rising edge samples it.
  task automatic sp_core_watch();
    realtime rise;
    longint  taken;
    bit      bvalid_before;
    taken         = desc_accepted;
    bvalid_before = axil_bvalid;
    while (sp_watch_run) begin
      @(posedge core_clk);
      rise = $realtime;
      @(negedge core_clk);
      sp_edge_time[core_cycles]    = rise;
      sp_ready_at[core_cycles + 1] = desc_tready;
      if (desc_accepted != taken) begin
        taken        = desc_accepted;
        sp_desc_edge = core_cycles;
      end
      if (axil_bvalid && !bvalid_before)
        sp_bvalid_edge = core_cycles;
      bvalid_before = axil_bvalid;
    end
  endtask

  // core_clk, ctl_clk_out and the link clocks repeat their phases every ten
  // core cycles, so the residue of the edge number fixes every phase
  task automatic sp_align(int residue);
    do @(negedge core_clk); while (core_cycles % 10 != residue);
  endtask

  task automatic sp_wait_edge(longint edge_number);
    while (core_cycles < edge_number)
      @(negedge core_clk);
  endtask

  // Pushed a quarter cycle after a falling edge, so the descriptor is on the
  // pins from the next falling edge
  task automatic sp_send_desc(logic [127:0] word, output longint taken);
    longint count;
    #(core_period / 4);
    count = desc_accepted;
    desc_queue.push_back(word);
    while (desc_accepted == count)
      @(negedge core_clk);
    @(negedge core_clk);
    taken = sp_desc_edge;
  endtask

  // A descriptor for link 3 changes nothing but DESC_ERRORS, and keeps the
  // shared region clocked for GATE_HOLD cycles
  task automatic sp_keep_awake();
    desc_queue.push_back(desc_sched_write(3, 0, '0));
  endtask

  // Four MPDUs on a flow outside every SP, the limit taken from the SP start
  // in force
  task automatic sp_open_ampdu(int link, longint limit);
    channel[link].mpdu_gap = 3;
    queue_ampdu(link, SP_FLOW, next_sn[link][SP_FLOW], take_tag(link),
                ppdu_for_limit(link, limit), even_offsets(4, 100, 100), 0, 0);
    next_sn[link][SP_FLOW] = (next_sn[link][SP_FLOW] + 4) % 4096;
    wait_mpdu_done(link);
    wait_cut_delivered(link);
    channel[link].mpdu_gap = 0;
    wait_core(40);
  endtask

  task automatic sp_close_ampdu(int link);
    channel[link].mpdu_queue.push_back(event_end(0));
    wait_mpdu_done(link);
    wait_core(40);
  endtask

  function automatic logic [15:0] sp_expected(int link, string what);
    if (sb.cut_expected[link].size() != 1) begin
      sb.error($sformatf("%s: %0d commands due after the SP start change, where the case needs one",
                         what, sb.cut_expected[link].size()));
      return '0;
    end
    return sb.cut_expected[link][0].word;
  endfunction

  // Third link edge strictly after a core edge
  function automatic realtime sp_k3(int link, realtime queued, string what);
    int index;
    index = 0;
    while (index < link_rises[link].size() && link_rises[link][index] <= queued)
      index++;
    if (index == 0 || index + 2 >= link_rises[link].size()) begin
      sb.error($sformatf("%s: %s_clk edges around the queue write were not recorded", what,
                         link_name(link)));
      return 0.0;
    end
    if (link_rises[link][index - 1] == queued) begin
      sb.error($sformatf("%s: queue write at %0.3f ns falls on a %s_clk edge", what, queued,
                         link_name(link)));
      return 0.0;
    end
    return link_rises[link][index + 2];
  endfunction

  // The walk starts on the first edge from origin + delay at which desc_tready
  // is high. The first command after the origin must rise on lnkN_cut_valid at
  // K3 of the queue write, or, with a spread, at K3 of one of the spread + 1
  // queue writes from the earliest.
  task automatic sp_check(int link, int kind, string what, longint origin, int delay,
                          int writebacks, int spread, logic [15:0] word);
    longint      walk;
    longint      queue_first;
    longint      queue_last;
    realtime     origin_time;
    realtime     queue_time;
    realtime     k3_first;
    realtime     k3_last;
    realtime     high_at;
    realtime     rise;
    realtime     last_rise;
    realtime     phase;
    logic [15:0] shown;
    int          bin;

    sp_wait_edge(origin + delay + 8);
    walk = origin + delay;
    while (walk < origin + delay + 8 && !(sp_ready_at.exists(walk) && sp_ready_at[walk]))
      walk++;
    if (walk == origin + delay + 8 || !sp_edge_time.exists(origin)) begin
      sb.error($sformatf("%s: desc_tready low on the eight core_clk edges from origin + %0d",
                         what, delay));
      return;
    end
    origin_time = sp_edge_time[origin];
    queue_first = walk + SP_WALK_EDGES + writebacks + SP_QUEUE_EDGES;
    queue_last  = queue_first + spread;

    sp_wait_edge(queue_last + 1);
    queue_time = sp_edge_time[queue_first];
    while ($realtime < sp_edge_time[queue_last] + 5 * link_period[link])
      link_negedge(link);
    k3_first = sp_k3(link, queue_time, what);
    k3_last  = sp_k3(link, sp_edge_time[queue_last], what);
    if (k3_first == 0.0 || k3_last == 0.0)
      return;

    // First falling edge after the origin with the valid bit high, and the
    // link edge it follows
    high_at = 0.0;
    shown   = '0;
    foreach (cut_sample_times[link][index])
      if (cut_sample_times[link][index] > origin_time && cut_samples[link][index][16]) begin
        high_at = cut_sample_times[link][index];
        shown   = cut_samples[link][index][15:0];
        break;
      end
    rise = 0.0;
    foreach (link_rises[link][index])
      if (link_rises[link][index] < high_at)
        rise = link_rises[link][index];

    // Events, phases of the queue write and gate state
    sp_events[link][kind]++;
    sp_gate_events[link][kind][walk > origin + delay]++;
    if (sp_events[link][kind] == 1 || queue_first - origin < sp_min_edges[link][kind])
      sp_min_edges[link][kind] = int'(queue_first - origin);
    if (sp_events[link][kind] == 1 || queue_last - origin > sp_max_edges[link][kind])
      sp_max_edges[link][kind] = int'(queue_last - origin);
    if (spread == 0) begin
      last_rise = 0.0;
      foreach (link_rises[link][index])
        if (link_rises[link][index] < queue_time)
          last_rise = link_rises[link][index];
      phase = queue_time - last_rise;
      bin   = int'($floor(phase * core_phase_count(link) / link_period[link]));
      if (bin >= PHASE_BINS)
        bin = PHASE_BINS - 1;
      sp_phase_events[link][kind][bin]++;
    end
    if (high_at > 0.0) begin
      if (sp_min_ns[link] == 0.0 || rise - origin_time < sp_min_ns[link])
        sp_min_ns[link] = rise - origin_time;
      if (rise - origin_time > sp_max_ns[link])
        sp_max_ns[link] = rise - origin_time;
    end

    if (high_at == 0.0) begin
      sb.error($sformatf("%s: %s_cut_valid still low at %0.3f ns, K3 was at %0.3f ns (walk start origin + %0d, queue write origin + %0d)",
                         what, link_name(link), $realtime, k3_last, walk - origin,
                         queue_last - origin));
      return;
    end
    if (rise < k3_first || rise > k3_last) begin
      if (spread == 0)
        sb.error($sformatf("%s: %s_cut_valid rose with the %s_clk edge at %0.3f ns, %0d %s_clk edges after the queue write at core_clk edge origin + %0d (%0.3f ns), where K3 is the edge at %0.3f ns (walk start origin + %0d, SP start register origin + %0d)",
                           what, link_name(link), link_name(link), rise,
                           link_edges_between(link, queue_time, rise), link_name(link),
                           queue_first - origin, queue_time, k3_first, walk - origin,
                           queue_first - SP_QUEUE_EDGES - origin));
      else
        sb.error($sformatf("%s: %s_cut_valid rose with the %s_clk edge at %0.3f ns, outside K3 of the queue writes from origin + %0d to origin + %0d (%0.3f to %0.3f ns)",
                           what, link_name(link), link_name(link), rise, queue_first - origin,
                           queue_last - origin, k3_first, k3_last));
      return;
    end
    if (shown != word)
      sb.error($sformatf("%s: first command after the origin is %s, expected %s", what,
                         cut_text(shown), cut_text(word)));
  endtask

  function automatic bit sp_covered(int link, int kind);
    for (int bin = 0; bin < core_phase_count(link); bin++)
      if (sp_phase_events[link][kind][bin] == 0)
        return 0;
    return 1;
  endfunction

  // Table writes of entry 1's wake time, alternately 150 us later and back,
  // and changes of its valid bit, with the far SP of entry 0 behind it
  task automatic sp_descriptor_changes(int link);
    logic [31:0]  wake;
    logic [127:0] word;
    longint       origin;
    longint       limit;
    bit           cleared;
    string        what;

    wake = 32'(sb.tsf_mid(link, $realtime)) + 32'd20_000;
    schedule_entry(link, 1, wake, 0, 100);
    wait_core(400);
    cleared = 0;
    for (int index = 0; index < SP_REPEAT || (!sp_covered(link, 0) && index < 2 * SP_REPEAT);
         index++) begin
      case (index % 3)
        0: begin
          limit = (index / 3) % 2 == 0 ? 150 : 350;
          wake  = (index / 3) % 2 == 0 ? wake + 32'd150 : wake - 32'd150;
          word  = desc_sched_write(link, 2, sched_word0(wake, 16'd0, 16'd100));
          what  = $sformatf("%s table write %0d", link_name(link), index);
        end
        1: begin
          limit = 250;
          word  = desc_sched_enable(link, 1, 0);
          what  = $sformatf("%s valid bit cleared %0d", link_name(link), index);
        end
        default: begin
          limit = 250;
          word  = desc_sched_enable(link, 1, 1);
          what  = $sformatf("%s valid bit set %0d", link_name(link), index);
        end
      endcase
      cleared = index % 3 == 1;
      sp_open_ampdu(link, limit);
      sp_align(index % 5);
      sp_send_desc(word, origin);
      sp_check(link, 0, what, origin, 1, 0, 0, sp_expected(link, what));
      sp_close_ampdu(link);
    end
    if (cleared) begin
      send_desc(desc_sched_enable(link, 1, 1));
      wait_core(400);
    end
  endtask

  // Entry 63 ahead of entry 1, so the walk drains up to three edges later
  task automatic sp_high_entry_changes(int link);
    logic [31:0] wake;
    longint      origin;
    longint      limit;
    string       what;

    wake = sb.cut_sp_start[link] - 32'd1000;
    schedule_entry(link, 63, wake, 0, 100);
    wait_core(400);
    for (int index = 0; index < 4; index++) begin
      limit = index % 2 == 0 ? 150 : 350;
      wake  = index % 2 == 0 ? wake + 32'd150 : wake - 32'd150;
      what  = $sformatf("%s entry 63 write %0d", link_name(link), index);
      sp_open_ampdu(link, limit);
      sp_align(2 * index);
      sp_send_desc(desc_sched_write(link, 126, sched_word0(wake, 16'd0, 16'd100)), origin);
      sp_check(link, 3, what, origin, 1, 0, SP_HIGH_EDGES, sp_expected(link, what));
      sp_close_ampdu(link);
    end
    send_desc(desc_sched_enable(link, 63, 0));
    wait_core(400);
  endtask

  // Loads just past the end of the SP in force, so each entry that repeats
  // is written back once
  task automatic sp_load_change(int link, int index, int writebacks, int interval, bit awake);
    logic [31:0] start;
    logic [31:0] value;
    longint      limit;
    string       what;

    limit = 100 * (index % 5) - 50;
    start = sb.cut_sp_start[link];
    value = start + 32'd107 + 32'(index);
    what  = $sformatf("%s TSF load %0d, %0d written back", link_name(link), index, writebacks);
    sp_open_ampdu(link, limit);
    reg_write(link_reg(link, REG_TSF_LO), value);
    if (awake)
      sp_keep_awake();
    sp_align(2 * (index % 5));
    reg_write(link_reg(link, REG_TSF_HI), 32'd0);
    sp_tsf_edge[link]  = sp_bvalid_edge + 1;
    sp_tsf_value[link] = longint'(value);
    sb.set_cut_sp(link, 1, start + 32'(interval), '0);
    sp_check(link, 1, what, sp_tsf_edge[link], 1, writebacks, 0, sp_expected(link, what));
    sp_close_ampdu(link);
    tsf_calibrate(link);
  endtask

  task automatic sp_load_changes(int link);
    logic [31:0] wake;
    int          index;

    wake = 32'(sb.tsf_mid(link, $realtime)) + 32'd1000;
    schedule_entry(link, 1, wake, 5000, 100);
    wait_core(400);
    index = 0;
    while (index < SP_REPEAT || ((!sp_covered(link, 1) || sp_gate_events[link][1][0] == 0 ||
                                  sp_gate_events[link][1][1] == 0) && index < 2 * SP_REPEAT)) begin
      sp_load_change(link, index, 1, 5000, (index / 5) % 2);
      index++;
    end

    // Entries 2 to 60 copy entry 1, and all 60 are written back
    wake = sb.cut_sp_start[link];
    for (int entry = 2; entry <= 60; entry++) begin
      desc_queue.push_back(desc_sched_write(link, 2 * entry, sched_word0(wake, 16'd5000, 16'd100)));
      desc_queue.push_back(desc_sched_write(link, 2 * entry + 1, '0));
      desc_queue.push_back(desc_sched_enable(link, entry, 1));
    end
    wait_desc_done();
    wait_core(400);
    for (int repeat_index = 0; repeat_index < 2; repeat_index++)
      sp_load_change(link, index + repeat_index, 60, 5000, repeat_index);
    for (int entry = 2; entry <= 60; entry++)
      desc_queue.push_back(desc_sched_enable(link, entry, 0));
    wait_desc_done();
    wait_core(400);
  endtask

  // The TSF reaches the end of each SP of entry 1 on an edge counted from the
  // last load. At TSF_PRESCALE 2 the interval of 301 us is 602 core cycles,
  // not a multiple of the five-cycle pattern of core_clk against the link
  // clocks, so successive ends step through the phases.
  task automatic sp_end_changes(int link);
    logic [31:0] wake;
    logic [31:0] start;
    longint      tsf_now;
    longint      finish;
    longint      reached;
    longint      limit;
    int          prescale;
    string       what;

    prescale = sb.prescale_effective();
    tsf_now  = sp_tsf_value[link] + (core_cycles - sp_tsf_edge[link]) / prescale;
    wake     = 32'(tsf_now + 800);
    schedule_entry(link, 1, wake, SP_END_INTERVAL, 50);
    wait_core(400);
    for (int index = 0; index < SP_REPEAT || ((!sp_covered(link, 2) ||
                                               sp_gate_events[link][2][0] == 0 ||
                                               sp_gate_events[link][2][1] == 0) &&
                                              index < 2 * SP_REPEAT); index++) begin
      start   = wake + 32'(SP_END_INTERVAL * index);
      finish  = longint'(start) + 50;
      reached = sp_tsf_edge[link] + (finish - sp_tsf_value[link]) * prescale;
      limit   = 100 * (index % 5) - 50;
      what    = $sformatf("%s SP end %0d", link_name(link), index);
      if (sb.cut_sp_start[link] != start) begin
        sb.error($sformatf("%s: SP start %0d in the model, expected %0d", what,
                           sb.cut_sp_start[link], start));
        return;
      end
      sp_open_ampdu(link, limit);
      if (core_cycles > reached - 40) begin
        sb.error($sformatf("%s: A-MPDU open only %0d core cycles before the SP end", what,
                           reached - core_cycles));
        return;
      end
      if (index % 2 == 1) begin
        sp_wait_edge(reached - 21);
        #(core_period / 4);
        sp_keep_awake();
      end
      sp_wait_edge(reached);
      sb.set_cut_sp(link, 1, start + 32'(SP_END_INTERVAL), '0);
      sp_check(link, 2, what, reached, 2, 1, 0, sp_expected(link, what));
      sp_close_ampdu(link);
    end
    send_desc(desc_sched_enable(link, 1, 0));
    wait_core(400);
  endtask

  task automatic trunc_sp_latency();
    int    phases;
    int    events;
    int    edges_min;
    int    edges_max;
    string text;

    reg_write(REG_GATE_HOLD, 64);
    for (int link = 0; link < LINKS; link++) begin
      link_rises[link].delete();
      cut_sample_times[link].delete();
      cut_samples[link].delete();
      sb.cut_strict[link]          = 1;
      channel[link].cut_ready_mode = 1;
      sp_min_ns[link]              = 0.0;
      sp_max_ns[link]              = 0.0;
      for (int kind = 0; kind < SP_KINDS; kind++) begin
        sp_events[link][kind]         = 0;
        sp_min_edges[link][kind]      = 0;
        sp_max_edges[link][kind]      = 0;
        sp_gate_events[link][kind][0] = 0;
        sp_gate_events[link][kind][1] = 0;
        for (int bin = 0; bin < PHASE_BINS; bin++)
          sp_phase_events[link][kind][bin] = 0;
      end
    end

    history_run  = 1;
    sp_watch_run = 1;
    fork
      sp_core_watch();
      link_history(0);
      link_history(1);
      link_history(2);
    join_none
    for (int link = 0; link < LINKS; link++) begin
      sp_descriptor_changes(link);
      sp_high_entry_changes(link);
      sp_load_changes(link);
      sp_end_changes(link);
      sp_edge_time.delete();
      sp_ready_at.delete();
    end
    history_run  = 0;
    sp_watch_run = 0;
    reg_write(REG_GATE_HOLD, 16);
    drain();
    check_drained();

    // Events checked, phases of the queue write and gate states met
    for (int link = 0; link < LINKS; link++) begin
      phases    = core_phase_count(link);
      events    = 0;
      edges_min = 0;
      edges_max = 0;
      for (int kind = 0; kind < SP_KINDS; kind++) begin
        text = "";
        for (int bin = 0; bin < phases && kind < 3; bin++)
          text = {text, $sformatf(" %0d", sp_phase_events[link][kind][bin])};
        $display("INFO %s SP start by %s: %0d events, queue write %0d to %0d core_clk edges after the origin, shared region clocked %0d gated %0d%s%s",
                 link_name(link), sp_kind_name(kind), sp_events[link][kind],
                 sp_min_edges[link][kind], sp_max_edges[link][kind],
                 sp_gate_events[link][kind][0], sp_gate_events[link][kind][1],
                 kind < 3 ? ", phases" : ", bound only", text);
        if (kind < 3 && !sp_covered(link, kind))
          sb.error($sformatf("%s: SP start by %s checked at fewer than %0d phases of core_clk",
                             link_name(link), sp_kind_name(kind), phases));
        if ((kind == 1 || kind == 2) &&
            (sp_gate_events[link][kind][0] == 0 || sp_gate_events[link][kind][1] == 0))
          sb.error($sformatf("%s: SP start by %s not checked with the shared region both clocked and gated",
                             link_name(link), sp_kind_name(kind)));
        if (kind < 3 && sp_events[link][kind] > 0) begin
          if (events == 0 || sp_min_edges[link][kind] < edges_min)
            edges_min = sp_min_edges[link][kind];
          if (sp_max_edges[link][kind] > edges_max)
            edges_max = sp_max_edges[link][kind];
        end
        events += sp_events[link][kind];
      end
      $display("FIGURE %s_sp_cut_events %0d", link_name(link), events);
      $display("FIGURE %s_sp_cut_core_edges_min %0d", link_name(link), edges_min);
      $display("FIGURE %s_sp_cut_core_edges_max %0d", link_name(link), edges_max);
      $display("FIGURE %s_sp_cut_min_ns %0.4f", link_name(link), sp_min_ns[link]);
      $display("FIGURE %s_sp_cut_max_ns %0.4f", link_name(link), sp_max_ns[link]);
      if (sp_events[link][0] < SP_REPEAT || sp_events[link][1] < SP_REPEAT + 2 ||
          sp_events[link][2] < SP_REPEAT || sp_events[link][3] < 4)
        sb.error($sformatf("%s: SP start changes checked %0d, %0d, %0d and %0d times, expected at least %0d, %0d, %0d and 4",
                           link_name(link), sp_events[link][0], sp_events[link][1],
                           sp_events[link][2], sp_events[link][3], SP_REPEAT, SP_REPEAT + 2,
                           SP_REPEAT));
    end
    check_counters();
  endtask

  // Cut port watch
  bit     cut_watch_run = 0;
  longint cut_watch_cycles[LINKS];
  bit     count_seen[LINKS][WINDOW + 1];
  bit     no_cut_seen[LINKS];

  function automatic void cut_watch_cover(int link, logic [15:0] word);
    if (word[7])
      no_cut_seen[link] = 1;
    else if (word[6:0] <= WINDOW)
      count_seen[link][word[6:0]] = 1;
  endfunction

  // The port carries commands, not the cut register, so a command on the
  // pins must be the next value due, in order, and with none due the value
  // last taken must still be the cut of the open A-MPDU.
  task automatic cut_watch(int link);
    logic [15:0] shown;
    logic [15:0] expected;
    while (cut_watch_run) begin
      link_negedge(link);
      cut_watch_cycles[link]++;

      if (link_cut_valid(link)) begin
        shown = link_cut_data(link);
        if (sb.cut_expected[link].size() == 0) begin
          sb.error($sformatf("%s link cycle %0d: port presents %s with no change due",
                             link_name(link), cut_watch_cycles[link], cut_text(shown)));
        end else begin
          expected = sb.cut_expected[link][0].word;
          if (shown != expected)
            sb.error($sformatf("%s link cycle %0d: port presents %s, the cut rule gives %s",
                               link_name(link), cut_watch_cycles[link], cut_text(shown),
                               cut_text(expected)));
          else
            cut_watch_cover(link, shown);
        end
      end else if (sb.cut_expected[link].size() == 0 && sb.ampdu_writes[link] > 0) begin
        expected = {4'd0, sb.ampdu_tag[link],
                    sb.ampdu_open[link] ? sb.cut_value(link) : sb.ampdu_cut[link]};
        if (channel[link].last_cut != expected)
          sb.error($sformatf("%s link cycle %0d: port last gave %s, the cut rule gives %s",
                             link_name(link), cut_watch_cycles[link],
                             cut_text(channel[link].last_cut), cut_text(expected)));
        else
          cut_watch_cover(link, expected);
      end
    end
  endtask

  task automatic wait_cut_delivered(int link, int limit_cycles = 4000);
    longint start;
    start = core_cycles;
    while (sb.cut_expected[link].size() > 0) begin
      link_negedge(link);
      if (core_cycles - start > limit_cycles) begin
        sb.error($sformatf("%s cut command %s not delivered after %0d cycles", link_name(link),
                           cut_text(sb.cut_expected[link][0].word), limit_cycles));
        return;
      end
    end
  endtask

  // A target is 4 x count + kind. Kinds 0 and 1 put the limit on the end
  // offset of MPDU count-1 and one below that of MPDU count, so the cut is
  // count with no-cut clear. Kinds 2 and 3 put it on the latest end offset
  // and beyond it, so nothing is cut.
  function automatic longint target_limit(int target, int_queue_t offsets, int received);
    int count;
    count = target / 4;
    case (target % 4)
      0:       return count == 0 ? -1 : longint'(offsets[count - 1]);
      1:       return longint'(offsets[count]) - 1;
      2:       return longint'(offsets[received - 1]);
      default: return longint'(offsets[received - 1]) + 1000;
    endcase
  endfunction

  function automatic bit target_ready(int target, int received);
    if (target % 4 >= 2)
      return received > 0;
    return received > target / 4;
  endfunction

  // Three A-MPDUs of 40 MPDUs on one link. Bursts of MPDU events alternate
  // with moves of the SP start, until the limit has been placed on both
  // sides of every slot boundary of the window.
  task automatic every_cycle_link(int link);
    int          targets[$];
    int          pick;
    int          flow;
    int          tag;
    int          received;
    int          burst;
    int          moves;
    int          sent;
    longint      limit;
    longint      next_limit;
    logic [31:0] sp_start;
    int_queue_t  offsets;

    for (int count = 0; count <= WINDOW; count++) begin
      targets.push_back(4 * count);
      targets.push_back(4 * count + 1);
    end
    targets.push_back(2);
    targets.push_back(3);
    targets.shuffle();

    // Nearer SP on entry 1
    sp_start = sb.cut_sp_start[link] - 32'd200_000;
    schedule_entry(link, 1, sp_start, 0, 100);
    wait_core(400);

    for (int ampdu = 0; ampdu < 3; ampdu++) begin
      flow     = 24 + ampdu;
      tag      = take_tag(link);
      offsets  = make_offsets(40, $urandom_range(20, 80), 1, 30);
      limit    = longint'($urandom_range(0, offsets[39] + 40)) - 20;
      received = 0;
      moves    = (targets.size() + 2 - ampdu) / (3 - ampdu);
      channel[link].mpdu_queue.push_back(event_start(tag, flow, next_sn[link][flow],
                                                     ppdu_for_limit(link, limit)));
      next_sn[link][flow] = (next_sn[link][flow] + offsets.size()) % 4096;

      while (received < offsets.size() || (moves > 0 && targets.size() > 0)) begin
        // MPDU burst
        if (received < offsets.size()) begin
          burst = $urandom_range(1, 8);
          if (burst > offsets.size() - received)
            burst = offsets.size() - received;
          channel[link].mpdu_gap = $urandom_range(4, 10);
          for (int index = received; index < received + burst; index++)
            channel[link].mpdu_queue.push_back(event_mpdu(16'(offsets[index])));
          received += burst;
          wait_mpdu_done(link);
          wait_cut_delivered(link);
        end

        // SP start move
        pick = -1;
        foreach (targets[index])
          if (target_ready(targets[index], received)) begin
            pick = index;
            break;
          end
        if (pick >= 0) begin
          next_limit = target_limit(targets[pick], offsets, received);
          targets.delete(pick);
          moves--;
        end else begin
          next_limit = longint'($urandom_range(0, offsets[received - 1] + 20)) - 5;
        end
        sp_start += 32'(next_limit - limit);
        limit     = next_limit;
        desc_queue.push_back(desc_sched_write(link, 2, sched_word0(sp_start, 16'd0, 16'd100)));
        wait_desc_done();
        wait_core(400);
        wait_cut_delivered(link);
      end

      // END with the MPDUs that the last cut allows
      sent = sb.ampdu_cut[link][7] ? offsets.size() : int'(sb.ampdu_cut[link][6:0]);
      channel[link].mpdu_queue.push_back(event_end(sent));
      wait_mpdu_done(link);
      wait_cut_delivered(link);
    end

    channel[link].mpdu_gap = 0;
    send_desc(desc_sched_enable(link, 1, 0));
    wait_core(400);
    wait_cut_delivered(link);
    if (targets.size() > 0)
      sb.error($sformatf("%s: %0d limit placements never made", link_name(link),
                         targets.size()));
  endtask

  task automatic trunc_every_cycle();
    longint commands[LINKS];

    for (int link = 0; link < LINKS; link++) begin
      sb.cut_strict[link]          = 1;
      channel[link].cut_ready_mode = 2;
      cut_watch_cycles[link]       = 0;
      no_cut_seen[link]            = 0;
      commands[link]               = channel[link].cut_accepted;
      for (int count = 0; count <= WINDOW; count++)
        count_seen[link][count] = 0;
    end

    cut_watch_run = 1;
    fork
      cut_watch(0);
      cut_watch(1);
      cut_watch(2);
    join_none
    fork
      every_cycle_link(0);
      every_cycle_link(1);
      every_cycle_link(2);
    join
    cut_watch_run = 0;

    // Window covered
    for (int link = 0; link < LINKS; link++) begin
      channel[link].cut_ready_mode = 1;
      for (int count = 0; count <= WINDOW; count++)
        if (!count_seen[link][count])
          sb.error($sformatf("%s: count %0d with no-cut clear was never compared",
                             link_name(link), count));
      if (!no_cut_seen[link])
        sb.error($sformatf("%s: no-cut was never compared", link_name(link)));
      $display("INFO %s cut port compared in %0d link cycles, %0d commands",
               link_name(link), cut_watch_cycles[link],
               channel[link].cut_accepted - commands[link]);
    end

    drain();
    check_drained();
    check_counters();
  endtask

  // ==========================================================================
  // Cut limit range
  // ==========================================================================

  task automatic cut_limit_ampdu(int link, int tag, logic [23:0] ppdu, logic [15:0] word,
                                 string what);
    int_queue_t offsets;
    offsets = even_offsets(4, 500, 500);
    slow_ampdu(link, 1, tag, ppdu, offsets, offsets.size());
    expect_last_cut(link, word, what);
  endtask

  // The entry is written while the TSF stands still, so the SP start is the
  // same in the engine and in the scoreboard
  task automatic cut_limit_sp(int link, logic [31:0] wake);
    schedule_entry(link, 1, wake, 0, 100);
    wait_core(400);
  endtask

  task automatic test_cut_limit();
    logic [31:0] base;

    set_prescale(800);
    sb.cut_strict[0] = 1;

    // SP 2^23 + 5000 us ahead, last MPDU ends 2000 us after the PPDU start
    sb.begin_case("cut_limit/half_range");
    tsf_load(0, 100);
    cut_limit_sp(0, 32'd100 + 32'h0080_0000 + 32'd5000);
    cut_limit_ampdu(0, 5, 24'd100, 16'h0584, "SP 2^23 + 5000 us ahead");
    drain();
    check_drained();
    sb.end_case();

    // SP 2^24 + 1000 us ahead, which TSF[23:0] alone places 1000 us ahead
    sb.begin_case("cut_limit/full_range");
    tsf_load(0, 200);
    cut_limit_sp(0, 32'd200 + 32'h0100_0000 + 32'd1000);
    cut_limit_ampdu(0, 6, 24'd200, cut_word(6, 1, 4), "SP 2^24 + 1000 us ahead");
    drain();
    check_drained();
    sb.end_case();

    // TSF[23:0] wraps between the PPDU start and an SP that starts 1 us after
    // the last MPDU and its BlockAck, then 1 us before
    sb.begin_case("cut_limit/low_word_wrap");
    base = 32'h0AFF_FE00;
    tsf_load(0, 64'(base));
    cut_limit_sp(0, base + 32'd2048 + 32'd1);
    cut_limit_ampdu(0, 7, base[23:0], cut_word(7, 1, 4), "SP 1 us past the A-MPDU");
    cut_limit_sp(0, base + 32'd2048 - 32'd1);
    cut_limit_ampdu(0, 8, base[23:0], cut_word(8, 0, 3), "SP 1 us short of the A-MPDU");
    drain();
    check_drained();
    sb.end_case();

    // As before with the TSF running at 1 us a cycle, so that its own low word
    // wraps between the PPDU start and the A-MPDU's events
    sb.begin_case("cut_limit/running_wrap");
    set_prescale(1);
    base = 32'h0AFF_FF80;
    tsf_load(0, 64'(base) - 64'd640);
    schedule_entry(0, 1, base + 32'd2048 + 32'd1, 0, 100);
    wait_tsf(0, base + 32'd128 + 32'd16);
    cut_limit_ampdu(0, 9, base[23:0], cut_word(9, 1, 4), "TSF past its low-word wrap");
    send_desc(desc_sched_enable(0, 1, 0));
    wait_core(400);
    drain();
    check_drained();
    check_counters();
    sb.end_case();
  endtask

  // ==========================================================================
  // Reconciliation
  // ==========================================================================

  // A-MPDU with every MPDU sent, waited on until its END is taken
  task automatic mark_ampdu(int link, int flow, int total, int sent);
    queue_ampdu(link, flow, next_sn[link][flow], take_tag(link),
                ppdu_for_limit(link, 500000), even_offsets(total, 100, 10), sent, 1);
    next_sn[link][flow] = (next_sn[link][flow] + total) % 4096;
    wait_mpdu_done(link);
  endtask

  function automatic logic [255:0] first_ones(int count);
    logic [255:0] bitmap;
    bitmap = '0;
    for (int index = 0; index < count; index++)
      bitmap[index] = 1'b1;
    return bitmap;
  endfunction

  task automatic test_recon();
    int           sn;

    common_setup();

    sb.begin_case("recon/ba_nothing_outstanding");
    for (int link = 0; link < LINKS; link++) begin
      queue_blockack(link, 30, 100, '0);
      queue_blockack(link, 31, 4000, random_bitmap(50));
    end
    sn = next_sn[0][32];
    mark_ampdu(0, 32, 16, 16);
    queue_blockack(0, 32, sn, first_ones(16));
    queue_blockack(0, 32, sn + 16, '0);
    drain();
    check_drained();
    check_counters();
    sb.end_case();

    sb.begin_case("recon/back_to_back_flow");
    for (int link = 0; link < LINKS; link++) begin
      int first;
      int second;
      first = next_sn[link][33];
      mark_ampdu(link, 33, 40, 40);
      second = next_sn[link][34];
      mark_ampdu(link, 34, 30, 30);
      channel[link].ba_hold = 1;
      queue_blockack(link, 33, first, first_ones(20));
      queue_blockack(link, 33, first, '0);
      queue_blockack(link, 34, second, random_bitmap(50));
      queue_blockack(link, 33, first + 40, '0);
      queue_blockack(link, 34, second, '0);
      queue_blockack(link, 34, second + 30, '0);
      channel[link].ba_hold = 0;
    end
    drain();
    check_drained();
    sb.end_case();

    sb.begin_case("recon/ba_against_mark");
    recon_ba_against_mark();
    sb.end_case();

    sb.begin_case("recon/three_links");
    recon_three_links();
    sb.end_case();

    sb.begin_case("recon/full_cut");
    for (int link = 0; link < LINKS; link++) begin
      sn = next_sn[link][36];
      queue_ampdu(link, 36, sn, take_tag(link), ppdu_for_limit(link, 50),
                  even_offsets(12, 100, 10), 0, 1);
      next_sn[link][36] = (sn + 12) % 4096;
      wait_mpdu_done(link);
      wait_core(100);
      queue_blockack(link, 36, sn, '0);
      queue_blockack(link, 36, sn + 12, '0);
    end
    drain();
    check_drained();
    sb.end_case();

    sb.begin_case("recon/flow_reuse");
    setup_flow(1, 9, 1000);
    mark_ampdu(1, 9, 48, 48);
    wait_core(100);
    send_desc(desc_flow_teardown(1, 9));
    wait_core(50);
    setup_flow(1, 9, 0);
    wait_core(50);
    mark_ampdu(1, 9, 16, 12);
    queue_blockack(1, 9, 0, first_ones(6) | (256'b1 << 9));
    drain();
    check_drained();
    check_counters();
    sb.end_case();

    sb.begin_case("recon/ssn_behind_window");
    setup_flow(2, 37, 500);
    mark_ampdu(2, 37, 10, 10);
    queue_blockack(2, 37, 500, first_ones(2));
    drain(100);
    mark_ampdu(2, 37, 10, 10);
    queue_blockack(2, 37, 495, '0);
    queue_blockack(2, 37, 500 - 2048, '0);
    drain(100);
    queue_blockack(2, 37, 512, first_ones(4));
    drain();
    check_drained();
    check_counters();
    sb.end_case();

    // Records cut short or running long are dropped up to their last beat
    sb.begin_case("recon/malformed_records");
    for (int link = 0; link < LINKS; link++) begin
      sn = next_sn[link][39];
      mark_ampdu(link, 39, 12, 12);
      channel[link].ba_queue.push_back({1'b1, ba_header(39, sn)});
      channel[link].ba_queue.push_back({1'b0, ba_header(39, sn)});
      channel[link].ba_queue.push_back({1'b0, 64'h0});
      channel[link].ba_queue.push_back({1'b1, 64'h0});
      for (int beat = 0; beat < 5; beat++)
        channel[link].ba_queue.push_back({1'b0, beat == 0 ? ba_header(39, sn) : 64'h0});
      channel[link].ba_queue.push_back({1'b0, 64'h0});
      channel[link].ba_queue.push_back({1'b1, 64'h0});
      queue_blockack(link, 39, sn, first_ones(6));
    end
    drain();
    check_drained();
    check_counters();
    for (int link = 0; link < LINKS; link++)
      resync_records(link);
    sb.end_case();

    // A MARK over a whole row, answered by one BlockAck
    sb.begin_case("recon/full_row");
    for (int link = 0; link < LINKS; link++) begin
      setup_flow(link, 45, 100 * (link + 1));
      wait_core(40);
      sn = next_sn[link][45];
      queue_ampdu(link, 45, sn, take_tag(link), ppdu_for_limit(link, 500000),
                  even_offsets(256, 10, 1), 256, 1);
      next_sn[link][45] = (sn + 256) % 4096;
      wait_mpdu_done(link);
      queue_blockack(link, 45, sn, random_bitmap(90));
    end
    drain();
    check_drained();
    check_counters();
    sb.end_case();

    sb.begin_case("recon/sent_above_total");
    mark_ampdu(0, 38, 6, 200);
    queue_blockack(0, 38, next_sn[0][38] - 6, '0);
    drain();
    check_drained();
    check_counters();
    sb.end_case();

    sb.begin_case("recon/mixed_flows");
    retry_ready_mode = 2;
    run_traffic(40, 64, 0, 4);
    retry_ready_mode = 1;
    drain();
    check_drained();
    check_counters();
    sb.end_case();

    sb.begin_case("recon/after_core_reset");
    core_reset_pulse(0);
    common_setup();
    for (int link = 0; link < LINKS; link++) begin
      sn = next_sn[link][3];
      mark_ampdu(link, 3, 20, 15);
      queue_blockack(link, 3, sn, random_bitmap(60));
    end
    drain();
    check_drained();
    check_counters();
    sb.end_case();

    sb.begin_case("recon/window_every_flow");
    recon_window_every_flow();
    sb.end_case();

    sb.begin_case("recon/link_rotation");
    recon_link_rotation();
    sb.end_case();

    sb.begin_case("recon/oldest_ba_first");
    recon_oldest_ba_first();
    sb.end_case();
  endtask

  task automatic wait_setups(longint target, int limit_cycles = 20000);
    logic [31:0] value;
    longint      start;
    start = core_cycles;
    forever begin
      reg_read(REG_SETUP_COUNT, value);
      if (longint'(value) >= target)
        return;
      if (core_cycles - start > limit_cycles) begin
        sb.error($sformatf("SETUP_COUNT %0d, waiting for %0d", value, target));
        return;
      end
      wait_core(20);
    end
  endtask

  // Every flow of every link is set up far from SN 0, and its first A-MPDU
  // is answered with its second MPDU unacknowledged
  task automatic recon_window_every_flow();
    int sn[LINKS][FLOWS];
    for (int link = 0; link < LINKS; link++)
      for (int flow = 0; flow < FLOWS; flow++) begin
        sn[link][flow]      = 1024 + 16 * flow + 5 * link;
        next_sn[link][flow] = sn[link][flow];
        desc_queue.push_back(desc_flow_setup(link, flow, sn[link][flow]));
      end
    wait_desc_done();
    wait_setups(sb.global_low[SETUP_COUNT]);

    for (int link = 0; link < LINKS; link++)
      for (int flow = 0; flow < FLOWS; flow++) begin
        queue_ampdu(link, flow, sn[link][flow], take_tag(link), ppdu_for_limit(link, 500000),
                    even_offsets(3, 100, 10), 3, 1);
        next_sn[link][flow] = (sn[link][flow] + 3) % 4096;
      end
    for (int link = 0; link < LINKS; link++) begin
      wait_mpdu_done(link);
      for (int flow = 0; flow < FLOWS; flow++)
        queue_blockack(link, flow, sn[link][flow], 256'b101);
    end
    drain();
    check_drained();
    check_counters();
  endtask

  // The pipeline stops on a full retry pool with only lnk2 issuing. A
  // BlockAck then waits on lnk6 and on lnk5, and lnk2 still has MARKs queued.
  // As the credits come back one at a time, the arbiter must go on after lnk2
  // with lnk6, then lnk5, then lnk2.
  task automatic recon_link_rotation();
    int          sn[LINKS];
    logic [31:0] before_lnk6;
    logic [31:0] before_lnk5;
    logic [31:0] base_lnk6;
    logic [31:0] base_lnk5;
    logic [31:0] base_lnk2;
    logic [31:0] done_lnk6;
    logic [31:0] done_lnk5;
    logic [31:0] done_lnk2;
    longint      start;

    // lnk6 is set up last, so that the link held at the idle SETUP port
    // differs from the link that the arbiter serves last
    for (int link = LINKS - 1; link >= 0; link--)
      setup_flow(link, 56, 200 + link);
    wait_core(40);
    for (int link = 0; link < LINKS; link++) begin
      sn[link] = next_sn[link][56];
      mark_ampdu(link, 56, 8, 8);
    end
    drain(100);

    // Pipeline stopped by lnk2 alone
    retry_ready_mode = 0;
    for (int index = 0; index < 11; index++)
      mark_ampdu(2, 57 + index % 6, 48, 0);
    wait_core(300);
    reg_read(link_counter_reg(0, BA_COUNT), before_lnk6);
    reg_read(link_counter_reg(1, BA_COUNT), before_lnk5);

    for (int link = 0; link < LINKS; link++)
      queue_blockack(link, 56, sn[link], '0);
    for (int link = 0; link < LINKS; link++)
      wait_ba_done(link);
    wait_core(200);
    reg_read(link_counter_reg(0, BA_COUNT), base_lnk6);
    reg_read(link_counter_reg(1, BA_COUNT), base_lnk5);
    reg_read(link_counter_reg(2, MARK_COUNT), base_lnk2);
    if (base_lnk6 != before_lnk6 || base_lnk5 != before_lnk5)
      sb.error("BlockAck taken while the pipeline stood still, so the order shows nothing");
    if (longint'(base_lnk2) >= sb.link_low[2][MARK_COUNT])
      sb.error("no lnk2 MARK waiting at the stall, so the order shows nothing");

    // Counters are read in the reverse of the expected order. A later read
    // that shows no progress then proves that the earlier one was served first.
    retry_ready_mode = 1;
    start = core_cycles;
    forever begin
      reg_read(link_counter_reg(2, MARK_COUNT), done_lnk2);
      reg_read(link_counter_reg(1, BA_COUNT), done_lnk5);
      reg_read(link_counter_reg(0, BA_COUNT), done_lnk6);
      if (done_lnk2 != base_lnk2 && (done_lnk5 == base_lnk5 || done_lnk6 == base_lnk6)) begin
        sb.error("lnk2 served before lnk6 and lnk5 after it was served last");
        break;
      end
      if (done_lnk5 != base_lnk5 && done_lnk6 == base_lnk6) begin
        sb.error("lnk5 served before lnk6 after lnk2 was served last");
        break;
      end
      if (done_lnk2 != base_lnk2)
        break;
      if (core_cycles - start > 5000) begin
        sb.error($sformatf("BA_COUNT lnk6 %0d lnk5 %0d and lnk2 MARK_COUNT %0d unchanged after the stall",
                           done_lnk6, done_lnk5, done_lnk2));
        break;
      end
    end
    drain();
    check_drained();
    check_counters();
  endtask

  // Each link has its own wait count, so the race is run twice, each time
  // with the tie won by a different link. Stalled by lnk2, lnk6 must beat
  // lnk5. Stalled by lnk5, lnk2 must beat lnk6, which tests the lnk2 count.
  task automatic recon_oldest_ba_first();
    oldest_ba_race(2, 0, 1, 8, link_period[1]);
    oldest_ba_race(1, 2, 0, 4, core_period);
  endtask

  // BlockAcks of two links wait at ba_recon through a stall by the third,
  // the last beat of the behind link placed 0 to offsets - 1 steps after that
  // of the ahead link. Both wait counts hold at 7 long before the credits
  // come back, and the round-robin tie after the stalling link goes to the
  // ahead link in both races, so it must be served first at every offset.
  // The steps cover every residue of four core cycles, the period of a count
  // that wraps instead of holding (half cycles for lnk5).
  task automatic oldest_ba_race(int stall_link, int ahead, int behind, int offsets,
                                realtime step);
    int          sn[LINKS];
    logic [31:0] base_ahead;
    logic [31:0] base_behind;
    logic [31:0] done_ahead;
    logic [31:0] done_behind;
    longint      start;
    int          pair[2];

    pair = '{ahead, behind};
    for (int link = 0; link < LINKS; link++)
      setup_flow(link, 48, 300 + link);
    wait_core(40);

    for (int offset = 0; offset < offsets; offset++) begin
      foreach (pair[index]) begin
        sn[pair[index]] = next_sn[pair[index]][48];
        mark_ampdu(pair[index], 48, 8, 8);
      end
      drain(100);

      // Pipeline stopped by one link alone
      retry_ready_mode = 0;
      for (int index = 0; index < 11; index++)
        mark_ampdu(stall_link, 49 + index % 5, 48, 0);
      wait_core(300);
      reg_read(link_counter_reg(ahead, BA_COUNT), base_ahead);
      reg_read(link_counter_reg(behind, BA_COUNT), base_behind);

      foreach (pair[index]) begin
        channel[pair[index]].ba_hold = 1;
        queue_blockack(pair[index], 48, sn[pair[index]], '0);
      end
      link_negedge(ahead);
      fork
        begin
          #(5 * link_period[behind]);
          channel[ahead].ba_hold = 0;
        end
        begin
          #(5 * link_period[ahead] + offset * step);
          channel[behind].ba_hold = 0;
        end
      join
      foreach (pair[index])
        wait_ba_done(pair[index]);
      wait_core(200);
      reg_read(link_counter_reg(ahead, BA_COUNT), done_ahead);
      reg_read(link_counter_reg(behind, BA_COUNT), done_behind);
      if (done_ahead != base_ahead || done_behind != base_behind)
        sb.error("BlockAck taken while the pipeline stood still, so the order shows nothing");

      // Behind link read first, as in link_rotation
      retry_ready_mode = 1;
      start = core_cycles;
      forever begin
        reg_read(link_counter_reg(behind, BA_COUNT), done_behind);
        reg_read(link_counter_reg(ahead, BA_COUNT), done_ahead);
        if (done_behind != base_behind && done_ahead == base_ahead) begin
          sb.error($sformatf("%s BlockAck served ahead of %s after a %s stall at offset %0d",
                             link_name(behind), link_name(ahead), link_name(stall_link), offset));
          break;
        end
        if (done_ahead != base_ahead)
          break;
        if (core_cycles - start > 5000) begin
          sb.error($sformatf("BA_COUNT %s %0d %s %0d unchanged after the stall",
                             link_name(ahead), done_ahead, link_name(behind), done_behind));
          break;
        end
      end
      drain();
    end
    check_drained();
    check_counters();
  endtask

  // The BlockAck of an A-MPDU starts in the link cycle after its END is taken
  task automatic recon_ba_against_mark();
    for (int link = 0; link < LINKS; link++)
      for (int delay = 0; delay < 4; delay++) begin
        int sn;
        int flow;
        flow = 40 + delay;
        setup_flow(link, flow, 0);
        wait_core(30);
        sn = next_sn[link][flow];
        channel[link].ba_hold = 1;
        queue_blockack(link, flow, sn, random_bitmap(50));
        queue_ampdu(link, flow, sn, take_tag(link), ppdu_for_limit(link, 500000),
                    even_offsets(24, 100, 10), 20, 1);
        next_sn[link][flow] = (sn + 24) % 4096;
        wait_mpdu_done(link);
        wait_link(link, delay);
        channel[link].ba_hold = 0;
        wait_ba_done(link);
      end
    drain();
    check_drained();
  endtask

  // Last beats of the three links placed on nearly the same core cycle,
  // swept over a few cycles so that some coincide at the crossing outputs
  task automatic recon_three_links();
    int sn[LINKS];
    for (int shift = -4; shift <= 4; shift++) begin
      for (int link = 0; link < LINKS; link++) begin
        sn[link] = next_sn[link][35];
        mark_ampdu(link, 35, 16, 16);
      end
      wait_core(60);
      for (int link = 0; link < LINKS; link++) begin
        channel[link].ba_hold = 1;
        queue_blockack(link, 35, sn[link], random_bitmap(50));
      end
      link_negedge(2);
      fork
        channel[2].ba_hold = 0;
        begin
          #(5 * link_period[2] - 5 * link_period[1] + shift * core_period / 2);
          channel[1].ba_hold = 0;
        end
        begin
          #(5 * link_period[2] - 5 * link_period[0] - shift * core_period / 2);
          channel[0].ba_hold = 0;
        end
      join
      for (int link = 0; link < LINKS; link++)
        wait_ba_done(link);
      wait_core(40);
    end
    drain();
    check_drained();
    check_counters();
  endtask

  // ==========================================================================
  // MARK release
  // ==========================================================================

  bit          release_watch = 0;
  logic [19:0] release_seen[$];

  always @(posedge core_clk)
    if (release_watch && retry_valid && retry_ready)
      release_seen.push_back(retry_data[19:0]);

  task automatic expect_releases(int link, int flow, int_queue_t sns, string what);
    string seen;
    string expected;
    bit    same;
    same = release_seen.size() == sns.size();
    foreach (sns[index]) begin
      expected = {expected, $sformatf(" %0d", sns[index])};
      if (same && release_seen[index] != {2'(link), 6'(flow), 12'(sns[index])})
        same = 0;
    end
    foreach (release_seen[index])
      seen = {seen, $sformatf(" %0d", release_seen[index][11:0])};
    if (!same)
      sb.error($sformatf("%s: %s flow %0d retry SNs%s, expected%s", what, link_name(link), flow,
                         seen, expected));
    release_seen.delete();
  endtask

  task automatic test_mark_release();
    int_queue_t offsets;

    common_setup();
    offsets = even_offsets(4, 100, 10);
    release_watch = 1;

    // SN 2 sent again and SN 3 to 5 cut, then a BlockAck with no bit set
    sb.begin_case("mark_release/resent_then_cut");
    setup_flow(0, 20, 0);
    queue_ampdu(0, 20, 0, take_tag(0), ppdu_for_limit(0, 500000), offsets, 4, 1);
    queue_ampdu(0, 20, 2, take_tag(0), ppdu_for_limit(0, 500000), offsets, 1, 1);
    wait_mpdu_done(0);
    wait_core(100);
    queue_blockack(0, 20, 0, '0);
    drain();
    check_drained();
    expect_releases(0, 20, {3, 4, 5, 0, 1, 2}, "SN 3 outstanding when cut");
    sb.end_case();

    // Window away from 0, two outstanding SNs cut, a partial BlockAck
    sb.begin_case("mark_release/partial_blockack");
    setup_flow(1, 21, 100);
    queue_ampdu(1, 21, 100, take_tag(1), ppdu_for_limit(1, 500000),
                even_offsets(8, 100, 10), 8, 1);
    queue_ampdu(1, 21, 104, take_tag(1), ppdu_for_limit(1, 500000),
                even_offsets(6, 100, 10), 2, 1);
    wait_mpdu_done(1);
    wait_core(100);
    queue_blockack(1, 21, 100, first_ones(4) | (256'b1 << 5));
    drain();
    check_drained();
    expect_releases(1, 21, {106, 107, 108, 109, 104}, "SN 106 and 107 outstanding when cut");
    check_counters();
    sb.end_case();

    release_watch = 0;
  endtask

  // ==========================================================================
  // Retry queue
  // ==========================================================================

  task automatic wait_released(longint target, int limit_cycles = 20000);
    logic [31:0] value;
    longint      start;
    start = core_cycles;
    forever begin
      reg_read(REG_RELEASE_COUNT, value);
      if (longint'(value) >= target)
        return;
      if (core_cycles - start > limit_cycles) begin
        sb.error($sformatf("RELEASE_COUNT %0d, waiting for %0d", value, target));
        return;
      end
      wait_core(20);
    end
  endtask

  task automatic test_retry();
    logic [31:0] value;
    logic [31:0] sent;
    int          lists[$];
    int          sizes[$];

    common_setup();

    sb.begin_case("retry/list_order");
    retry_ready_mode = 2;
    for (int link = 0; link < LINKS; link++)
      for (int flow = 1; flow <= 3; flow++)
        mark_ampdu(link, flow, 20 + flow, 3);
    drain();
    check_drained();
    sb.end_case();

    sb.begin_case("retry/same_slot");
    retry_ready_mode = 1;
    mark_ampdu(0, 5, 48, 0);
    drain();
    mark_ampdu(1, 5, 30, 0);
    mark_ampdu(1, 5, 30, 0);
    drain();
    check_drained();
    check_counters();
    sb.end_case();

    sb.begin_case("retry/round_robin");
    retry_ready_mode = 0;
    lists = '{0 * FLOWS + 10, 0 * FLOWS + 11, 1 * FLOWS + 10, 1 * FLOWS + 12,
              2 * FLOWS + 10, 2 * FLOWS + 13};
    sizes = '{20, 25, 30, 22, 21, 27};
    foreach (lists[index])
      mark_ampdu(lists[index] / FLOWS, lists[index] % FLOWS, sizes[index], 0);
    reg_read(REG_RETRY_COUNT, sent);
    wait_released(sb.global_low[RELEASE_COUNT]);
    wait_core(100);
    sb.retry_log.delete();
    sb.retry_logging = 1;
    retry_ready_mode = 1;
    wait_retry_empty();
    sb.retry_logging = 0;
    retry_check_rotation(lists, 17);
    drain();
    check_drained();
    sb.end_case();

    sb.begin_case("retry/pool_full");
    retry_ready_mode = 0;
    for (int index = 0; index < 8; index++) begin
      int link;
      int flow;
      link = index % LINKS;
      flow = 14 + index;
      queue_ampdu(link, flow, next_sn[link][flow], take_tag(link), ppdu_for_limit(link, 500000),
                  even_offsets(48, 100, 10), 0, 1);
      next_sn[link][flow] = (next_sn[link][flow] + 48) % 4096;
    end
    wait_core(1400);
    reg_read(REG_RELEASE_COUNT, value);
    reg_read(REG_RETRY_COUNT, sent);
    if (longint'(value) - longint'(sent) < POOL || longint'(value) - longint'(sent) > POOL + 2)
      sb.error($sformatf("%0d descriptors held with the retry port stalled, expected %0d to %0d",
                         longint'(value) - longint'(sent), POOL, POOL + 2));
    retry_ready_mode = 2;
    drain();
    retry_ready_mode = 1;
    drain();
    check_drained();
    check_counters();
    sb.end_case();

    sb.begin_case("retry/teardown_flush");
    retry_teardown_flush();
    sb.end_case();

    sb.begin_case("retry/stall_mark_order");
    retry_stall_mark_order();
    sb.end_case();

    sb.begin_case("retry/stall_next_ampdu");
    retry_stall_next_ampdu();
    sb.end_case();

    sb.begin_case("retry/mark_backpressure");
    retry_mark_backpressure();
    sb.end_case();

    sb.begin_case("retry/tsf_stamp");
    retry_tsf_stamp();
    sb.end_case();
  endtask

  // The pipeline is stopped as in stall_mark_order, and every link then sends
  // short A-MPDUs back to back. The MARK queue fills, the next END waits in
  // the crossing, and the events behind it wait in the crossing and at the
  // port until the retry port opens.
  task automatic retry_mark_backpressure();
    int_queue_t offsets;
    retry_ready_mode = 0;
    for (int index = 0; index < 10; index++)
      mark_ampdu(1 + index % 2, 50 + index, 48, 0);
    wait_core(300);

    for (int link = 0; link < LINKS; link++)
      for (int index = 0; index < 8; index++) begin
        int flow;
        flow    = 36 + index;
        offsets = '{100 + 4 * index, 200 + 4 * index};
        queue_ampdu(link, flow, next_sn[link][flow], take_tag(link), ppdu_for_limit(link, 150),
                    offsets, 1, 1);
        next_sn[link][flow] = (next_sn[link][flow] + 2) % 4096;
      end
    wait_core(600);
    for (int link = 0; link < LINKS; link++)
      if (channel[link].mpdu_queue.size() == 0 && !link_mpdu_valid(link))
        sb.error($sformatf("%s took every event with the pipeline stopped", link_name(link)));

    retry_ready_mode = 1;
    drain();
    check_drained();
    check_counters();
  endtask

  // A TSF that stands still gives every descriptor the same stamp, exactly
  task automatic retry_tsf_stamp();
    logic [31:0] stamp[LINKS];
    logic [31:0] value;
    set_prescale(65535);
    for (int link = 0; link < LINKS; link++) begin
      stamp[link] = 32'hA5C3_0F00 + 32'h0111_0010 * link;
      tsf_load(link, {32'h0000_0007, stamp[link]});
      reg_expect(link_reg(link, REG_TSF_LO), stamp[link], "TSF_LO after load");
      sb.stamp_exact[link] = 1;
      sb.stamp_value[link] = stamp[link];
    end
    for (int link = 0; link < LINKS; link++)
      mark_ampdu(link, 47, 12, 4);
    drain();
    check_drained();

    for (int link = 0; link < LINKS; link++) begin
      sb.stamp_exact[link] = 0;
      reg_read(link_reg(link, REG_TSF_LO), value);
      if (value != stamp[link])
        sb.error($sformatf("%s TSF moved from %h to %h, so the stamps show nothing",
                           link_name(link), stamp[link], value));
    end
    set_prescale(2);
    check_counters();
  endtask

  // While every list is non-empty the port serves them in increasing index,
  // wrapping around. The first two descriptors of the burst sat in the
  // port's output buffer, taken while only the first lists were loaded.
  task automatic retry_check_rotation(int lists[$], int rounds);
    int order[$];
    int position;
    int skip;
    skip  = 2;
    order = lists;
    order.sort();
    if (sb.retry_log.size() < order.size() * rounds + skip) begin
      sb.error($sformatf("only %0d descriptors logged", sb.retry_log.size()));
      return;
    end
    position = -1;
    foreach (order[index])
      if (order[index] == sb.retry_log[skip])
        position = index;
    if (position < 0) begin
      sb.error($sformatf("descriptor from list %0d, not a loaded list", sb.retry_log[skip]));
      return;
    end
    for (int index = skip + 1; index < order.size() * rounds + skip; index++) begin
      position = (position + 1) % order.size();
      if (sb.retry_log[index] != order[position]) begin
        sb.error($sformatf("descriptor %0d of the burst from list %0d, round-robin expects list %0d",
                           index, sb.retry_log[index], order[position]));
        return;
      end
    end
  endtask

  task automatic retry_teardown_flush();
    logic [31:0] value;
    retry_ready_mode = 0;
    setup_flow(0, 20, 100);
    setup_flow(2, 21, 200);
    wait_core(40);
    mark_ampdu(0, 20, 40, 0);
    mark_ampdu(2, 21, 40, 0);
    mark_ampdu(0, 20, 20, 0);
    wait_released(sb.global_low[RELEASE_COUNT]);

    // The tear-down reaches the pipeline with the whole list still queued,
    // so only what already sat in the port's two-entry buffer may leave
    reg_read(REG_SETUP_COUNT, value);
    send_desc(desc_flow_teardown(0, 20));
    for (int attempt = 0; attempt < 50; attempt++) begin
      logic [31:0] count;
      reg_read(REG_SETUP_COUNT, count);
      if (count == value + 1)
        break;
      wait_core(10);
    end
    sb.limit_stale(0, 20, 2);
    retry_ready_mode = 2;
    wait_core(60);
    setup_flow(0, 20, 3000);
    wait_core(40);
    mark_ampdu(0, 20, 10, 2);
    retry_ready_mode = 1;
    drain();
    check_drained();
    check_counters();
  endtask

  // The pool and the release queue fill from lnk5 and lnk2 until the pipeline
  // stops. An A-MPDU of lnk6 then ends and its BlockAck follows while the
  // pipeline stands still.
  task automatic retry_stall_mark_order();
    int sn;
    retry_ready_mode = 0;
    for (int index = 0; index < 10; index++)
      mark_ampdu(1 + index % 2, 24 + index, 48, 0);
    wait_core(300);
    for (int round = 0; round < 2; round++) begin
      sn = next_sn[0][44 + round];
      mark_ampdu(0, 44 + round, 24, 20);
      queue_blockack(0, 44 + round, sn, random_bitmap(50));
      wait_ba_done(0);
    end
    wait_core(200);
    retry_ready_mode = 1;
    drain();
    check_drained();
    check_counters();
  endtask

  // The pipeline is stopped as in stall_mark_order. On every link one A-MPDU
  // of flow 46 ends, its BlockAck follows, and the next A-MPDU of the flow
  // ends behind that BlockAck, all while the pipeline stands still. The first
  // BlockAck has zero bits over the SNs of the second A-MPDU, which must stay
  // outstanding until their own BlockAck.
  task automatic retry_stall_next_ampdu();
    int           first[LINKS];
    int           second[LINKS];
    logic [31:0]  count_before[LINKS];
    logic [31:0]  value;
    logic [255:0] bitmap;

    retry_ready_mode = 0;
    for (int index = 0; index < 10; index++)
      mark_ampdu(1 + index % 2, 50 + index, 48, 0);
    wait_core(300);

    for (int link = 0; link < LINKS; link++) begin
      reg_read(link_counter_reg(link, BA_COUNT), count_before[link]);
      first[link] = next_sn[link][46];
      mark_ampdu(link, 46, 12, 12);
      bitmap = random_bitmap(60) & first_ones(12);
      bitmap[0] = 1'b0;
      queue_blockack(link, 46, first[link], bitmap);
      wait_ba_done(link);
      second[link] = next_sn[link][46];
      mark_ampdu(link, 46, 12, 9);
    end
    wait_core(300);

    // The first BlockAck must still be waiting, or the case shows nothing
    for (int link = 0; link < LINKS; link++) begin
      reg_read(link_counter_reg(link, BA_COUNT), value);
      if (value != count_before[link])
        sb.error($sformatf("%s BlockAck of SN %0d taken before the next END, BA_COUNT %0d to %0d",
                           link_name(link), first[link], count_before[link], value));
    end

    retry_ready_mode = 1;
    drain();
    check_drained();
    check_counters();

    for (int link = 0; link < LINKS; link++)
      queue_blockack(link, 46, second[link], random_bitmap(60) & first_ones(12));
    drain();
    check_drained();
    check_counters();
  endtask

  // ==========================================================================
  // Schedules and quiet elements
  // ==========================================================================

  task automatic read_sp(int link);
    logic [31:0] status;
    logic [31:0] start;
    realtime     issued;
    realtime     answered;
    realtime     unused;
    reg_read_timed(link_reg(link, REG_SP_STATUS), status, issued, unused);
    reg_read_timed(link_reg(link, REG_SP_START), start, unused, answered);
    sb.check_sp_read(link, status[0], start, issued, answered);
  endtask

  // The check waits until the expected element has stood still for the lag
  task automatic quiet_check_now(int link);
    for (int attempt = 0; attempt < 40; attempt++) begin
      if (sb.quiet_constant(link, sb.tsf_low(link, $realtime - sb.quiet_lag_cycles * core_period),
                            sb.tsf_high(link, $realtime)))
        break;
      wait_core(50);
    end
    sb.quiet_settled(link, quiet_valid_of(link), quiet_data_of(link), $realtime);
  endtask

  // TSF of a link as the bench knows it now
  function automatic logic [31:0] tsf_now(int link);
    return sb.tsf_mid(link, $realtime);
  endfunction

  task automatic wait_tsf(int link, logic [31:0] target);
    while ($signed(sb.tsf_mid(link, $realtime) - target) < 0)
      @(negedge core_clk);
  endtask

  task automatic test_sched_quiet();
    logic [31:0] base;
    logic [31:0] wake;
    longint      delivered;

    set_prescale(1);
    for (int link = 0; link < LINKS; link++) begin
      tsf_load(link, 64'd100000 * (link + 1));
      reg_write(link_reg(link, REG_BEACON_INT), 2);
      reg_write(link_reg(link, REG_NEXT_TBTT), tsf_now(link) + 3000);
      sb.quiet_check[link] = 1;
    end

    sb.begin_case("sched_quiet/no_sp");
    wait_core(500);
    for (int link = 0; link < LINKS; link++) begin
      read_sp(link);
      quiet_check_now(link);
    end
    sb.end_case();

    // A written entry counts only once enabled
    sb.begin_case("sched_quiet/table_write");
    base = tsf_now(0);
    wake = base + 8000;
    schedule_entry(0, 3, wake, 4096, 1500, 0);
    wait_core(400);
    read_sp(0);
    send_desc(desc_sched_enable(0, 3, 1));
    wait_core(400);
    read_sp(0);
    quiet_check_now(0);
    sb.end_case();

    // Beacons pass, the SP ends and its entry rolls over by the interval
    sb.begin_case("sched_quiet/beacons");
    wait_tsf(0, base + 5300);
    quiet_check_now(0);
    read_sp(0);
    wait_tsf(0, base + 7400);
    quiet_check_now(0);
    sb.end_case();

    sb.begin_case("sched_quiet/roll_over");
    wait_tsf(0, wake + 1500 + 400);
    read_sp(0);
    quiet_check_now(0);
    sb.end_case();

    // An before entry takes over, and gives way when disabled
    sb.begin_case("sched_quiet/enable_disable");
    schedule_entry(0, 5, tsf_now(0) + 1500, 3000, 300);
    wait_core(400);
    read_sp(0);
    quiet_check_now(0);
    send_desc(desc_sched_enable(0, 5, 0));
    wait_core(400);
    read_sp(0);
    quiet_check_now(0);
    sb.end_case();

    // An SP with interval 0 ends for good
    sb.begin_case("sched_quiet/one_sp");
    base = tsf_now(1);
    schedule_entry(1, 7, base + 1200, 0, 300);
    wait_core(400);
    read_sp(1);
    quiet_check_now(1);
    wait_tsf(1, base + 1500 + 400);
    read_sp(1);
    quiet_check_now(1);
    sb.end_case();

    // Elements that must not be offered
    sb.begin_case("sched_quiet/no_element");
    sched_quiet_no_element();
    sb.end_case();

    // Values replaced while quiet_ready is low, then taken once
    sb.begin_case("sched_quiet/pending_replaced");
    send_desc(desc_sched_enable(0, 3, 0));
    base = tsf_now(0);
    schedule_entry(0, 6, base + 20000, 0, 500);
    wait_core(400);
    quiet_check_now(0);
    quiet_ready_mode[0] = 0;
    base = tsf_now(0);
    for (int step = 0; step < 3; step++) begin
      reg_write(link_reg(0, REG_NEXT_TBTT), base + 3000 + 2500 * step);
      wait_core(100);
    end
    delivered = sb.quiet_delivered[0];
    quiet_ready_mode[0] = 1;
    wait_core(60);
    if (sb.quiet_delivered[0] != delivered + 1)
      sb.error($sformatf("%0d quiet elements delivered after the stall, expected 1",
                         sb.quiet_delivered[0] - delivered));
    quiet_check_now(0);
    sb.end_case();

    sb.begin_case("sched_quiet/host_vs_engine");
    sched_quiet_host_vs_engine();
    sb.end_case();

    // A TSF jump past several SPs: the entry is advanced until its SP lies
    // ahead
    sb.begin_case("sched_quiet/catch_up");
    sb.quiet_check[1] = 0;
    base = tsf_now(1);
    schedule_entry(1, 10, base + 2000, 300, 50);
    wait_core(400);
    read_sp(1);
    tsf_load(1, 64'(base) + 64'd5000);
    wait_core(2000);
    read_sp(1);
    send_desc(desc_sched_enable(1, 10, 0));
    wait_core(400);
    read_sp(1);
    sb.end_case();

    sb.begin_case("sched_quiet/period");
    base = tsf_now(2);
    reg_write(link_reg(2, REG_BEACON_INT), 1);
    reg_write(link_reg(2, REG_NEXT_TBTT), base + 1000);
    schedule_entry(2, 9, base + 6000, 3072, 500);
    wait_core(400);
    quiet_check_now(2);
    schedule_entry(2, 9, base + 6000, 3000, 500);
    wait_core(400);
    quiet_check_now(2);
    schedule_entry(2, 9, base + 6000, 0, 2500);
    wait_core(400);
    quiet_check_now(2);
    sb.end_case();

    sched_quiet_updates();
  endtask

  // Two writes back to back, the second delayed by a number of ctl_clk cycles
  task automatic reg_write_pair(logic [11:0] first_address, logic [31:0] first_data,
                                logic [11:0] second_address, logic [31:0] second_data, int gap);
    logic [1:0] response;
    reg_write(first_address, first_data);
    register_model_write(second_address, second_data, 4'hF);
    axil_write(second_address, second_data, 4'hF, response, gap, gap);
    if (response != RESP_OKAY)
      sb.error($sformatf("write of %h at %h answered %0d", second_data, second_address, response));
  endtask

  // One SP about 210 beacons of 1 TU ahead on every link. Each step moves the
  // next TBTT about 5,000 us ahead first, so that no TBTT passes while its
  // element is checked.
  task automatic sched_quiet_updates();
    logic [31:0] start[LINKS];
    longint      delivered;
    int          beacon;

    send_desc(desc_sched_enable(0, 6, 0));
    send_desc(desc_sched_enable(2, 9, 0));
    sb.quiet_check[1] = 1;
    for (int link = 0; link < LINKS; link++) begin
      start[link] = tsf_now(link) + 215000;
      reg_write(link_reg(link, REG_BEACON_INT), 1);
      reg_write(link_reg(link, REG_NEXT_TBTT), tsf_now(link) + 5000);
      schedule_entry(link, 12, start[link], 0, 500);
    end
    wait_core(400);

    // SP duration alone
    sb.begin_case("sched_quiet/duration_only");
    for (int link = 0; link < LINKS; link++) begin
      reg_write(link_reg(link, REG_NEXT_TBTT), tsf_now(link) + 5000);
      wait_core(100);
      quiet_check_now(link);
      schedule_entry(link, 12, start[link], 0, 2500);
      wait_core(400);
      quiet_check_now(link);
    end
    sb.end_case();

    // An SP interval that is no multiple of the beacon interval leaves the
    // element as it was
    sb.begin_case("sched_quiet/same_element");
    for (int link = 0; link < LINKS; link++) begin
      reg_write(link_reg(link, REG_NEXT_TBTT), tsf_now(link) + 5000);
      wait_core(400);
      quiet_check_now(link);
      delivered = sb.quiet_delivered[link];
      schedule_entry(link, 12, start[link], 3000, 2500);
      wait_core(400);
      if (sb.quiet_delivered[link] != delivered)
        sb.error($sformatf("%s quiet element offered %0d more time(s) with its value unchanged",
                           link_name(link), sb.quiet_delivered[link] - delivered));
      quiet_check_now(link);
    end
    sb.end_case();

    // A second NEXT_TBTT while the element of the first is being computed
    sb.begin_case("sched_quiet/tbtt_twice");
    for (int link = 0; link < LINKS; link++)
      for (int gap = 0; gap < 6; gap++) begin
        logic [31:0] first;
        first = tsf_now(link) + 5000;
        reg_write_pair(link_reg(link, REG_NEXT_TBTT), first,
                       link_reg(link, REG_NEXT_TBTT), first + 2500, gap);
        wait_core(400);
        quiet_check_now(link);
      end
    sb.end_case();

    // BEACON_INT changed while the element of a new TBTT is being computed
    sb.begin_case("sched_quiet/beacon_during_tbtt");
    for (int link = 0; link < LINKS; link++) begin
      beacon = 1;
      for (int gap = 0; gap < 6; gap++) begin
        beacon = 3 - beacon;
        reg_write_pair(link_reg(link, REG_NEXT_TBTT), tsf_now(link) + 5000,
                       link_reg(link, REG_BEACON_INT), beacon, gap);
        wait_core(400);
        quiet_check_now(link);
      end
    end
    sb.end_case();
  endtask

  task automatic sched_quiet_no_element();
    logic [31:0] base;

    // QUIET_CTRL[0] clear
    base = tsf_now(1);
    reg_write(link_reg(1, REG_NEXT_TBTT), base + 2000);
    schedule_entry(1, 8, base + 4000, 0, 400);
    wait_core(400);
    quiet_check_now(1);
    reg_write(link_reg(1, REG_QUIET_CTRL), 0);
    wait_core(400);
    quiet_check_now(1);

    // SP before the next TBTT
    reg_write(link_reg(1, REG_NEXT_TBTT), base + 6000);
    reg_write(link_reg(1, REG_QUIET_CTRL), 1);
    wait_core(400);
    quiet_check_now(1);

    // More than 255 beacons ahead, then exactly 255
    base = tsf_now(1);
    reg_write(link_reg(1, REG_BEACON_INT), 1);
    reg_write(link_reg(1, REG_NEXT_TBTT), base + 5000);
    schedule_entry(1, 8, base + 5000 + 255 * 1024 + 100, 0, 400);
    wait_core(400);
    quiet_check_now(1);
    schedule_entry(1, 8, base + 5000 + 254 * 1024 + 100, 0, 400);
    wait_core(400);
    quiet_check_now(1);
    send_desc(desc_sched_enable(1, 8, 0));
    wait_core(400);
    quiet_check_now(1);
    reg_write(link_reg(1, REG_BEACON_INT), 2);
  endtask

  // A host write of word 0 lands around the cycle in which the engine writes
  // the same row back at the end of its SP. The host value must stay.
  task automatic sched_quiet_host_vs_engine();
    logic [31:0] base;
    logic [31:0] host_wake;
    for (int delta = -3; delta <= 10; delta++) begin
      base = tsf_now(2);
      schedule_entry(2, 0, base + 200, 1000, 100);
      host_wake = base + 5000 + delta;
      desc_hold = 1;
      desc_queue.push_back(desc_sched_write(2, 0, sched_word0(host_wake, 16'd1000, 16'd100)));
      wait_tsf(2, base + 300 + delta);
      desc_hold = 0;
      wait_desc_done();
      wait_core(400);
      read_sp(2);
      send_desc(desc_sched_enable(2, 0, 0));
      wait_core(400);
    end
  endtask

  // ==========================================================================
  // Quiet count
  // ==========================================================================

  task automatic expect_quiet(int link, logic [63:0] expected, string what);
    if (sb.quiet_delivered[link] == 0 || sb.quiet_last[link] != {1'b1, expected})
      sb.error($sformatf("%s: %s quiet element %s, expected %s", what, link_name(link),
                         sb.quiet_delivered[link] == 0 ? "none" : quiet_text(sb.quiet_last[link]),
                         quiet_text({1'b1, expected})));
  endtask

  // TSF, beacon interval in TU and next TBTT of one link, with the quiet
  // element checked against the scoreboard from here on
  task automatic quiet_count_link(int link, longint tsf, int beacon, logic [31:0] tbtt);
    tsf_load(link, tsf);
    reg_write(link_reg(link, REG_BEACON_INT), beacon);
    reg_write(link_reg(link, REG_NEXT_TBTT), tbtt);
    reg_write(link_reg(link, REG_QUIET_CTRL), 1);
    sb.quiet_check[link] = 1;
  endtask

  task automatic test_quiet_count();
    logic [31:0] tbtt;

    set_prescale(1);

    // SP 1324 us after the TBTT, beacon interval 1 TU: count 1, offset 0
    sb.begin_case("quiet_count/next_interval");
    tbtt = 32'd1_050_000;
    quiet_count_link(0, 1_000_000, 1, tbtt);
    schedule_entry(0, 4, tbtt + 32'd1324, 0, 200);
    wait_core(400);
    expect_quiet(0, 64'h0401_0000_0001_0001, "SP 1324 us after the TBTT");
    quiet_check_now(0);
    sb.end_case();

    // Beacon interval 4 TU, SP 3 intervals and 2148 us after the TBTT,
    // repeating every 2 beacon intervals
    sb.begin_case("quiet_count/third_interval");
    tbtt = 32'd2_060_000;
    quiet_count_link(1, 2_000_000, 4, tbtt);
    schedule_entry(1, 4, tbtt + 32'd3 * 4096 + 32'd2148, 2 * 4096, 1500);
    wait_core(400);
    expect_quiet(1, {tbtt[25:10], 16'd2, 16'd2, 8'd2, 8'd3}, "SP in the fourth beacon interval");
    quiet_check_now(1);
    sb.end_case();

    // Beacon interval 2 TU, SP 2 intervals and 1074 us after the TBTT,
    // repeating every 3 beacon intervals
    sb.begin_case("quiet_count/second_interval");
    tbtt = 32'd3_040_000;
    quiet_count_link(2, 3_000_000, 2, tbtt);
    schedule_entry(2, 4, tbtt + 32'd2 * 2048 + 32'd1074, 3 * 2048, 300);
    wait_core(400);
    expect_quiet(2, {tbtt[25:10], 16'd1, 16'd1, 8'd3, 8'd2}, "SP in the third beacon interval");
    quiet_check_now(2);
    sb.end_case();

    // Equal SP starts, the lower entry through a remainder unit
    sb.begin_case("quiet_count/tie_lower_behind");
    quiet_tie(2, 5, 12, 9);
    sb.end_case();

    // Equal SP starts, the higher entry through a remainder unit
    sb.begin_case("quiet_count/tie_higher_behind");
    quiet_tie(1, 12, 5, 9);
    sb.end_case();
  endtask

  // ==========================================================================
  // Tie of next SP starts
  // ==========================================================================

  // Beacon interval 2 TU. The tied SP starts 3 beacon intervals and 1500 us
  // after the TBTT, so every entry gives count 3 and offset 1.
  localparam longint      TIE_LOAD   = 6_000_000;
  localparam logic [31:0] TIE_TBTT   = 32'd6_020_000;
  localparam logic [31:0] TIE_START  = TIE_TBTT + 32'd3 * 32'd2048 + 32'd1500;
  localparam int          TIE_BEACON = 2;

  // First SP of an entry that has not ended at the given TSF
  function automatic logic [31:0] open_sp_start(logic [31:0] wake, int interval, int length,
                                                logic [31:0] tsf);
    logic [31:0] start;
    start = wake;
    while (interval != 0 && $signed(tsf - (start + 32'(length))) >= 0)
      start += 32'(interval);
    return start;
  endfunction

  // Three entries of a link reach TIE_START after a TSF load. The far entry
  // wakes three intervals before it, so the walk hands it to a remainder
  // unit, the near one is exactly one interval behind and the last one is
  // still ahead. Their durations and periods differ, so the quiet element
  // names the winner: duration 1, 2 and 3 TU with period 16, 15 and 4.
  task automatic quiet_tie(int link, int far_entry, int near_entry, int ahead_entry);
    int          entries[3];
    int          intervals[3];
    int          lengths[3];
    logic [31:0] wakes[3];
    logic [31:0] starts[3];
    logic [64:0] expected;
    int          winner;
    string       what;

    entries   = '{far_entry, near_entry, ahead_entry};
    intervals = '{16 * 2048, 15 * 2048, 4 * 2048};
    lengths   = '{300, 1200, 2500};
    wakes     = '{TIE_START - 32'd3 * 32'(intervals[0]), TIE_START - 32'(intervals[1]), TIE_START};

    // Winner at the loaded TSF, lowest entry on a tie
    winner = 0;
    foreach (entries[index]) begin
      starts[index] = open_sp_start(wakes[index], intervals[index], lengths[index],
                                    32'(TIE_LOAD));
      if ($signed(starts[index] - 32'(TIE_LOAD)) < $signed(starts[winner] - 32'(TIE_LOAD)) ||
          (starts[index] == starts[winner] && entries[index] < entries[winner]))
        winner = index;
    end
    foreach (starts[index])
      if (starts[index] != TIE_START)
        sb.error($sformatf("entry %0d starts its next SP at %0d, not at %0d", entries[index],
                           starts[index], TIE_START));
    expected = quiet_element(1, 1, TIE_START, 16'(lengths[winner]), 16'(intervals[winner]),
                             TIE_TBTT, 16'(TIE_BEACON));
    what = $sformatf("tie of entry %0d far behind, %0d one interval behind and %0d ahead",
                     far_entry, near_entry, ahead_entry);

    // Entry of the earlier case off
    send_desc(desc_sched_enable(link, 4, 0));

    // No element while the TBTT, the TSF and the entries are set up. The
    // TBTT goes ahead of both TSF values first, so it never has to catch up.
    reg_write(link_reg(link, REG_QUIET_CTRL), 0);
    reg_write(link_reg(link, REG_BEACON_INT), TIE_BEACON);
    reg_write(link_reg(link, REG_NEXT_TBTT), TIE_TBTT);
    tsf_load(link, TIE_LOAD - 200_000);
    foreach (entries[index])
      schedule_entry(link, entries[index], wakes[index], intervals[index], lengths[index]);
    wait_core(400);

    // One walk after the load decides the next SP
    quiet_count_link(link, TIE_LOAD, TIE_BEACON, TIE_TBTT);
    wait_core(400);
    expect_quiet(link, expected[63:0], what);
    quiet_check_now(link);
    reg_expect(link_reg(link, REG_SP_STATUS), 1, what);
    reg_expect(link_reg(link, REG_SP_START), TIE_START, what);

    foreach (entries[index])
      send_desc(desc_sched_enable(link, entries[index], 0));
    wait_core(400);
    quiet_check_now(link);
  endtask

  // ==========================================================================
  // Schedule latency
  // ==========================================================================

  localparam int SP_SHOW_CYCLES = 300;

  // A read can return SP_START as it stood one ctl_clk cycle before its
  // address was taken, so reads count as late two core cycles after the limit
  localparam int SP_READ_MARGIN = 2;

  realtime bvalid_rise_time = 0.0;
  realtime enable_taken_time = 0.0;

  always @(posedge axil_bvalid)
    bvalid_rise_time = $realtime;

  always @(posedge core_clk)
    if (desc_tvalid && desc_tready && desc_tdata[127:124] == 4'h2)
      enable_taken_time = $realtime;

  // Edge at which each descriptor was taken, kept while desc_timing is set
  bit      desc_timing = 0;
  realtime desc_taken_time[logic [127:0]];

  always @(posedge core_clk)
    if (desc_timing && desc_tvalid && desc_tready)
      desc_taken_time[desc_tdata] = $realtime;

  // TSF_LO and TSF_HI written, with the first core_clk edge after the rise of
  // the TSF_HI write response returned
  task automatic tsf_load_timed(int link, longint value, output realtime origin);
    reg_write(link_reg(link, REG_TSF_LO), value[31:0]);
    reg_write(link_reg(link, REG_TSF_HI), value[63:32]);
    origin = bvalid_rise_time + core_period;
  endtask

  // SP_START and SP_STATUS are read in turn until SP_START shows the expected
  // start. Every read of SP_START taken SP_SHOW_CYCLES or more after the
  // origin must show it, and SP_STATUS must read 1 from then on.
  task automatic expect_sp_shown(int link, logic [31:0] expected, realtime origin, string what);
    logic [31:0] start;
    logic [31:0] status;
    realtime     issued;
    realtime     unused;
    realtime     limit;
    int          cycles;
    int          late;
    string       late_text;

    limit = origin + (SP_SHOW_CYCLES + SP_READ_MARGIN) * core_period;
    late  = -1;
    forever begin
      reg_read_timed(link_reg(link, REG_SP_START), start, issued, unused);
      reg_read_timed(link_reg(link, REG_SP_STATUS), status, unused, unused);
      cycles = int'((issued - origin) / core_period);
      if (start == expected)
        break;
      if (issued >= limit && late < 0) begin
        late      = cycles;
        late_text = $sformatf("SP_STATUS %0d SP_START %0d", status[0], start);
      end
      if (cycles > 20 * SP_SHOW_CYCLES) begin
        sb.error($sformatf("%s: %s SP_START never showed %0d, still %0d with SP_STATUS %0d %0d cycles on",
                           what, link_name(link), expected, start, status[0], cycles));
        return;
      end
    end
    $display("INFO %s: %s SP_START showed %0d in a read taken %0d core cycles after the change",
             what, link_name(link), expected, cycles);
    if (late >= 0)
      sb.error($sformatf("%s: %s SP_START showed %0d first in a read taken %0d core cycles after the change, and at %0d cycles read %s; expected within %0d cycles",
                         what, link_name(link), expected, cycles, late, late_text, SP_SHOW_CYCLES));
    else if (!status[0])
      sb.error($sformatf("%s: %s SP_STATUS reads 0 after SP_START showed %0d", what,
                         link_name(link), expected));
  endtask

  // TSF loaded past k + 1 SPs of an entry with interval 500 us
  task automatic sched_catch_up(int link, int steps);
    longint      base;
    logic [31:0] wake;
    realtime     origin;

    base = 5000;
    wake = 32'(base) + 32'd1000;
    tsf_load(link, base);
    schedule_entry(link, 2, wake, 500, 100);
    wait_core(400);
    tsf_load_timed(link, base + 1000 + 500 * steps + 250, origin);
    expect_sp_shown(link, wake + 32'(500 * (steps + 1)), origin,
                    $sformatf("TSF load %0d intervals on", steps));
    tsf_calibrate(link);
  endtask

  // Entry B repeats every 300 us inside the 3000 us SP of entry A, so when A
  // ends B is ten intervals behind
  task automatic sched_end_catch_up(int link);
    longint      base;
    logic [31:0] start;
    realtime     origin;

    set_prescale(8);
    base  = 1000;
    start = 32'(base) + 32'd200;
    tsf_load_timed(link, base, origin);
    schedule_entry(link, 5, start, 10000, 3000);
    schedule_entry(link, 6, start + 32'd200, 300, 100);
    tsf_calibrate(link);

    // The TSF takes the end of A 3200 us after the load, at 8 cycles a us
    origin = origin + 3200 * 8 * core_period;
    while ($realtime < origin - 40 * core_period)
      @(negedge core_clk);
    expect_sp_shown(link, start + 32'd3200, origin, "end of a 3000 us SP");
    set_prescale(800);
  endtask

  // SCHED_ENABLE of entry 40 followed by writes to the rows of disabled
  // entries 50 to 59, back to back or 20 to 65 cycles apart
  task automatic sched_writes_after_enable(int link, int writes, bit spaced);
    logic [31:0] base;
    string       what;

    base = tsf_now(link);
    what = spaced ? $sformatf("%0d writes 20 to 65 cycles apart", writes) :
                    $sformatf("%0d writes back to back", writes);
    send_desc(desc_sched_enable(link, 40, 0));
    schedule_entry(link, 0, base + 32'd50_000, 0, 100);
    schedule_entry(link, 40, base + 32'd20_000, 0, 100, 0);
    wait_core(400);
    enable_taken_time = 0.0;
    desc_queue.push_back(desc_sched_enable(link, 40, 1));
    fork
      for (int index = 0; index < writes; index++) begin
        desc_queue.push_back(desc_sched_write(link, 100 + index % 20,
                                              sched_word0(base + 32'(index), 16'd0, 16'd100)));
        if (spaced)
          wait_core($urandom_range(20, 65));
      end
      begin
        while (enable_taken_time == 0.0)
          @(negedge core_clk);
        expect_sp_shown(link, base + 32'd20_000, enable_taken_time, what);
      end
    join
    wait_desc_done();
  endtask

  // On lnk5, entry 2 is cleared, which starts a walk, and the TSF is loaded
  // back by about 800,000 us while that walk runs. Entry 57 is then written
  // and enabled with a wake time just after the loaded value. The bench
  // cannot place a descriptor on a given edge of the load, so each trial
  // starts the descriptors one core cycle later, and the edges at which they
  // were taken decide what the trial can check.
  localparam logic [31:0] LOAD_BACK_TSF  = 32'd3_206_514;
  localparam logic [31:0] LOAD_BACK_WAKE = 32'd3_206_714;
  localparam int          LOAD_BACK_LEAD = 6;
  localparam int          LOAD_BACK_GAP  = 10;

  task automatic sched_load_back_trial(int delay, inout int landed);
    logic [127:0] clear_word;
    logic [127:0] wake_word;
    logic [31:0]  status;
    logic [31:0]  start;
    logic [1:0]   response;
    realtime      origin;
    int           clear_edge;
    int           wake_edge;
    string        what;

    clear_word = desc_sched_enable(1, 2, 0);
    wake_word  = desc_sched_write(1, 114, sched_word0(LOAD_BACK_WAKE, 16'd4000, 16'd300));

    tsf_load(1, 64'd4_000_000);
    schedule_entry(1, 2, 32'd4_005_000, 0, 100);
    wait_core(400);
    reg_write(link_reg(1, REG_TSF_LO), LOAD_BACK_TSF);

    // TSF_HI write against the descriptors
    desc_taken_time.delete();
    desc_timing = 1;
    register_model_write(link_reg(1, REG_TSF_HI), 32'd0, 4'hF);
    @(negedge ctl_clk_out);
    fork
      begin
        wait_core(LOAD_BACK_LEAD);
        axil_write(link_reg(1, REG_TSF_HI), 32'd0, 4'hF, response);
      end
      begin
        wait_core(delay);
        desc_queue.push_back(clear_word);
        wait_core(LOAD_BACK_GAP);
        desc_queue.push_back(wake_word);
        desc_queue.push_back(desc_sched_write(1, 115, '0));
        desc_queue.push_back(desc_sched_enable(1, 57, 1));
        wait_desc_done();
      end
    join
    desc_timing = 0;
    if (response != RESP_OKAY)
      sb.error($sformatf("TSF_HI write answered %0d", response));

    // Edges counted from the edge at which the load takes effect
    origin     = bvalid_rise_time + core_period;
    clear_edge = int'((desc_taken_time[clear_word] - origin) / core_period);
    wake_edge  = int'((desc_taken_time[wake_word] - origin) / core_period);
    what       = $sformatf("entry 2 cleared at %0d, entry 57 written at %0d edges from the load",
                           clear_edge, wake_edge);
    sb.note(what);
    wait_core(400);
    tsf_calibrate(1);

    // Entry 57 written up to the load edge may be walked against either TSF,
    // so only the trials with a later write are checked
    if (wake_edge > 0) begin
      if (clear_edge < 0)
        landed++;
      reg_read(link_reg(1, REG_SP_STATUS), status);
      reg_read(link_reg(1, REG_SP_START), start);
      if (status[0] != 1'b1 || start != LOAD_BACK_WAKE)
        sb.error($sformatf("%s: lnk5 SP_STATUS %0d SP_START %0d, expected SP_STATUS 1 SP_START %0d",
                           what, status[0], start, LOAD_BACK_WAKE));

      // One more walk reads entry 57 back from the table
      send_desc(desc_sched_write(1, 6, '0));
      wait_core(400);
      reg_expect(link_reg(1, REG_SP_START), LOAD_BACK_WAKE, {what, ", walk after a table write"});

      // Past the end of the SP, entry 57 moves on by one interval
      if (clear_edge < 0 && landed == 1) begin
        wait_tsf(1, LOAD_BACK_WAKE + 32'd350);
        reg_expect(link_reg(1, REG_SP_STATUS), 1, {what, ", after the SP"});
        reg_expect(link_reg(1, REG_SP_START), LOAD_BACK_WAKE + 32'd4000, {what, ", after the SP"});
      end
    end

    send_desc(desc_sched_enable(1, 57, 0));
  endtask

  task automatic sched_load_back(int trials);
    int landed;

    set_prescale(8);
    reg_write(REG_GATE_HOLD, 255);
    reg_write(link_reg(1, REG_QUIET_CTRL), 0);
    landed = 0;
    for (int delay = 0; delay < trials; delay++)
      sched_load_back_trial(delay, landed);
    if (landed < 4)
      sb.error($sformatf("%0d of %0d trials cleared entry 2 before the TSF load and wrote entry 57 after it",
                         landed, trials));
    wait_core(400);
    reg_write(link_reg(1, REG_QUIET_CTRL), 1);
    reg_write(REG_GATE_HOLD, 16);
    set_prescale(800);
  endtask

  // Entries 0 to count - 1 of lnk6 repeat every 500 us, 3 us apart, and the
  // TSF is then loaded past more than five SPs of each
  task automatic sched_load_behind(int count);
    longint      base;
    longint      value;
    longint      start;
    longint      earliest;
    realtime     origin;
    string       what;

    base = 8_000_000;
    what = $sformatf("TSF load past %0d entries", count);
    tsf_load(0, base);
    for (int entry = 0; entry < count; entry++)
      schedule_entry(0, entry, 32'(base + 1000 + 3 * entry), 500, 100);
    wait_core(400);
    reg_expect(link_reg(0, REG_SP_STATUS), 1, what);
    reg_expect(link_reg(0, REG_SP_START), 32'(base + 1000), what);

    // First SP of each entry that has not ended at the loaded value
    value    = base + 3798;
    earliest = 0;
    for (int entry = 0; entry < count; entry++) begin
      start = base + 1000 + 3 * entry;
      while (start + 100 <= value)
        start += 500;
      if (entry == 0 || start < earliest)
        earliest = start;
    end

    tsf_load_timed(0, value, origin);
    expect_sp_shown(0, 32'(earliest), origin, what);
    tsf_calibrate(0);

    for (int entry = 0; entry < count; entry++)
      desc_queue.push_back(desc_sched_enable(0, entry, 0));
    wait_desc_done();
    wait_core(400);
  endtask

  task automatic test_schedule_latency();
    int steps[4] = '{3, 5, 8, 20};

    set_prescale(800);

    sb.begin_case("schedule_latency/tsf_load");
    foreach (steps[index])
      sched_catch_up(0, steps[index]);
    send_desc(desc_sched_enable(0, 2, 0));
    sb.end_case();

    sb.begin_case("schedule_latency/sp_end");
    sched_end_catch_up(1);
    send_desc(desc_sched_enable(1, 5, 0));
    send_desc(desc_sched_enable(1, 6, 0));
    sb.end_case();

    sb.begin_case("schedule_latency/writes_back_to_back");
    tsf_load(2, 1000);
    sched_writes_after_enable(2, 400, 0);
    sb.end_case();

    sb.begin_case("schedule_latency/writes_spaced");
    sched_writes_after_enable(2, 60, 1);
    sb.end_case();

    sb.begin_case("schedule_latency/tsf_load_back_during_walk");
    sched_load_back(12);
    sb.end_case();

    sb.begin_case("schedule_latency/tsf_load_16_behind");
    reg_write(link_reg(0, REG_QUIET_CTRL), 0);
    sched_load_behind(16);
    reg_write(link_reg(0, REG_QUIET_CTRL), 1);
    sb.end_case();
  endtask

  // TSF loaded about 2^31 us past 64 entries whose intervals run from 1 to
  // 65,535 us, so every remainder takes all 32 bits of x. The first SP must
  // show within the 300 cycles. Each valid-bit clear of the entry shown then
  // reveals the next, so every entry's written-back wake is checked. The
  // prescale of 65,535 keeps the TSF from ticking over the case, since SPs
  // of the short intervals end at the next tick.
  task automatic sched_load_far_intervals();
    longint      base;
    longint      value;
    longint      wake[64];
    longint      start[64];
    longint      elapsed;
    longint      first_cycle;
    int          interval[64];
    int          length[64];
    bit          live[64];
    int          winner;
    realtime     origin;
    string       what;

    base = 9_000_000;
    set_prescale(65535);
    tsf_load(0, base);
    for (int entry = 0; entry < 64; entry++) begin
      case (entry % 8)
        0: interval[entry] = 1 + entry / 8;
        1: interval[entry] = 65535 - entry;
        2: interval[entry] = 256 << (entry / 8);
        3: interval[entry] = 3 * (entry + 1);
        4: interval[entry] = 65521;
        5: interval[entry] = 4096 + 37 * entry;
        6: interval[entry] = 255 << (entry / 16);
        default: interval[entry] = 32767 + entry;
      endcase
      length[entry] = 10 + (entry * 613) % 3000;
      wake[entry]   = base + 1000 + 7 * entry;
      schedule_entry(0, entry, 32'(wake[entry]), interval[entry], length[entry]);
      live[entry] = 1'b1;
    end
    wait_core(400);
    reg_expect(link_reg(0, REG_SP_STATUS), 1, "64 entries of mixed intervals");
    reg_expect(link_reg(0, REG_SP_START), 32'(base + 1000), "64 entries of mixed intervals");

    // First SP of each entry that has not ended at the loaded value
    value = base + 64'd2_000_000_000 + 12345;
    for (int entry = 0; entry < 64; entry++) begin
      elapsed      = value - wake[entry] - length[entry];
      start[entry] = wake[entry] + longint'(interval[entry]) * (elapsed / interval[entry] + 1);
    end

    tsf_load_timed(0, value, origin);
    first_cycle = core_cycles;
    for (int shown = 0; shown < 64; shown++) begin
      winner = -1;
      for (int entry = 0; entry < 64; entry++)
        if (live[entry] && (winner < 0 || start[entry] < start[winner]))
          winner = entry;
      what = $sformatf("TSF load 2^31 us past 64 entries, SP %0d (entry %0d, interval %0d)",
                       shown, winner, interval[winner]);
      expect_sp_shown(0, 32'(start[winner]), origin, what);
      live[winner] = 1'b0;
      desc_queue.push_back(desc_sched_enable(0, winner, 0));
      wait_desc_done();
      origin = $realtime;
    end
    if (core_cycles - first_cycle >= 65000)
      sb.error($sformatf("the case took %0d core cycles, so the TSF ticked during it",
                         core_cycles - first_cycle));
    wait_core(400);
    reg_expect(link_reg(0, REG_SP_STATUS), 0, "every entry cleared");
    tsf_calibrate(0);
  endtask

  // A valid-bit change while the walk after a TSF load takes entries 1 to 63
  // through the remainder units. Entry 0 holds an SP in progress from 5,000 us
  // before the loaded value, which starts before every other entry's next SP,
  // and is enabled a given number of core cycles after the TSF_HI write
  // response. Once the walk has passed entry 0, the walk in progress and the
  // walk after it both count, and the
  // SP must show within 300 cycles of the edge at which the enable was taken.
  // Each trial loads the TSF 10^9 us further on, so the 63 entries, written
  // back at the last value, are far behind again.
  task automatic sched_far_enable_trials();
    longint      base;
    longint      value;
    int          interval;
    int          delays[9] = '{0, 4, 8, 12, 16, 24, 32, 48, 64};
    realtime     origin;
    string       what;

    base = 9_000_000;
    set_prescale(65535);
    tsf_load(0, base);
    for (int entry = 1; entry < 64; entry++) begin
      case (entry % 8)
        0: interval = 1 + entry / 8;
        1: interval = 65535 - entry;
        2: interval = 256 << (entry / 8);
        3: interval = 3 * (entry + 1);
        4: interval = 65521;
        5: interval = 4096 + 37 * entry;
        6: interval = 255 << (entry / 16);
        default: interval = 32767 + entry;
      endcase
      schedule_entry(0, entry, 32'(base + 1000 + 7 * entry), interval, 10 + (entry * 613) % 3000);
    end
    wait_core(400);

    value = base + 64'd2_000_000_000;
    foreach (delays[trial]) begin
      what = $sformatf("entry 0 enabled %0d cycles after a TSF load past 63 entries", delays[trial]);
      schedule_entry(0, 0, 32'(value - 5000), 0, 6000, 0);
      wait_core(400);
      tsf_load_timed(0, value, origin);
      wait_core(delays[trial]);
      enable_taken_time = 0.0;
      desc_queue.push_back(desc_sched_enable(0, 0, 1));
      while (enable_taken_time == 0.0)
        @(negedge core_clk);
      expect_sp_shown(0, 32'(value - 5000), enable_taken_time, what);
      wait_desc_done();
      send_desc(desc_sched_enable(0, 0, 0));
      wait_core(400);
      value += 64'd1_000_000_000;
    end
    for (int entry = 1; entry < 64; entry++)
      desc_queue.push_back(desc_sched_enable(0, entry, 0));
    wait_desc_done();
    wait_core(400);
    reg_expect(link_reg(0, REG_SP_STATUS), 0, "every entry cleared");
    tsf_calibrate(0);
  endtask

  // All 64 entries more than one interval behind after a TSF load
  task automatic test_sched_far();
    set_prescale(800);
    sb.begin_case("schedule_latency/tsf_load_64_behind");
    reg_write(link_reg(0, REG_QUIET_CTRL), 0);
    sched_load_behind(64);
    reg_write(link_reg(0, REG_QUIET_CTRL), 1);
    sb.end_case();

    sb.begin_case("schedule_latency/tsf_load_64_far_intervals");
    reg_write(link_reg(0, REG_QUIET_CTRL), 0);
    sched_load_far_intervals();
    reg_write(link_reg(0, REG_QUIET_CTRL), 1);
    set_prescale(800);
    sb.end_case();

    sb.begin_case("schedule_latency/enable_after_tsf_load_63_far");
    reg_write(link_reg(0, REG_QUIET_CTRL), 0);
    sched_far_enable_trials();
    reg_write(link_reg(0, REG_QUIET_CTRL), 1);
    set_prescale(800);
    sb.end_case();
  endtask

  // ==========================================================================
  // Regional clock gates
  // ==========================================================================

  task automatic test_gating();
    longint      accepted;
    longint      delivered;
    int          sn;

    common_setup();
    reg_write(REG_GATE_HOLD, 4);

    sb.begin_case("gating/desc_wake");
    for (int idle = 2; idle <= 12; idle++) begin
      wait_core(idle == 2 ? 100 : idle);
      if (idle == 2 && desc_tready)
        sb.error("desc_tready high after 100 idle cycles with GATE_HOLD 4");
      accepted = desc_accepted;
      desc_queue.push_back(desc_flow_setup(idle % LINKS, 50 + idle, idle));
      wait_desc_done();
      wait_core(4);
      if (desc_accepted != accepted + 1)
        sb.error($sformatf("descriptor taken %0d times", desc_accepted - accepted));
    end
    wait_core(100);
    check_counters();
    sb.end_case();

    sb.begin_case("gating/ba_wake");
    for (int idle = 2; idle <= 10; idle++) begin
      int link;
      link = idle % LINKS;
      sn   = next_sn[link][2];
      mark_ampdu(link, 2, 10, 10);
      wait_core(idle == 2 ? 100 : 20 + idle);
      queue_blockack(link, 2, sn, first_ones(5));
      wait_ba_done(link);
    end
    drain();
    check_drained();
    check_counters();
    sb.end_case();

    sb.begin_case("gating/mpdu_wake");
    for (int link = 0; link < LINKS; link++) begin
      wait_core(100);
      sn = next_sn[link][3];
      queue_ampdu(link, 3, sn, take_tag(link), ppdu_for_limit(link, 300),
                  even_offsets(12, 100, 20), 12, 1);
      next_sn[link][3] = (sn + 12) % 4096;
      wait_mpdu_done(link);
    end
    drain();
    check_drained();
    check_counters();
    sb.end_case();

    sb.begin_case("gating/retry_stall");
    retry_ready_mode = 0;
    mark_ampdu(0, 4, 6, 0);
    wait_core(200);
    delivered = retry_delivered;
    retry_ready_mode = 1;
    wait_core(60);
    if (retry_delivered != delivered + 6)
      sb.error($sformatf("%0d retry descriptors after the stall, expected 6",
                         retry_delivered - delivered));
    drain();
    check_drained();
    sb.end_case();

    sb.begin_case("gating/long_idle");
    gating_long_idle();
    sb.end_case();

    sb.begin_case("gating/quiet_stall");
    gating_quiet_stall();
    sb.end_case();

    sb.begin_case("gating/link_reset");
    for (int link = 0; link < LINKS; link++) begin
      wait_core(100);
      link_negedge(link);
      set_link_reset(link, 1'b0);
      sb.link_reset(link);
      wait_link(link, 3);
      set_link_reset(link, 1'b1);
      wait_core(100);
      sn = next_sn[link][5];
      mark_ampdu(link, 5, 8, 8);
      queue_blockack(link, 5, sn, first_ones(4));
    end
    drain();
    check_drained();
    check_counters();
    sb.end_case();
  endtask

  // With no wake source the shared gate stays closed, also after more idle
  // cycles than an 8-bit count holds, and a descriptor still wakes it
  task automatic gating_long_idle();
    int     opened;
    longint accepted;
    wait_core(100);
    opened = 0;
    repeat (700) begin
      @(negedge core_clk);
      if (desc_tready)
        opened++;
    end
    if (opened != 0)
      sb.error($sformatf("desc_tready high in %0d of 700 idle cycles after the gates closed", opened));
    accepted = desc_accepted;
    desc_queue.push_back(desc_flow_setup(1, 60, 77));
    wait_desc_done();
    wait_core(4);
    if (desc_accepted != accepted + 1)
      sb.error($sformatf("descriptor after the long idle taken %0d times", desc_accepted - accepted));
  endtask

  task automatic gating_quiet_stall();
    logic [31:0] base;
    logic [63:0] held;
    longint      delivered;
    set_prescale(1);
    for (int link = 0; link < LINKS; link++) begin
      reg_write(link_reg(link, REG_BEACON_INT), 1);
      reg_write(link_reg(link, REG_NEXT_TBTT), tsf_now(link) + 50000);
      sb.quiet_check[link] = 1;
    end

    // Element offered and held across the idle time
    base = tsf_now(1);
    quiet_ready_mode[1] = 0;
    schedule_entry(1, 4, base + 60000, 0, 700);
    wait_core(400);
    if (!quiet5_valid)
      sb.error("quiet5_valid low with an element to offer");
    held = quiet5_data;
    wait_core(200);
    if (!quiet5_valid || quiet5_data != held)
      sb.error("held quiet element lost while the block was idle");
    delivered = sb.quiet_delivered[1];
    quiet_ready_mode[1] = 1;
    wait_core(20);
    if (sb.quiet_delivered[1] != delivered + 1)
      sb.error($sformatf("held quiet element delivered %0d times", sb.quiet_delivered[1] - delivered));
    quiet_check_now(1);

    // A new element in the first cycles after an idle time, stalled briefly
    wait_core(200);
    quiet_ready_mode[2] = 0;
    delivered = sb.quiet_delivered[2];
    schedule_entry(2, 4, tsf_now(2) + 61000, 0, 900);
    wait_core(350);
    quiet_ready_mode[2] = 2;
    wait_core(100);
    quiet_ready_mode[2] = 1;
    wait_core(20);
    if (sb.quiet_delivered[2] != delivered + 1)
      sb.error($sformatf("new quiet element delivered %0d times", sb.quiet_delivered[2] - delivered));
    quiet_check_now(2);
  endtask

  // ==========================================================================
  // Gate idle, with probes
  // ==========================================================================

  // A link region has no port that shows its gate, so this run counts gate
  // edges through rtwt_gate_probe and is run only where the probe is bound.
  // Every region must be clocked by its traffic and then stay closed through
  // a window that ends more than 255 idle cycles after the traffic, the
  // range of the 8-bit idle count.
  task automatic test_gate_idle();
    longint first_edges[REGIONS];
    longint last_edges[REGIONS];

    sb.begin_case("gate_idle/probes");
    if (gate_probes != REGIONS)
      sb.error($sformatf("%0d gate probes bound, expected %0d", gate_probes, REGIONS));
    sb.end_case();

    common_setup();

    for (int hold = 0; hold < 2; hold++) begin
      sb.begin_case($sformatf("gate_idle/hold_%0d", hold == 0 ? 16 : 1));
      if (hold == 1)
        reg_write(REG_GATE_HOLD, 1);
      first_edges = gate_edges;
      for (int link = 0; link < LINKS; link++) begin
        int sn;
        sn = next_sn[link][6];
        mark_ampdu(link, 6, 8, 6);
        queue_blockack(link, 6, sn, first_ones(4));
      end
      drain();
      last_edges = gate_edges;
      for (int region = 0; region < REGIONS; region++)
        if (last_edges[region] == first_edges[region])
          sb.error($sformatf("%s gate never opened for traffic", region_name(region)));

      wait_core(100);
      first_edges = gate_edges;
      wait_core(600);
      last_edges = gate_edges;
      for (int region = 0; region < REGIONS; region++)
        if (last_edges[region] != first_edges[region])
          sb.error($sformatf("%s gate opened %0d times in 600 idle cycles", region_name(region),
                             last_edges[region] - first_edges[region]));
      check_drained();
      check_counters();
      sb.end_case();
    end
  endtask

  // ==========================================================================
  // MARK counter carry
  // ==========================================================================

  // MARK_COUNT is cleared only by core reset and every MARK needs a START and
  // an END, so the carry out of the low half of the lnk5 counter takes 65,536
  // empty A-MPDUs at one event per lnk5 cycle, about 410 us.
  task automatic test_mark_carry();
    localparam int AMPDUS = 65536;
    logic [31:0] count_start;
    logic [31:0] count_end;
    int_queue_t  none;

    sb.begin_case("mark_carry/lnk5");
    common_setup();
    reg_read(link_counter_reg(1, MARK_COUNT), count_start);
    for (int index = 0; index < AMPDUS; index++)
      queue_ampdu(1, 20, 0, take_tag(1), ppdu_for_limit(1, 500000), none, 0, 1);
    wait_mpdu_done(1, 2 * AMPDUS * 3 + 1000);
    wait_core(200);
    reg_read(link_counter_reg(1, MARK_COUNT), count_end);
    if (count_end - count_start != 32'(AMPDUS))
      sb.error($sformatf("lnk5 MARK_COUNT went from %h to %h over %0d MARKs", count_start,
                         count_end, AMPDUS));
    drain();
    check_drained();
    check_counters();
    sb.end_case();
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // Every crossing of every link holds MPDU events and beats just taken and
  // cut commands waiting behind cut_ready. lnk2 is left between BlockAck
  // records.
  task automatic fill_crossings(int flow, int ba_flow, bit lnk2_between_records);
    for (int link = 0; link < LINKS; link++) begin
      channel[link].cut_ready_mode = 0;
      queue_ampdu(link, flow, next_sn[link][flow], take_tag(link), ppdu_for_limit(link, 500000),
                  even_offsets(30, 100, 10), 30, 1);
      next_sn[link][flow] = (next_sn[link][flow] + 30) % 4096;
      if (link != 2 || !lnk2_between_records)
        queue_blockack(link, ba_flow, next_sn[link][ba_flow], '1);
    end
    fork
      wait_beats(0, 3);
      wait_beats(1, 3);
      wait_events(0, 16);
      wait_events(1, 12);
      wait_events(2, 8);
    join
  endtask

  task automatic wait_beats(int link, int beats);
    longint target;
    target = channel[link].ba_beats_accepted + beats;
    while (channel[link].ba_beats_accepted < target)
      link_negedge(link);
  endtask

  task automatic wait_events(int link, int events);
    longint target;
    target = channel[link].mpdu_accepted + events;
    while (channel[link].mpdu_accepted < target)
      link_negedge(link);
  endtask

  // A register file reset and a core reset asserted together, as at power-up:
  // while the core reset holds ctl_clk, the register file keeps the values
  // written before, and T_b must not take the old beacon interval when the
  // core leaves reset before the register file does
  task automatic test_reset_both_tbtt();
    sb.begin_case("reset_core/tbtt_after_both_resets");
    for (int link = 0; link < LINKS; link++)
      reg_write(link_reg(link, REG_BEACON_INT), 7);
    wait_core(50);
    bring_up(1);
    for (int link = 0; link < LINKS; link++)
      reg_expect(link_reg(link, REG_NEXT_TBTT), 100 * 1024, "NEXT_TBTT after register file and core reset");
    sb.end_case();
  endtask

  task automatic test_reset_core();
    int          sn[LINKS];
    longint      accepted;

    common_setup();

    // Releases waiting at a stalled retry port, to be lost with the reset
    retry_ready_mode = 0;
    for (int link = 0; link < LINKS; link++)
      mark_ampdu(link, 6, 20, 10);
    wait_core(200);
    fill_crossings(7, 8, 1);
    for (int link = 0; link < LINKS; link++)
      channel[link].cut_withdraw_allowed = 1;

    // Asserted on a falling edge with desc_tvalid high and every ready high
    sb.begin_case("reset_core/valid_held");
    assert_core_reset();
    desc_queue.push_back(desc_flow_setup(1, 12, 700));
    accepted         = desc_accepted;
    retry_ready_mode = 1;
    for (int link = 0; link < LINKS; link++)
      next_tag[link] = 8;
    wait_core(24);
    if (desc_accepted != accepted)
      sb.error("descriptor taken while core_rst_n was asserted");
    release_core_reset(0);
    sb.end_case();

    // The held descriptor goes in on the first cycle desc_tready is high
    sb.begin_case("reset_core/first_cycle");
    wait_status_clear();
    if (desc_ready_low_cycles < 256)
      sb.error($sformatf("desc_tready rose %0d cycles after core reset", desc_ready_low_cycles));
    wait_core(4);
    if (desc_accepted != accepted + 1)
      sb.error($sformatf("held descriptor taken %0d times after the clearing",
                         desc_accepted - accepted));
    sb.end_case();

    // The cut crossings held commands at the reset, and none may arrive now
    sb.begin_case("reset_core/full_crossings");
    for (int link = 0; link < LINKS; link++) begin
      channel[link].cut_ready_mode       = 1;
      channel[link].cut_withdraw_allowed = 0;
    end
    for (int link = 0; link < LINKS; link++) begin
      wait_mpdu_done(link);
      wait_ba_done(link);
    end
    wait_core(200);
    sb.end_case();

    // Remainders of the old A-MPDUs dropped, the next one cut
    sb.begin_case("reset_core/mid_ampdu");
    set_prescale(2);
    for (int link = 0; link < LINKS; link++) begin
      schedule_entry(link, 0, tsf_now(link) + 2_000_000, 0, 1000);
      sb.refresh_cut(link, $realtime);
    end
    wait_core(400);
    for (int link = 0; link < LINKS; link++) begin
      sn[link] = next_sn[link][9];
      queue_ampdu(link, 9, sn[link], take_tag(link), ppdu_for_limit(link, 330),
                  even_offsets(20, 100, 20), 12, 1);
      next_sn[link][9] = (sn[link] + 20) % 4096;
    end
    drain();
    check_drained();
    sb.end_case();

    // Partial records dropped, the next record reconciled
    sb.begin_case("reset_core/mid_blockack");
    for (int link = 0; link < LINKS; link++)
      queue_blockack(link, 9, sn[link], random_bitmap(50));
    drain();
    check_drained();
    check_counters();
    sb.end_case();

    sb.begin_case("reset_core/first_blockack");
    reset_core_first_blockack();
    sb.end_case();
  endtask

  // MARK and BlockAck sent as soon as the link ports come back after a core
  // reset, long before the clearing ends, and a descriptor held at the port
  task automatic reset_core_first_blockack();
    longint accepted;
    assert_core_reset();
    desc_queue.push_back(desc_flow_setup(2, 13, 900));
    accepted = desc_accepted;

    // Items are queued only once every link port shows the handshake
    wait_core(8);
    for (int link = 0; link < LINKS; link++) begin
      longint start;
      start = core_cycles;
      while (link_ports_ready(link) && core_cycles - start < 200)
        link_negedge(link);
      if (link_ports_ready(link))
        sb.error($sformatf("%s ports ready throughout the core reset", link_name(link)));
    end
    for (int link = 0; link < LINKS; link++) begin
      queue_ampdu(link, 14, 0, take_tag(link), 24'd0, even_offsets(16, 100, 10), 10, 1);
      next_sn[link][14]     = 16;
      channel[link].ba_hold = 1;
      queue_blockack(link, 14, 0, random_bitmap(50));
    end
    wait_core(20);
    release_core_reset(1);

    // Each BlockAck follows as soon as its END has been taken
    fork
      begin
        wait_mpdu_done(0);
        channel[0].ba_hold = 0;
      end
      begin
        wait_mpdu_done(1);
        channel[1].ba_hold = 0;
      end
      begin
        wait_mpdu_done(2);
        channel[2].ba_hold = 0;
      end
    join_none
    wait_status_clear();
    wait_core(4);
    if (desc_accepted != accepted + 1)
      sb.error($sformatf("held descriptor taken %0d times after the clearing",
                         desc_accepted - accepted));
    sb.end_case();

    sb.begin_case("reset_core/after_clear");
    set_prescale(2);
    drain();
    check_drained();
    check_counters();
  endtask

  // ==========================================================================
  // Link resets
  // ==========================================================================

  task automatic link_reset_scenario(int link, bit gated);
    int          sn;
    int          fresh_sn;
    int          outstanding_sn;
    logic [31:0] status;
    longint      start;

    // Bits outstanding on flow 16 for the first BlockAck after the reset
    sb.note($sformatf("%s reset scenario%s", link_name(link), gated ? " while gated" : ""));
    outstanding_sn = next_sn[link][16];
    mark_ampdu(link, 16, 20, 20);
    wait_core(200);

    if (gated) begin
      wait_core(100);
    end else begin
      // A-MPDU half sent and a record half sent, with commands waiting
      channel[link].cut_ready_mode = 0;
      sn = next_sn[link][17];
      queue_ampdu(link, 17, sn, take_tag(link), ppdu_for_limit(link, 500000),
                  even_offsets(30, 100, 10), 30, 1);
      next_sn[link][17] = (sn + 30) % 4096;
      channel[link].ba_hold = 1;
      queue_blockack(link, 18, next_sn[link][18], '1);
      wait_events(link, 10);
      channel[link].ba_hold = 0;
      wait_beats(link, 3);
    end

    // Reset on the link clock's falling edge, valids held high. Without the
    // gate wait the bench already stands on that edge, with beat 3 and an
    // MPDU event on the pins.
    sb.note("reset asserted");
    if (gated)
      link_negedge(link);
    set_link_reset(link, 1'b0);
    sb.link_reset(link);
    channel[link].mpdu_queue.delete();
    channel[link].ba_queue.delete();
    fresh_sn = next_sn[link][19];
    queue_ampdu(link, 19, fresh_sn, take_tag(link), ppdu_for_limit(link, 250),
                even_offsets(16, 100, 20), 9, 1);
    next_sn[link][19] = (fresh_sn + 16) % 4096;
    queue_blockack(link, 16, outstanding_sn, random_bitmap(50));
    channel[link].mpdu_restart   = 1;
    channel[link].ba_restart     = 1;
    channel[link].cut_ready_mode = 1;
    wait_link(link, 2);

    reg_read(REG_STATUS, status);
    if (!status[1 + link])
      sb.error($sformatf("STATUS reads %h while %s reset is held", status, link_name(link)));
    wait_link(link, 10);
    set_link_reset(link, 1'b1);

    // Handshake ends and the held items go in
    sb.note("reset released");
    start = core_cycles;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[3:1] == 0)
        break;
      if (core_cycles - start > 2000) begin
        sb.error($sformatf("STATUS reads %h long after %s reset", status, link_name(link)));
        break;
      end
    end
    wait_mpdu_done(link);
    wait_ba_done(link);
  endtask

  task automatic test_reset_links();
    common_setup();
    sb.begin_cases('{"reset_links/full_crossings", "reset_links/mid_blockack",
                     "reset_links/mid_ampdu", "reset_links/valid_held",
                     "reset_links/first_cycle", "reset_links/first_blockack"});
    for (int link = 0; link < LINKS; link++) begin
      for (int other = 0; other < LINKS; other++)
        generator_run[other] = other != link;
      poller_run = 1;

      // A traffic task may still wait for BA_COUNT when the scenario ends,
      // so the poller is stopped only once every traffic task has returned
      fork
        begin
          fork
            begin
              link_reset_scenario(link, 0);
              for (int other = 0; other < LINKS; other++)
                generator_run[other] = 0;
            end
            if (link != 0) traffic_link(0, 200, 0, 8, 40, 1);
            if (link != 1) traffic_link(1, 100, 0, 8, 40, 1);
            if (link != 2) traffic_link(2, 50, 0, 8, 40, 1);
          join
          poller_run = 0;
        end
        ba_count_poller();
      join
      drain();
      check_drained();
      check_counters();
      resync_records(link);
    end
    sb.end_cases();

    sb.begin_case("reset_links/gated_region");
    reg_write(REG_GATE_HOLD, 4);
    for (int link = 0; link < LINKS; link++) begin
      link_reset_scenario(link, 1);
      drain();
      check_drained();
      check_counters();
    end
    sb.end_case();
  endtask

  // ==========================================================================
  // Register file reset
  // ==========================================================================

  task automatic test_reset_ctl();
    logic [31:0] value_before;
    logic [31:0] value_after;
    logic [31:0] value;
    realtime     before_time;
    realtime     after_time;
    realtime     unused;
    logic [1:0]  response;
    logic [33:0] word;

    common_setup(2, 0);
    for (int link = 0; link < LINKS; link++)
      tsf_load(link, 64'h4000_0000 + 64'h10_0000 * link);

    sb.begin_case("reset_ctl/valid_held");
    reg_write(REG_GATE_HOLD, 9);
    reg_write(link_reg(0, REG_BA_RESPONSE), 77);
    reg_write(link_reg(1, REG_BEACON_INT), 5);
    reg_write(link_reg(2, REG_QUIET_CTRL), 0);
    reg_write(link_reg(0, REG_TSF_LO), 32'h0000_0123);
    reg_read_timed(link_reg(0, REG_TSF_LO), value_before, before_time, unused);

    retry_ready_mode = 2;
    fork
      run_traffic(60, 48, 1, 6);
      begin
        wait_core(600);

        // A read response left waiting, and a write address taken alone
        take_axil();
        axil_rready = 1'b0;
        @(negedge ctl_clk_out);
        axil_araddr  = REG_ID;
        axil_arvalid = 1'b1;
        do @(negedge ctl_clk_out); while (!ar_fire);
        axil_arvalid = 1'b0;
        axil_awaddr  = link_reg(1, REG_BA_RESPONSE);
        axil_awvalid = 1'b1;
        do @(negedge ctl_clk_out); while (!aw_fire);
        axil_awvalid = 1'b0;
        wait_core(6);

        // Reset with every valid held high
        @(negedge ctl_clk_out);
        axil_awaddr  = REG_GATE_HOLD;
        axil_awvalid = 1'b1;
        axil_wdata   = 32'd21;
        axil_wstrb   = 4'hF;
        axil_wvalid  = 1'b1;
        axil_araddr  = REG_ID;
        axil_arvalid = 1'b1;
        ctl_rst_n    = 1'b0;
        axil_rready  = 1'b1;
        sb.ctl_reset();
        rw_reset_values();
        rw_shadow[REG_GATE_HOLD] = 21;
        repeat (10) @(negedge ctl_clk_out);
        read_responses.delete();
        read_times.delete();
        write_responses.delete();
        ctl_rst_n = 1'b1;
        sb.end_case();

        // The held accesses complete on the first ready edges
        sb.begin_case("reset_ctl/first_cycle");
        fork
          begin
            do @(negedge ctl_clk_out); while (!aw_fire);
            axil_awvalid = 1'b0;
          end
          begin
            do @(negedge ctl_clk_out); while (!w_fire);
            axil_wvalid = 1'b0;
          end
          begin
            do @(negedge ctl_clk_out); while (!ar_fire);
            axil_arvalid = 1'b0;
          end
        join
        while (write_responses.size() == 0 || read_responses.size() == 0)
          @(negedge ctl_clk_out);
        response = write_responses.pop_front();
        if (response != RESP_OKAY)
          sb.error("first write after ctl reset not OKAY");
        word  = read_responses.pop_front();
        value = word[31:0];
        if (word[33:32] != RESP_OKAY)
          sb.error("first read after ctl reset not OKAY");
        void'(read_times.pop_front());
        if (value != ID_VALUE)
          sb.error($sformatf("first read after ctl reset returns %h", value));
        write_busy = 0;
        read_busy  = 0;

        reg_expect(REG_TSF_PRESCALE, 800, "TSF_PRESCALE after ctl reset");
        reg_expect(REG_GATE_HOLD, 21, "GATE_HOLD written after ctl reset");
        for (int link = 0; link < LINKS; link++) begin
          reg_expect(link_reg(link, REG_BA_RESPONSE), 48, "BA_RESPONSE after ctl reset");
          reg_expect(link_reg(link, REG_BEACON_INT), 100, "BEACON_INT after ctl reset");
          reg_expect(link_reg(link, REG_QUIET_CTRL), 1, "QUIET_CTRL after ctl reset");
        end

        // The TSF counts on from its value before, with no load
        reg_read_timed(link_reg(0, REG_TSF_LO), value_after, after_time, unused);
        if (value_after < value_before ||
            real'(value_after - value_before) > (after_time - before_time) / (2 * core_period) + 4)
          sb.error($sformatf("TSF_LO %h before and %h after ctl reset", value_before, value_after));
        set_prescale(2);
      end
    join
    retry_ready_mode = 1;
    drain();
    check_drained();
    check_counters();
    sb.end_case();
  endtask

  // ==========================================================================
  // Power-up without reset overlap
  // ==========================================================================

  // The bring-up of this run is bring_up_staggered, and its handshakes and
  // the clearing are checked there by after_core_release
  task automatic test_reset_start();
    int sn[LINKS];
    common_setup();
    for (int link = 0; link < LINKS; link++) begin
      sn[link] = next_sn[link][4];
      mark_ampdu(link, 4, 20, 16);
      queue_blockack(link, 4, sn[link], random_bitmap(60));
    end
    drain();
    check_drained();
    check_counters();
    sb.end_case();
  endtask

  // ==========================================================================
  // Model counterexamples
  // ==========================================================================

  task automatic test_models();
    common_setup();

    sb.begin_case("models/counterexample_1");
    models_stalled_order();
    sb.end_case();

    sb.begin_case("models/counterexample_2");
    models_start_then_reset();
    sb.end_case();

    sb.begin_case("models/counterexample_3");
    models_double_reset();
    sb.end_case();

    sb.begin_case("models/counterexample_5");
    models_long_run(10000);
    sb.end_case();

    sb.begin_case("models/counterexample_5_wait");
    models_ba_wait();
    sb.end_case();

    sb.begin_case("models/counterexample_6");
    models_three_links_with_mark();
    sb.end_case();

    sb.begin_case("models/counterexample_4");
    models_setup_during_handshake();
    sb.end_case();
  endtask

  // The pipeline stalls on release space while lnk5's BlockAck for SN 100
  // waits and the END of the next A-MPDU of that flow arrives behind it
  task automatic models_stalled_order();
    for (int flow = 1; flow <= 6; flow++)
      setup_flow(0, flow, 0);
    setup_flow(1, 9, 100);
    wait_core(40);
    retry_ready_mode = 0;

    queue_ampdu(0, 1, 0, take_tag(0), ppdu_for_limit(0, 500000), even_offsets(256, 10, 1), 0, 1);
    next_sn[0][1] = 256;
    for (int flow = 2; flow <= 6; flow++) begin
      queue_ampdu(0, flow, 0, take_tag(0), ppdu_for_limit(0, 500000), even_offsets(1, 10, 1), 0, 1);
      next_sn[0][flow] = 1;
    end

    queue_ampdu(1, 9, 100, take_tag(1), ppdu_for_limit(1, 500000), even_offsets(4, 10, 10), 4, 1);
    wait_mpdu_done(1);
    queue_blockack(1, 9, 100, first_ones(4));
    wait_ba_done(1);
    wait_core(1600);
    queue_ampdu(1, 9, 104, take_tag(1), ppdu_for_limit(1, 500000), even_offsets(4, 10, 10), 4, 1);
    next_sn[1][9] = 108;
    wait_mpdu_done(1);

    retry_ready_mode = 1;
    drain();
    queue_blockack(1, 9, 104, first_ones(4));
    drain();
    check_drained();
    check_counters();
  endtask

  // A START taken in the lnk2 cycle in which lnk2_rst_n falls, over 50 phases
  // of the reset against core_clk. Synchronizer cycles are left as the RTL
  // makes them.
  task automatic models_start_then_reset();
    logic [31:0] status;
    int          sn;
    setup_flow(2, 3, 10);
    sn = 10;
    wait_core(40);
    for (int phase = 0; phase < 50; phase++) begin
      longint taken;
      taken = channel[2].mpdu_accepted;
      channel[2].mpdu_queue.push_back(event_start(take_tag(2), 3, sn, ppdu_for_limit(2, 500000)));
      do begin
        @(posedge lnk2_clk);
        #0.001;
      end while (channel[2].mpdu_accepted == taken);
      #(phase * (link_period[2] - 0.05) / 50);
      set_link_reset(2, 1'b0);
      sb.link_reset(2);
      wait_link(2, 2);
      set_link_reset(2, 1'b1);
      do reg_read(REG_STATUS, status); while (status[3:1] != 0);

      queue_ampdu(2, 3, sn, take_tag(2), ppdu_for_limit(2, 500000), even_offsets(2, 10, 10), 2, 1);
      sn = sn + 2;
      wait_mpdu_done(2);
    end
    next_sn[2][3] = sn;
    drain();
    check_drained();
    check_counters();
  endtask

  // A second lnk6 reset while the first handshake ends, swept over the gap
  task automatic models_double_reset();
    logic [31:0] status;
    int          sn;
    int          gaps[$];
    gaps = '{2, 4, 6, 8, 10, 12, 16, 20, 24, 32};
    setup_flow(0, 5, 20);
    sn = 20;
    wait_core(40);
    foreach (gaps[index]) begin
      link_negedge(0);
      set_link_reset(0, 1'b0);
      sb.link_reset(0);
      wait_link(0, 2);
      set_link_reset(0, 1'b1);
      wait_core(gaps[index]);
      link_negedge(0);
      set_link_reset(0, 1'b0);
      sb.link_reset(0);
      wait_link(0, 2);
      set_link_reset(0, 1'b1);
      do reg_read(REG_STATUS, status); while (status[3:1] != 0);

      queue_ampdu(0, 5, sn, take_tag(0), ppdu_for_limit(0, 500000), even_offsets(4, 10, 10), 4, 1);
      wait_mpdu_done(0);
      queue_blockack(0, 5, sn + 4, '0);
      sn = sn + 4;
      drain(100);
    end
    next_sn[0][5] = sn;
    check_drained();
    check_counters();
    resync_records(0);
  endtask

  // A link clock stopped through a core reset. The flow is set up as soon as
  // desc_tready rises, and the link's first BlockAck goes in on its first
  // ready edge once the clock runs again.
  task automatic models_setup_during_handshake();
    logic [31:0] count;
    longint      accepted;
    longint      start;

    link_clock_stopped[1] = 1;
    wait_core(10);
    assert_core_reset();
    accepted = desc_accepted;
    desc_queue.push_back(desc_flow_setup(1, 2, 6));
    queue_blockack(1, 2, 206, '0);
    wait_core(20);
    release_core_reset(0);
    start = core_cycles;
    while (desc_accepted == accepted && core_cycles - start < 2000)
      @(negedge core_clk);
    if (desc_accepted == accepted)
      sb.error("FLOW_SETUP not taken with lnk5_clk stopped");
    wait_core(100);
    link_clock_stopped[1] = 0;
    wait_ba_done(1);

    // The MAC waits for the set-up to take effect
    start = core_cycles;
    do begin
      reg_read(REG_SETUP_COUNT, count);
      if (core_cycles - start > 4000) begin
        sb.error("SETUP_COUNT stays 0");
        break;
      end
    end while (count == 0);
    wait_status_clear();
    set_prescale(2);

    queue_ampdu(1, 2, 300, take_tag(1), 24'd0, even_offsets(4, 10, 10), 4, 1);
    wait_mpdu_done(1);
    queue_blockack(1, 2, 300, '0);
    drain();
    check_drained();
    check_counters();
  endtask

  // Back-to-back BlockAcks on every link, each answering an A-MPDU whose END
  // was taken about 1 us before, with SETUPs of idle lnk6 flows in between.
  // Every 50th BlockAck leaves its MPDU unacknowledged.
  bit long_run_active = 0;
  int long_run_records;

  task automatic models_long_run(int records);
    long_run_records = 0;
    long_run_active  = 1;
    for (int link = 0; link < LINKS; link++)
      for (int flow = 0; flow < 60; flow++)
        long_run_base[link][flow] = next_sn[link][flow];
    fork
      long_run_ampdus(0);
      long_run_ampdus(1);
      long_run_ampdus(2);
      long_run_blockacks(0, records);
      long_run_blockacks(1, records);
      long_run_blockacks(2, records);
      while (long_run_active) begin
        wait_core($urandom_range(100, 400));
        desc_queue.push_back(desc_flow_setup(0, 60 + $urandom_range(0, 3), $urandom_range(0, 4095)));
      end
    join
    drain();
    check_drained();
    check_counters();
  endtask

  task automatic long_run_ampdus(int link);
    int index;
    index = 0;
    while (long_run_active) begin
      if (channel[link].mpdu_queue.size() < 30) begin
        int flow;
        flow = index % 60;
        queue_ampdu(link, flow, next_sn[link][flow], take_tag(link), ppdu_for_limit(link, 500000),
                    even_offsets(1, 10, 1), 1, 1);
        next_sn[link][flow] = (next_sn[link][flow] + 1) % 4096;
        index++;
      end else begin
        link_negedge(link);
      end
    end
  endtask

  task automatic long_run_blockacks(int link, int records);
    int           lead;
    int           index;
    logic [255:0] bitmap;
    longint       base;
    lead  = int'(1000.0 / (5 * link_period[link]));
    index = 0;
    base  = channel[link].mpdu_accepted;
    while (long_run_active) begin
      // BlockAck k goes out once A-MPDU k + lead has ended
      if (channel[link].mpdu_accepted - base >= 3 * (index + lead + 1) &&
          channel[link].ba_queue.size() < 10) begin
        int flow;
        int answered;
        flow     = index % 60;
        answered = (next_sn_at(link, index));
        bitmap   = '1;
        if (long_run_records % 50 == 49)
          bitmap[0] = 1'b0;
        queue_blockack(link, flow, answered, bitmap);
        long_run_records++;
        index++;
        if (long_run_records >= records)
          long_run_active = 0;
      end else begin
        link_negedge(link);
      end
    end
  endtask

  // SN of A-MPDU k on a link in the long run: flows rotate over 60, one MPDU each
  function automatic int next_sn_at(int link, int index);
    return (long_run_base[link][index % 60] + index / 60) % 4096;
  endfunction

  int long_run_base[LINKS][60];

  // A lnk5 BlockAck completes behind an operation on the lnk5 scoreboard
  // while lnk2 and lnk6 each offer a MARK and a BlockAck. The cycle in which
  // a record leaves its crossing is not set from the ports, so the lnk5
  // release is swept over lnk5 edges, the lnk6 release over lnk6 edges and
  // a SETUP of idle lnk5 flow 63 over core cycles. A lnk5 MARK ordered
  // before the BlockAck is issued about ten cycles ahead of the record,
  // because its END precedes all five beats, so the SETUP supplies the
  // operation three cycles ahead.
  realtime pair_last_beat[LINKS];
  realtime timed_setup_accepted;

  // END released after the given link edges, header on the edge after the
  // END is taken
  task automatic release_lead_pair(int link, int edges);
    longint events;
    longint records;
    repeat (edges) link_posedge(link);
    events  = channel[link].mpdu_accepted;
    records = channel[link].ba_records_sent;
    channel[link].mpdu_hold = 0;
    do begin
      link_posedge(link);
      #0.001;
    end while (channel[link].mpdu_accepted == events);
    channel[link].ba_hold = 0;
    do begin
      link_posedge(link);
      #0.001;
    end while (channel[link].ba_records_sent == records);
    pair_last_beat[link] = $realtime - 0.001;
  endtask

  task automatic timed_lnk5_setup(int cycles, int sn);
    longint accepted;
    repeat (cycles) @(posedge core_clk);
    accepted = desc_accepted;
    desc_queue.push_back(desc_flow_setup(1, 63, sn));
    do begin
      @(posedge core_clk);
      #0.001;
    end while (desc_accepted == accepted);
    timed_setup_accepted = $realtime - 0.001;
  endtask

  // Keys are quarter cycles, listed in increasing order
  function automatic string cycle_list(int counts[int]);
    string text;
    text = "";
    for (int key = -200; key <= 200; key++)
      if (counts.exists(key))
        text = {text, $sformatf(" %0.2f", real'(key) / 4.0)};
    return text;
  endfunction

  // lnk2 and lnk6 alternate flows 54 and 55. The END of the next A-MPDU, on
  // the other flow, is taken between header and last beat, so its MARK waits
  // for the BlockAck and follows it directly. Each BlockAck then answers the
  // trailing A-MPDU of the iteration before and its own lead A-MPDU.
  task automatic models_ba_wait();
    int           lead_total[LINKS] = '{3, 4, 3};
    int           answered[LINKS][2];
    int           iteration;
    int           lead;
    int           flow;
    int           setup_cycles;
    logic [255:0] bitmap;
    int           from_lnk2[int];
    int           from_lnk6[int];
    int           from_setup[int];

    for (int link = 0; link < LINKS; link++) begin
      setup_flow(link, 54, 1000 + 300 * link);
      setup_flow(link, 55, 2000 + 300 * link);
      answered[link][0] = next_sn[link][54];
      answered[link][1] = next_sn[link][55];
    end
    wait_core(40);

    // Sweep, setup_lead 5 leaves the SETUP out
    iteration = 0;
    for (int lnk5_edges = 3; lnk5_edges <= 9; lnk5_edges++)
      for (int lnk6_edges = 17; lnk6_edges <= 20; lnk6_edges++)
        for (int setup_lead = -2; setup_lead <= 5; setup_lead++) begin
          lead = iteration % 2;

          // Lead A-MPDUs open on every link
          for (int link = 0; link < LINKS; link++) begin
            flow = link == 1 ? 54 : 54 + lead;
            queue_ampdu(link, flow, next_sn[link][flow], take_tag(link),
                        ppdu_for_limit(link, 500000), even_offsets(lead_total[link], 10, 10), 0, 0);
            next_sn[link][flow] = (next_sn[link][flow] + lead_total[link]) % 4096;
          end
          for (int link = 0; link < LINKS; link++)
            wait_mpdu_done(link);

          // END, trailing A-MPDU and BlockAck held
          for (int link = 0; link < LINKS; link++) begin
            flow = link == 1 ? 54 : 54 + lead;
            channel[link].mpdu_hold = 1;
            channel[link].ba_hold   = 1;
            channel[link].mpdu_queue.push_back(event_end(lead_total[link]));
            if (link != 1) begin
              queue_ampdu(link, 55 - lead, next_sn[link][55 - lead], take_tag(link),
                          ppdu_for_limit(link, 500000), even_offsets(2, 10, 10), 2, 1);
              next_sn[link][55 - lead] = (next_sn[link][55 - lead] + 2) % 4096;
            end
            bitmap = link == 1 ? 256'(iteration % 16) : '1;
            queue_blockack(link, flow, answered[link][flow - 54], bitmap);
            answered[link][flow - 54] = next_sn[link][flow];
          end

          // Releases counted from one lnk2 edge
          setup_cycles = 5 * (lnk5_edges + 5) / 2 - setup_lead + 1;
          link_posedge(2);
          fork
            release_lead_pair(2, 0);
            release_lead_pair(0, lnk6_edges);
            release_lead_pair(1, lnk5_edges);
            if (setup_lead < 5)
              timed_lnk5_setup(setup_cycles, (37 * iteration) % 4096);
          join

          from_lnk2[int'(4.0 * (pair_last_beat[1] - pair_last_beat[2]) / core_period)]++;
          from_lnk6[int'(4.0 * (pair_last_beat[1] - pair_last_beat[0]) / core_period)]++;
          if (setup_lead < 5)
            from_setup[int'(4.0 * (pair_last_beat[1] - timed_setup_accepted) / core_period)]++;
          for (int link = 0; link < LINKS; link++)
            wait_mpdu_done(link);
          wait_core(30);
          wait_retry_empty();
          iteration++;
        end

    // Trailing A-MPDUs left unanswered are released whole
    for (int link = 0; link < LINKS; link += 2)
      for (int index = 0; index < 2; index++)
        if (answered[link][index] != next_sn[link][54 + index])
          queue_blockack(link, 54 + index, answered[link][index], '0);

    $display("INFO counterexample_5_wait %0d alignments", iteration);
    $display("INFO lnk5 last beat after lnk2 last beat, core cycles:%s", cycle_list(from_lnk2));
    $display("INFO lnk5 last beat after lnk6 last beat, core cycles:%s", cycle_list(from_lnk6));
    $display("INFO lnk5 last beat after lnk5 SETUP, core cycles:%s", cycle_list(from_setup));
    drain();
    check_drained();
    check_counters();
  endtask

  // Last beats of the three links on nearly one core cycle, with a MARK of
  // lnk2 queued behind its BlockAck and lnk5's record slightly ahead
  task automatic models_three_links_with_mark();
    int sn[LINKS];
    for (int link = 0; link < LINKS; link++) begin
      setup_flow(link, 61, 0);
      setup_flow(link, 62, 0);
    end
    for (int shift = -4; shift <= 4; shift++) begin
      for (int link = 0; link < LINKS; link++) begin
        sn[link] = next_sn[link][62];
        mark_ampdu(link, 62, 16, 16);
      end
      wait_core(60);
      channel[2].mpdu_hold = 1;
      queue_ampdu(2, 61, next_sn[2][61], take_tag(2), ppdu_for_limit(2, 500000),
                  even_offsets(2, 10, 10), 2, 1);
      next_sn[2][61] = (next_sn[2][61] + 2) % 4096;
      for (int link = 0; link < LINKS; link++) begin
        channel[link].ba_hold = 1;
        queue_blockack(link, 62, sn[link], random_bitmap(50));
      end
      link_negedge(2);
      fork
        begin
          channel[2].mpdu_hold = 0;
          wait_link(2, 3);
          channel[2].ba_hold = 0;
        end
        begin
          #(8 * link_period[2] - 5 * link_period[1] + (shift - 3) * core_period / 2);
          channel[1].ba_hold = 0;
        end
        begin
          #(8 * link_period[2] - 5 * link_period[0] - shift * core_period / 2);
          channel[0].ba_hold = 0;
        end
      join
      for (int link = 0; link < LINKS; link++) begin
        wait_mpdu_done(link);
        wait_ba_done(link);
      end
      wait_core(40);
    end
    drain();
    check_drained();
    check_counters();
  endtask

  // ==========================================================================
  // Dropped items and reconciliation order
  // ==========================================================================

  // Each round sends an A-MPDU and its BlockAck, then a one-MPDU A-MPDU whose
  // END is followed at once by a stray END, then that A-MPDU's BlockAck. The
  // stray END and a MARK are often taken in the same core cycle.
  task automatic stray_end_rounds(int link, int rounds);
    for (int round = 0; round < rounds; round++) begin
      int flow;
      int total;
      int sn;

      flow  = 2 * (round % 8);
      total = $urandom_range(1, 4);
      wait_blockack_done(link, flow, 8000);
      sn = next_sn[link][flow];
      queue_ampdu(link, flow, sn, take_tag(link), ppdu_for_limit(link, 500000),
                  make_offsets(total, 20, 8, 40), $urandom_range(0, total), 1);
      next_sn[link][flow] = (sn + total) % 4096;
      wait_mpdu_done(link);
      queue_blockack(link, flow, sn, random_bitmap(70));

      flow = flow + 1;
      wait_blockack_done(link, flow, 8000);
      sn = next_sn[link][flow];
      queue_ampdu(link, flow, sn, take_tag(link), ppdu_for_limit(link, 500000),
                  even_offsets(1, 40, 0), 1, 1);
      channel[link].mpdu_queue.push_back(event_end(1));
      next_sn[link][flow] = (sn + 1) % 4096;
      wait_mpdu_done(link);
      queue_blockack(link, flow, sn, random_bitmap(70));
    end
  endtask

  // Polls the link counters until MARK_COUNT and BA_COUNT reach their totals
  task automatic wait_link_totals(int link, longint marks, longint records, int limit_cycles,
                                  string what);
    logic [31:0] mark_count;
    logic [31:0] ba_count;
    longint      start;
    start = core_cycles;
    forever begin
      reg_read(link_counter_reg(link, MARK_COUNT), mark_count);
      reg_read(link_counter_reg(link, BA_COUNT), ba_count);
      if (longint'(mark_count) >= marks && longint'(ba_count) >= records)
        return;
      if (core_cycles - start > limit_cycles) begin
        sb.error($sformatf("%s %s: MARK_COUNT %0d of %0d and BA_COUNT %0d of %0d after %0d core cycles (mpdu_ready %0d ba_ready %0d)",
                           link_name(link), what, mark_count, marks, ba_count, records,
                           limit_cycles, link_mpdu_ready(link), link_ba_ready(link)));
        return;
      end
      wait_core(50);
    end
  endtask

  function automatic bit link_mpdu_ready(int link);
    case (link)
      0:       return lnk6_mpdu_ready;
      1:       return lnk5_mpdu_ready;
      default: return lnk2_mpdu_ready;
    endcase
  endfunction

  function automatic bit link_ba_ready(int link);
    case (link)
      0:       return lnk6_ba_ready;
      1:       return lnk5_ba_ready;
      default: return lnk2_ba_ready;
    endcase
  endfunction

  // Until the event port has taken everything queued or stands still
  task automatic wait_port_idle(int link, int idle_cycles);
    longint idle;
    longint taken;
    idle  = 0;
    taken = channel[link].mpdu_accepted;
    while (idle < idle_cycles && (channel[link].mpdu_queue.size() > 0 || link_mpdu_valid(link))) begin
      wait_core(100);
      idle  = channel[link].mpdu_accepted == taken ? idle + 100 : 0;
      taken = channel[link].mpdu_accepted;
    end
  endtask

  // Five A-MPDUs of 256 MPDUs with nothing sent fill the retry pool and the
  // release queue while the retry port is stalled. Dropped items then pile up
  // behind a MARK or a BlockAck that waits for release space.
  task automatic stall_with_drops(int link, bit blockack_waits, int drops);
    int          flow;
    int          sn;
    int          ba_sn;
    logic [31:0] value;
    longint      marks;
    longint      records;

    reg_read(link_counter_reg(link, MARK_COUNT), value);
    marks = value;
    reg_read(link_counter_reg(link, BA_COUNT), value);
    records = value;

    // Outstanding MPDUs for the BlockAck that waits
    if (blockack_waits) begin
      ba_sn = next_sn[link][37];
      mark_ampdu(link, 37, 16, 16);
      marks++;
      wait_core(100);
    end

    retry_ready_mode = 0;
    for (int index = 0; index < 5; index++) begin
      flow = 30 + index;
      queue_ampdu(link, flow, next_sn[link][flow], take_tag(link), ppdu_for_limit(link, 500000),
                  even_offsets(256, 100, 10), 0, 1);
      next_sn[link][flow] = (next_sn[link][flow] + 256) % 4096;
      marks++;
    end

    if (blockack_waits) begin
      wait_port_idle(link, 500);
      queue_blockack(link, 37, ba_sn, random_bitmap(50));
      records++;
      for (int index = 0; index < drops; index++)
        channel[link].mpdu_queue.push_back(event_end(1));
    end else begin
      flow = 35;
      queue_ampdu(link, flow, next_sn[link][flow], take_tag(link), ppdu_for_limit(link, 500000),
                  even_offsets(4, 100, 10), 2, 1);
      next_sn[link][flow] = (next_sn[link][flow] + 4) % 4096;
      marks++;
      wait_port_idle(link, 500);
      for (int index = 0; index < drops; index++) begin
        channel[link].ba_queue.push_back({1'b0, ba_header(36, 0)});
        channel[link].ba_queue.push_back({1'b1, 64'h0F0F_0000_0000_0000 | 64'(index)});
      end
    end
    wait_core(3000);

    // Retry port opened, then a normal A-MPDU and its BlockAck
    retry_ready_mode = 1;
    sn = next_sn[link][38];
    queue_ampdu(link, 38, sn, take_tag(link), ppdu_for_limit(link, 500000),
                even_offsets(8, 100, 10), 8, 1);
    next_sn[link][38] = (sn + 8) % 4096;
    marks++;
    fork
      begin
        wait_mpdu_done(link, 20000);
        queue_blockack(link, 38, sn, random_bitmap(50));
      end
    join_none
    records++;
    wait_link_totals(link, marks, records, 20000,
                     blockack_waits ? "stray ENDs behind a waiting BlockAck" :
                                      "malformed records behind a waiting MARK");
    drain();
    check_drained();
    check_counters();
  endtask

  task automatic test_stray_drops();
    common_setup();
    retry_ready_mode = 1;

    sb.begin_case("stray_drops/stray_end_rounds");
    poller_run = 1;
    fork
      begin
        fork
          stray_end_rounds(0, 200);
          stray_end_rounds(1, 100);
          stray_end_rounds(2, 50);
        join
        poller_run = 0;
      end
      ba_count_poller();
    join
    drain();
    check_drained();
    check_counters();
    for (int link = 0; link < LINKS; link++)
      resync_records(link);
    sb.end_case();

    sb.begin_case("stray_drops/malformed_records");
    stall_with_drops(0, 0, 20);
    sb.end_case();

    sb.begin_case("stray_drops/stray_ends");
    stall_with_drops(0, 1, 20);
    sb.end_case();
  endtask

  // ==========================================================================
  // Cut path under a retry stall
  // ==========================================================================

  bit      stall_watch = 0;
  realtime stall_bound;

  // Every command must reach the port within the bound after the MPDU event
  // that made it, whatever the retry port does. The bound stands in for the
  // fixed latency of the Interface where its idle conditions do not hold.
  task automatic cut_deadline_watch(int link);
    while (stall_watch) begin
      @(negedge core_clk);
      foreach (sb.cut_expected[link][index])
        if (sb.cut_expected[link][index].must &&
            $realtime - sb.cut_expected[link][index].written > stall_bound) begin
          sb.error($sformatf("%s cut command %s of the MPDU event taken at %0.3f ns not delivered after %0.1f ns (retry_ready %0d, %s_mpdu_ready %0d)",
                             link_name(link), cut_text(sb.cut_expected[link][index].word),
                             sb.cut_expected[link][index].written, stall_bound, retry_ready,
                             link_name(link), link_mpdu_ready(link)));
          sb.cut_expected[link].delete();
          break;
        end
    end
  endtask

  // The event port may close only between A-MPDUs
  task automatic open_ampdu_ready_watch(int link);
    while (stall_watch) begin
      link_negedge(link);
      if (sb.ampdu_open[link] && !link_mpdu_ready(link))
        sb.error($sformatf("%s_mpdu_ready low inside an open A-MPDU (tag %0d, %0d MPDU events taken)",
                           link_name(link), sb.ampdu_tag[link], sb.ampdu_total[link]));
    end
  endtask

  task automatic test_cut_stall();
    int          link;
    logic [31:0] value;

    common_setup();
    link = 0;
    sb.begin_case("cut_stall/retry_held_low");
    stall_bound = 50 * core_period;
    stall_watch = 1;
    fork
      cut_deadline_watch(link);
      open_ampdu_ready_watch(link);
    join_none

    // 24 A-MPDUs of 40 MPDUs, four sent, so each MARK releases 36
    retry_ready_mode = 0;
    for (int index = 0; index < 24; index++) begin
      int flow;
      flow = 8 + index;
      queue_ampdu(link, flow, next_sn[link][flow], take_tag(link), ppdu_for_limit(link, 170),
                  even_offsets(40, 100, 20), 4, 1);
      next_sn[link][flow] = (next_sn[link][flow] + 40) % 4096;
    end

    // Held low until the port has taken every event or stands still
    wait_port_idle(link, 3000);
    sb.note($sformatf("%0d MPDU events taken with the retry port stalled",
                      channel[link].mpdu_accepted));

    retry_ready_mode = 1;
    drain();
    stall_watch = 0;
    reg_read(link_counter_reg(link, MARK_COUNT), value);
    if (value != 24)
      sb.error($sformatf("%s MARK_COUNT %0d after the retry stall, expected 24", link_name(link),
                         value));
    check_drained();
    check_counters();
    sb.end_case();
  endtask

  // ==========================================================================
  // Core reset at the link ports
  // ==========================================================================

  bit      core_port_watch = 0;
  realtime core_reset_fell = 0.0;
  realtime core_rise_seen = 0.0;
  realtime link_rise_seen[LINK_SLOTS];

  always @(posedge core_clk) core_rise_seen = $realtime;

  // Values before the edge, as the link side's flops see them
  function automatic void core_reset_port_check(int link, bit mpdu_ready, bit ba_ready,
                                                bit cut_valid);
    link_rise_seen[link] = $realtime;
    if (core_port_watch && !core_rst_n && (mpdu_ready || ba_ready || cut_valid))
      sb.error($sformatf("%s ports active at the %s_clk edge %0.3f ns after core_rst_n fell (mpdu_ready %0d ba_ready %0d cut_valid %0d)",
                         link_name(link), link_name(link), $realtime - core_reset_fell,
                         mpdu_ready, ba_ready, cut_valid));
  endfunction

  always @(posedge lnk6_clk) core_reset_port_check(0, lnk6_mpdu_ready, lnk6_ba_ready, lnk6_cut_valid);
  always @(posedge lnk5_clk) core_reset_port_check(1, lnk5_mpdu_ready, lnk5_ba_ready, lnk5_cut_valid);
  always @(posedge lnk2_clk) core_reset_port_check(2, lnk2_mpdu_ready, lnk2_ba_ready, lnk2_cut_valid);

  // As assert_core_reset, at the present instant
  task automatic core_reset_now();
    core_rst_n      = 1'b0;
    core_reset_fell = $realtime;
    sb.core_reset();
    for (int link = 0; link < LINKS; link++) begin
      next_tag[link]       = 0;
      records_queued[link] = 0;
      ba_count_seen[link]  = 0;
      for (int flow = 0; flow < FLOWS; flow++)
        ba_target[link][flow] = 0;
    end
  endtask

  function automatic realtime rise_after(realtime last, realtime period, realtime after);
    realtime at;
    at = last;
    while (at <= after)
      at += period;
    return at;
  endfunction

  // A time at least two link cycles ahead with the link clock low. Kind 0 is
  // 100 ps before a link edge that comes before the next core_clk edge, kind 1
  // the given fraction of a core cycle.
  function automatic realtime reset_point(int link, int kind, real fraction);
    realtime period;
    realtime edge_at;
    realtime at;
    realtime low_from;
    period = link_period[link];
    if (kind == 0) begin
      edge_at = rise_after(link_rise_seen[link], period, $realtime + 2 * period);
      while (rise_after(core_rise_seen, core_period, edge_at - 0.1) <= edge_at + 0.01)
        edge_at += period;
      return edge_at - 0.1;
    end
    at = rise_after(core_rise_seen, core_period, $realtime + 2 * period) + fraction * core_period;
    forever begin
      low_from = rise_after(link_rise_seen[link], period, at - period) + period / 2;
      if (at > low_from + 0.03 && at < low_from + period / 2 - 0.03)
        return at;
      at += core_period;
    end
  endfunction

  // A START and a BlockAck record go on the pins at the link's falling edge
  // before the chosen point, and core_rst_n falls there. Both must wait for
  // the end of the handshake, and the A-MPDU then gets its commands and MARK.
  task automatic core_reset_at_link(int link, int kind, real fraction, bit commands_waiting,
                                    bit after_link_reset);
    realtime     at;
    realtime     low_from;
    longint      events[LINKS];
    longint      beats[LINKS];
    longint      cuts[LINKS];
    logic [31:0] value;

    if (commands_waiting) begin
      channel[link].cut_ready_mode = 0;
      mark_ampdu(link, 20, 3, 3);
      wait_core(100);
    end
    for (int other = 0; other < LINKS; other++)
      channel[other].cut_withdraw_allowed = 1;

    if (after_link_reset) begin
      link_negedge(link);
      set_link_reset(link, 1'b0);
      sb.link_reset(link);
      wait_link(link, 4);
      set_link_reset(link, 1'b1);
    end

    at       = reset_point(link, kind, fraction);
    low_from = rise_after(link_rise_seen[link], link_period[link], at - link_period[link]) +
               link_period[link] / 2;
    #(low_from - link_period[link] / 4 - $realtime);
    queue_ampdu(link, 21, 0, 3, 24'd0, even_offsets(6, 100, 10), 3, 1);
    queue_blockack(link, 22, 0, random_bitmap(50));
    #(at - $realtime);
    core_reset_now();
    for (int other = 0; other < LINKS; other++) begin
      events[other] = channel[other].mpdu_accepted;
      beats[other]  = channel[other].ba_beats_accepted;
      cuts[other]   = channel[other].cut_accepted;
    end

    wait_core(24);
    for (int other = 0; other < LINKS; other++)
      if (channel[other].mpdu_accepted != events[other] ||
          channel[other].ba_beats_accepted != beats[other] ||
          channel[other].cut_accepted != cuts[other])
        sb.error($sformatf("%s took %0d MPDU event(s), %0d beat(s) and %0d command(s) during the core reset",
                           link_name(other), channel[other].mpdu_accepted - events[other],
                           channel[other].ba_beats_accepted - beats[other],
                           channel[other].cut_accepted - cuts[other]));
    release_core_reset(0);
    for (int other = 0; other < LINKS; other++) begin
      channel[other].cut_ready_mode       = 1;
      channel[other].cut_withdraw_allowed = 0;
    end
    after_core_release();
    drain();
    check_drained();
    reg_read(link_counter_reg(link, MARK_COUNT), value);
    if (value != 1)
      sb.error($sformatf("%s MARK_COUNT %0d after the core reset, expected 1 for the A-MPDU presented during it",
                         link_name(link), value));
    check_counters();
  endtask

  task automatic test_reset_core_links();
    real fractions[4] = '{0.1, 0.35, 0.6, 0.85};
    common_setup();
    retry_ready_mode = 1;
    core_port_watch  = 1;
    for (int link = 0; link < LINKS; link++) begin
      sb.begin_case($sformatf("reset_core_links/%s_before_link_edge", link_name(link)));
      core_reset_at_link(link, 0, 0.0, 1, 0);
      sb.end_case();

      sb.begin_case($sformatf("reset_core_links/%s_gated", link_name(link)));
      reg_write(REG_GATE_HOLD, 4);
      wait_core(100);
      core_reset_at_link(link, 0, 0.0, 0, 0);
      reg_write(REG_GATE_HOLD, 16);
      sb.end_case();

      sb.begin_case($sformatf("reset_core_links/%s_after_link_reset", link_name(link)));
      core_reset_at_link(link, 0, 0.0, 0, 1);
      sb.end_case();

      sb.begin_case($sformatf("reset_core_links/%s_core_phases", link_name(link)));
      foreach (fractions[index])
        core_reset_at_link(link, 1, fractions[index], index % 2 == 0, 0);
      sb.end_case();
    end
    core_port_watch = 0;
  endtask

  // White-box reset capture cases, built only by tb/run.sh: they read
  // registers inside the design, which the sign-off bench may not
`ifdef RESET_CAPTURE
`include "rtwt_reset_capture.svh"
`endif

  // ==========================================================================
  // Run control
  // ==========================================================================

  function automatic int name_hash(string text);
    int hash;
    hash = 7;
    for (int index = 0; index < text.len(); index++)
      hash = (hash * 31 + text[index]) % 100003;
    return hash;
  endfunction

  initial begin
    real period_ns;
    int  hash;
    int  errors_allowed;

    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period = period_ns;
    if ($value$plusargs("max_errors=%d", errors_allowed))
      sb.max_errors = errors_allowed;
    sb.verbose = $test$plusargs("verbose");
    sb.trace   = $test$plusargs("trace");
    link_period[0] = 1.5625 * core_period / 1.25;
    link_period[1] = 3.125 * core_period / 1.25;
    link_period[2] = 6.25 * core_period / 1.25;

    // Phases differ from run to run
    hash          = name_hash(test_name);
    core_phase    = 0.1 + 0.05 * (hash % 11);
    link_phase[0] = 0.13 + 0.07 * ((hash / 11) % 13);
    link_phase[1] = 0.41 + 0.11 * ((hash / 143) % 17);
    link_phase[2] = 0.77 + 0.19 * ((hash / 2431) % 19);

    // Bench state starts cleared, whatever the simulator put into it
    for (int link = 0; link < LINKS; link++) begin
      link_clock_stopped[link] = 0;
      quiet_waiting[link]      = 0;
      next_tag[link]           = 0;
      generator_run[link]      = 0;
      filler_run[link]         = 0;
      records_queued[link]     = 0;
      ba_count_seen[link]      = 0;
      for (int flow = 0; flow < FLOWS; flow++) begin
        next_sn[link][flow]   = 0;
        ba_target[link][flow] = 0;
      end
    end

    sb.core_period = core_period;
    for (int link = 0; link < LINKS; link++)
      sb.link_period[link] = link_period[link];
    for (int link = 0; link < LINKS; link++)
      channel[link] = new();

    fork
      core_clock_loop();
      link_clock_loop(0);
      link_clock_loop(1);
      link_clock_loop(2);
    join_none

    if (test_name == "reset_start") begin
      sb.begin_case("reset_start/link_before_core");
      bring_up_staggered();
    end else begin
      bring_up();
    end
    -> brought_up;
  end

  // Each test runs from its own process, which keeps the generated code of
  // one test apart from the others and lets it compile in parallel.
  event brought_up;

  task automatic finish_run();
    if (sb.errors > 0) begin
      $display("BENCH FAIL %0d error(s)", sb.errors);
      $fatal(1, "testbench mismatch");
    end
    $display("INFO %0d core cycles, %0.1f ns simulated", core_cycles, $realtime);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    @(brought_up);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    @(brought_up);
    if (test_name == "axil") begin
      test_axil();
      finish_run();
    end
  end

  initial begin
    @(brought_up);
    if (test_name == "trunc") begin
      test_trunc();
      core_reset_pulse(1);
      test_cut_limit();
      core_reset_pulse(1);
      test_cut_stall();
      finish_run();
    end
  end

  initial begin
    @(brought_up);
    if (test_name == "recon") begin
      test_recon();
      core_reset_pulse(1);
      test_mark_release();
      core_reset_pulse(1);
      test_stray_drops();
      finish_run();
    end
  end

  initial begin
    @(brought_up);
    if (test_name == "retry") begin
      test_retry();
      finish_run();
    end
  end

  initial begin
    @(brought_up);
    if (test_name == "sched_quiet") begin
      test_schedule_latency();
      core_reset_pulse(1);
      test_sched_far();
      core_reset_pulse(1);
      test_sched_quiet();
      core_reset_pulse(1);
      test_quiet_count();
      finish_run();
    end
  end

  initial begin
    @(brought_up);
    if (test_name == "sched_far") begin
      test_sched_far();
      finish_run();
    end
  end

  initial begin
    @(brought_up);
    if (test_name == "gating") begin
      test_gating();
      finish_run();
    end
  end

  initial begin
    @(brought_up);
    if (test_name == "reset_core") begin
      test_reset_core();
      core_reset_pulse(1);
      test_reset_core_links();
      test_reset_both_tbtt();
      finish_run();
    end
  end

  initial begin
    @(brought_up);
    if (test_name == "reset_ctl") begin
      test_reset_ctl();
      finish_run();
    end
  end

  initial begin
    @(brought_up);
    if (test_name == "models") begin
      test_models();
      finish_run();
    end
  end

  initial begin
    @(brought_up);
    if (test_name == "reset_links") begin
      test_reset_links();
      finish_run();
    end
  end

  initial begin
    @(brought_up);
    if (test_name == "reset_start") begin
      test_reset_start();
      finish_run();
    end
  end

  initial begin
    @(brought_up);
    if (test_name == "gate_idle") begin
      test_gate_idle();
      finish_run();
    end
  end

  initial begin
    @(brought_up);
    if (test_name == "mark_carry") begin
      test_mark_carry();
      finish_run();
    end
  end

  initial begin
    @(brought_up);
    case (test_name)
      "workload", "axil", "trunc", "recon", "retry", "sched_quiet", "gating", "reset_core",
      "reset_ctl", "reset_links", "models", "reset_start", "gate_idle", "mark_carry",
      "sched_far": ;
`ifdef RESET_CAPTURE
      "reset_capture": ;
`endif
      default: sb.error($sformatf("unknown test %s", test_name));
    endcase
  end

  // Watchdog
  initial begin
    realtime limit;
    string   name;
    limit = watchdog_ns;
    if ($value$plusargs("test=%s", name) && name == "mark_carry")
      limit = 800000.0;
    if ($value$plusargs("watchdog_ns=%f", limit))
      ;
    #(limit);
    $display("BENCH FAIL watchdog at %0.1f ns in %s", $realtime, sb.case_name);
    $fatal(1, "watchdog");
  end

endmodule
