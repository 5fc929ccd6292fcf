// ----------------------------------------------------------------------------
// axil_regs.sv
// AXI4-Lite register file on ctl_clk
// ----------------------------------------------------------------------------

module axil_regs
  import rtwt_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic [11:0]    awaddr,
  input  logic           awvalid,
  output logic           awready,
  input  logic [31:0]    wdata,
  input  logic [3:0]     wstrb,
  input  logic           wvalid,
  output logic           wready,
  output logic [1:0]     bresp,
  output logic           bvalid,
  input  logic           bready,
  input  logic [11:0]    araddr,
  input  logic           arvalid,
  output logic           arready,
  output logic [31:0]    rdata,
  output logic [1:0]     rresp,
  output logic           rvalid,
  input  logic           rready,
  output logic [15:0]    tsf_prescale,
  output logic [7:0]     gate_hold,
  output link_config_t   config_lnk6,
  output link_config_t   config_lnk5,
  output link_config_t   config_lnk2,
  input  link_counters_t counters_lnk6,
  input  link_counters_t counters_lnk5,
  input  link_counters_t counters_lnk2,
  input  link_status_t   status_lnk6,
  input  link_status_t   status_lnk5,
  input  link_status_t   status_lnk2,
  input  logic [31:0]    desc_errors,
  input  logic [31:0]    setup_count,
  input  logic [31:0]    release_count,
  input  logic [31:0]    retry_count,
  input  logic           init_done
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE = 32'h5254_5701;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Global word offsets
  localparam logic [5:0] REG_ID            = 6'h00;
  localparam logic [5:0] REG_TSF_PRESCALE  = 6'h01;
  localparam logic [5:0] REG_GATE_HOLD     = 6'h02;
  localparam logic [5:0] REG_STATUS        = 6'h03;
  localparam logic [5:0] REG_DESC_ERRORS   = 6'h04;
  localparam logic [5:0] REG_SETUP_COUNT   = 6'h05;
  localparam logic [5:0] REG_RELEASE_COUNT = 6'h06;
  localparam logic [5:0] REG_RETRY_COUNT   = 6'h07;

  // Per-link word offsets
  localparam logic [5:0] REG_BA_RESPONSE   = 6'h00;
  localparam logic [5:0] REG_BEACON_INT    = 6'h01;
  localparam logic [5:0] REG_NEXT_TBTT     = 6'h02;
  localparam logic [5:0] REG_TSF_LO        = 6'h03;
  localparam logic [5:0] REG_TSF_HI        = 6'h04;
  localparam logic [5:0] REG_QUIET_CTRL    = 6'h05;
  localparam logic [5:0] REG_SP_START      = 6'h06;
  localparam logic [5:0] REG_SP_STATUS     = 6'h07;
  localparam logic [5:0] REG_BA_COUNT      = 6'h08;
  localparam logic [5:0] REG_MARK_COUNT    = 6'h09;
  localparam logic [5:0] REG_CUT_COUNT     = 6'h0A;
  localparam logic [5:0] REG_BA_DROPS      = 6'h0B;
  localparam logic [5:0] REG_EVENT_ERRORS  = 6'h0C;

  function automatic logic [31:0] merge(input logic [31:0] old_value,
                                        input logic [31:0] new_value,
                                        input logic [3:0]  strobe);
    for (int lane = 0; lane < 4; lane++) begin
      if (strobe[lane]) begin
        old_value[8*lane +: 8] = new_value[8*lane +: 8];
      end
    end
    return old_value;
  endfunction

  link_config_t   [2:0]       link_config;
  link_counters_t [2:0]       link_counters;
  link_status_t   [2:0]       link_status;
  logic           [2:0][31:0] tsf_high;

  assign config_lnk6 = link_config[0];
  assign config_lnk5 = link_config[1];
  assign config_lnk2 = link_config[2];

  assign link_counters[0] = counters_lnk6;
  assign link_counters[1] = counters_lnk5;
  assign link_counters[2] = counters_lnk2;

  assign link_status[0] = status_lnk6;
  assign link_status[1] = status_lnk5;
  assign link_status[2] = status_lnk2;

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        aw_held;
  logic        w_held;
  logic [11:2] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        aw_fire;
  logic        w_fire;
  logic        b_fire;
  logic        write_go;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;

  assign awready = awready_q & rst_n;
  assign wready  = wready_q & rst_n;
  assign bvalid  = bvalid_q & rst_n;

  assign aw_fire  = awvalid & awready;
  assign w_fire   = wvalid & wready;
  assign b_fire   = bvalid & bready;
  assign write_go = aw_held & w_held;

  assign aw_held_next = (aw_held | aw_fire) & ~write_go;
  assign w_held_next  = (w_held | w_fire) & ~write_go;
  assign bvalid_next  = write_go | (bvalid_q & ~b_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awready_q <= 1'b1;
      wready_q  <= 1'b1;
      bvalid_q  <= 1'b0;
      aw_held   <= 1'b0;
      w_held    <= 1'b0;
    end else begin
      awready_q <= ~aw_held_next & ~bvalid_next;
      wready_q  <= ~w_held_next & ~bvalid_next;
      bvalid_q  <= bvalid_next;
      aw_held   <= aw_held_next;
      w_held    <= w_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr   <= '0;
      write_data   <= '0;
      write_strobe <= '0;
    end else begin
      if (aw_fire) begin
        write_addr <= awaddr[11:2];
      end
      if (w_fire) begin
        write_data   <= wdata;
        write_strobe <= wstrb;
      end
    end
  end

  // Write decode
  logic [5:0] write_offset;
  logic       write_mapped;

  assign write_offset = write_addr[7:2];

  always_comb begin
    if (write_addr[11:10] != 2'd0) begin
      write_mapped = 1'b0;
    end else if (write_addr[9:8] == 2'd0) begin
      write_mapped = write_offset <= REG_RETRY_COUNT;
    end else begin
      write_mapped = write_offset <= REG_EVENT_ERRORS;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bresp <= RESP_OKAY;
    end else if (write_go) begin
      bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // Global registers
  logic global_write;

  assign global_write = write_go & (write_addr[11:8] == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tsf_prescale <= 16'd800;
      gate_hold    <= 8'd16;
    end else if (global_write) begin
      if (write_offset == REG_TSF_PRESCALE) begin
        tsf_prescale <= 16'(merge({16'd0, tsf_prescale}, write_data, write_strobe));
      end
      if (write_offset == REG_GATE_HOLD) begin
        gate_hold <= 8'(merge({24'd0, gate_hold}, write_data, write_strobe));
      end
    end
  end

  // Per-link registers
  // TSF_LO writes go straight into the low half of tsf_value, because the core
  // samples tsf_value only on a tsf_toggle edge.
  for (genvar link = 0; link < 3; link++) begin : g_link
    logic link_write;

    assign link_write = write_go
                      & (write_addr[11:10] == 2'd0)
                      & (write_addr[9:8] == 2'(link + 1));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link_config[link].ba_response_time <= 16'd48;
        link_config[link].beacon_interval  <= 16'd100;
        link_config[link].tbtt_value       <= '0;
        link_config[link].tbtt_toggle      <= 1'b0;
        link_config[link].tsf_value        <= '0;
        link_config[link].tsf_toggle       <= 1'b0;
        link_config[link].quiet_enable     <= 1'b1;
      end else if (link_write) begin
        case (write_offset)
          REG_BA_RESPONSE: begin
            link_config[link].ba_response_time <= 16'(merge({16'd0, link_config[link].ba_response_time}, write_data, write_strobe));
          end
          REG_BEACON_INT: begin
            link_config[link].beacon_interval <= 16'(merge({16'd0, link_config[link].beacon_interval}, write_data, write_strobe));
          end
          REG_NEXT_TBTT: begin
            link_config[link].tbtt_value  <= merge(link_config[link].tbtt_value, write_data, write_strobe);
            link_config[link].tbtt_toggle <= ~link_config[link].tbtt_toggle;
          end
          REG_TSF_LO: begin
            link_config[link].tsf_value[31:0] <= merge(link_config[link].tsf_value[31:0], write_data, write_strobe);
          end
          REG_TSF_HI: begin
            link_config[link].tsf_value[63:32] <= merge(link_config[link].tsf_value[63:32], write_data, write_strobe);
            link_config[link].tsf_toggle       <= ~link_config[link].tsf_toggle;
          end
          REG_QUIET_CTRL: begin
            if (write_strobe[0]) begin
              link_config[link].quiet_enable <= write_data[0];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic        arready_q;
  logic        rvalid_q;
  logic        read_pending;
  logic [11:2] read_addr;
  logic        ar_fire;
  logic        r_fire;
  logic        rvalid_next;

  assign arready = arready_q & rst_n;
  assign rvalid  = rvalid_q & rst_n;

  assign ar_fire     = arvalid & arready;
  assign r_fire      = rvalid & rready;
  assign rvalid_next = read_pending | (rvalid_q & ~r_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arready_q    <= 1'b1;
      rvalid_q     <= 1'b0;
      read_pending <= 1'b0;
      read_addr    <= '0;
    end else begin
      arready_q    <= ~ar_fire & ~rvalid_next;
      rvalid_q     <= rvalid_next;
      read_pending <= ar_fire;
      if (ar_fire) begin
        read_addr <= araddr[11:2];
      end
    end
  end

  // Read decode
  logic [1:0]  read_block;
  logic [5:0]  read_offset;
  logic [31:0] read_data;
  logic        read_mapped;

  assign read_block  = read_addr[9:8] == 2'd0 ? 2'd0 : read_addr[9:8] - 2'd1;
  assign read_offset = read_addr[7:2];

  // Counters and status are core_clk registers sampled over the synchronous
  // core-to-ctl path, so each 32-bit value is taken from a single core edge.
  always_comb begin
    read_data   = '0;
    read_mapped = 1'b1;
    if (read_addr[11:10] != 2'd0) begin
      read_mapped = 1'b0;
    end else if (read_addr[9:8] == 2'd0) begin
      case (read_offset)
        REG_ID: begin
          read_data = ID_VALUE;
        end
        REG_TSF_PRESCALE: begin
          read_data = {16'd0, tsf_prescale};
        end
        REG_GATE_HOLD: begin
          read_data = {24'd0, gate_hold};
        end
        REG_STATUS: begin
          read_data = {28'd0, status_lnk2.reset_busy, status_lnk5.reset_busy, status_lnk6.reset_busy, init_done};
        end
        REG_DESC_ERRORS: begin
          read_data = desc_errors;
        end
        REG_SETUP_COUNT: begin
          read_data = setup_count;
        end
        REG_RELEASE_COUNT: begin
          read_data = release_count;
        end
        REG_RETRY_COUNT: begin
          read_data = retry_count;
        end
        default: begin
          read_mapped = 1'b0;
        end
      endcase
    end else begin
      case (read_offset)
        REG_BA_RESPONSE: begin
          read_data = {16'd0, link_config[read_block].ba_response_time};
        end
        REG_BEACON_INT: begin
          read_data = {16'd0, link_config[read_block].beacon_interval};
        end
        REG_NEXT_TBTT: begin
          read_data = link_status[read_block].next_tbtt;
        end
        REG_TSF_LO: begin
          read_data = link_status[read_block].tsf[31:0];
        end
        REG_TSF_HI: begin
          read_data = tsf_high[read_block];
        end
        REG_QUIET_CTRL: begin
          read_data = {31'd0, link_config[read_block].quiet_enable};
        end
        REG_SP_START: begin
          read_data = link_status[read_block].sp_start;
        end
        REG_SP_STATUS: begin
          read_data = {31'd0, link_status[read_block].sp_valid};
        end
        REG_BA_COUNT: begin
          read_data = link_counters[read_block].ba_count;
        end
        REG_MARK_COUNT: begin
          read_data = link_counters[read_block].mark_count;
        end
        REG_CUT_COUNT: begin
          read_data = link_counters[read_block].cut_count;
        end
        REG_BA_DROPS: begin
          read_data = link_counters[read_block].ba_drops;
        end
        REG_EVENT_ERRORS: begin
          read_data = link_counters[read_block].event_errors;
        end
        default: begin
          read_mapped = 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdata <= '0;
      rresp <= RESP_OKAY;
    end else if (read_pending) begin
      rdata <= read_data;
      rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // TSF_HI snapshot, taken with the TSF_LO read data
  for (genvar link = 0; link < 3; link++) begin : g_snapshot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tsf_high[link] <= '0;
      end else if (read_pending
                   && (read_addr[11:10] == 2'd0)
                   && (read_addr[9:8] == 2'(link + 1))
                   && (read_offset == REG_TSF_LO)) begin
        tsf_high[link] <= link_status[link].tsf[63:32];
      end
    end
  end

endmodule
