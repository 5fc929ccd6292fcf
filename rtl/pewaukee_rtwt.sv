// ----------------------------------------------------------------------------
// pewaukee_rtwt.sv
// Restricted-TWT and quieting controller, top level
// ----------------------------------------------------------------------------

module pewaukee_rtwt
  import rtwt_pkg::*;
#(
  parameter int MPDU_WINDOW = 32
) (
  // South: clock, reset and scan
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  // North: host descriptors
  input  logic [127:0] desc_tdata,
  input  logic         desc_tvalid,
  output logic         desc_tready,

  // North: retry descriptors
  output logic [63:0]  retry_data,
  output logic         retry_valid,
  input  logic         retry_ready,

  // West: AXI4-Lite on ctl_clk
  output logic         ctl_clk_out,
  input  logic         ctl_rst_n,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [11:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,

  // West: quiet elements
  output logic [63:0]  quiet6_data,
  output logic         quiet6_valid,
  input  logic         quiet6_ready,
  output logic [63:0]  quiet5_data,
  output logic         quiet5_valid,
  input  logic         quiet5_ready,
  output logic [63:0]  quiet2_data,
  output logic         quiet2_valid,
  input  logic         quiet2_ready,

  // East: 6 GHz link
  input  logic         lnk6_clk,
  input  logic         lnk6_rst_n,
  input  logic [47:0]  lnk6_mpdu_data,
  input  logic         lnk6_mpdu_valid,
  output logic         lnk6_mpdu_ready,
  output logic [15:0]  lnk6_cut_data,
  output logic         lnk6_cut_valid,
  input  logic         lnk6_cut_ready,
  input  logic [63:0]  lnk6_ba_data,
  input  logic         lnk6_ba_last,
  input  logic         lnk6_ba_valid,
  output logic         lnk6_ba_ready,

  // East: 5 GHz link
  input  logic         lnk5_clk,
  input  logic         lnk5_rst_n,
  input  logic [47:0]  lnk5_mpdu_data,
  input  logic         lnk5_mpdu_valid,
  output logic         lnk5_mpdu_ready,
  output logic [15:0]  lnk5_cut_data,
  output logic         lnk5_cut_valid,
  input  logic         lnk5_cut_ready,
  input  logic [63:0]  lnk5_ba_data,
  input  logic         lnk5_ba_last,
  input  logic         lnk5_ba_valid,
  output logic         lnk5_ba_ready,

  // East: 2.4 GHz link
  input  logic         lnk2_clk,
  input  logic         lnk2_rst_n,
  input  logic [47:0]  lnk2_mpdu_data,
  input  logic         lnk2_mpdu_valid,
  output logic         lnk2_mpdu_ready,
  output logic [15:0]  lnk2_cut_data,
  output logic         lnk2_cut_valid,
  input  logic         lnk2_cut_ready,
  input  logic [63:0]  lnk2_ba_data,
  input  logic         lnk2_ba_last,
  input  logic         lnk2_ba_valid,
  output logic         lnk2_ba_ready
);

  // --------------------------------------------------------------------------
  // Clocks, gates and resets
  // --------------------------------------------------------------------------

  logic clk_core_free;
  logic clk_core_shared;
  logic clk_core_lnk6;
  logic clk_core_lnk5;
  logic clk_core_lnk2;
  logic clk_ctl;
  logic clk_lnk6;
  logic clk_lnk5;
  logic clk_lnk2;

  logic rst_core_n;
  logic rst_ctl_n;
  logic rst_lnk6_n;
  logic rst_lnk5_n;
  logic rst_lnk2_n;

  logic enable_shared;
  logic enable_lnk6;
  logic enable_lnk5;
  logic enable_lnk2;

  logic wake_shared;
  logic wake_lnk6;
  logic wake_lnk5;
  logic wake_lnk2;

  logic [7:0] gate_hold;

  clk_rst u_clk_rst (
    .core_clk        (core_clk),
    .lnk6_clk        (lnk6_clk),
    .lnk5_clk        (lnk5_clk),
    .lnk2_clk        (lnk2_clk),
    .core_rst_n      (core_rst_n),
    .ctl_rst_n       (ctl_rst_n),
    .lnk6_rst_n      (lnk6_rst_n),
    .lnk5_rst_n      (lnk5_rst_n),
    .lnk2_rst_n      (lnk2_rst_n),
    .test_mode       (test_mode),
    .wake_shared     (wake_shared),
    .wake_lnk6       (wake_lnk6),
    .wake_lnk5       (wake_lnk5),
    .wake_lnk2       (wake_lnk2),
    .gate_hold       (gate_hold),
    .clk_core_free   (clk_core_free),
    .clk_core_shared (clk_core_shared),
    .clk_core_lnk6   (clk_core_lnk6),
    .clk_core_lnk5   (clk_core_lnk5),
    .clk_core_lnk2   (clk_core_lnk2),
    .clk_ctl         (clk_ctl),
    .clk_lnk6        (clk_lnk6),
    .clk_lnk5        (clk_lnk5),
    .clk_lnk2        (clk_lnk2),
    .ctl_clk_out     (ctl_clk_out),
    .rst_core_n      (rst_core_n),
    .rst_ctl_n       (rst_ctl_n),
    .rst_lnk6_n      (rst_lnk6_n),
    .rst_lnk5_n      (rst_lnk5_n),
    .rst_lnk2_n      (rst_lnk2_n),
    .enable_shared   (enable_shared),
    .enable_lnk6     (enable_lnk6),
    .enable_lnk5     (enable_lnk5),
    .enable_lnk2     (enable_lnk2)
  );

  // Scan outputs are driven by the stitched chains after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Unit resets
  // --------------------------------------------------------------------------

  // Each unit takes the core reset from a flop of its own in its clock domain,
  // so reset enters logic from a local register and no reset net spans the
  // block. keep stops synthesis from merging the copies of one clock into a
  // single flop. Port handshakes still use rst_core_n, which asserts at once.
  // The link crossings' copies are on the free clock, so their handshakes
  // start one edge after the synchronizer even when a link region is gated.
  logic rst_cdc_lnk6_n;
  logic rst_cdc_lnk5_n;
  logic rst_cdc_lnk2_n;
  logic rst_assembler_lnk6_n;
  logic rst_assembler_lnk5_n;
  logic rst_assembler_lnk2_n;
  logic rst_trunc_lnk6_n;
  logic rst_trunc_lnk5_n;
  logic rst_trunc_lnk2_n;
  logic rst_sched_lnk6_n;
  logic rst_sched_lnk5_n;
  logic rst_sched_lnk2_n;
  logic rst_quiet_lnk6_n;
  logic rst_quiet_lnk5_n;
  logic rst_quiet_lnk2_n;
  logic rst_ingress_n;
  logic rst_recon_n;
  logic rst_retry_n;

  // Link regions
  (* keep *)
  always_ff @(posedge clk_core_lnk6) begin
    rst_assembler_lnk6_n <= rst_core_n;
    rst_trunc_lnk6_n     <= rst_core_n;
  end

  (* keep *)
  always_ff @(posedge clk_core_lnk5) begin
    rst_assembler_lnk5_n <= rst_core_n;
    rst_trunc_lnk5_n     <= rst_core_n;
  end

  (* keep *)
  always_ff @(posedge clk_core_lnk2) begin
    rst_assembler_lnk2_n <= rst_core_n;
    rst_trunc_lnk2_n     <= rst_core_n;
  end

  // TSF counters and link crossings on the free clock
  (* keep *)
  always_ff @(posedge clk_core_free) begin
    rst_sched_lnk6_n <= rst_core_n;
    rst_sched_lnk5_n <= rst_core_n;
    rst_sched_lnk2_n <= rst_core_n;
    rst_cdc_lnk6_n   <= rst_core_n;
    rst_cdc_lnk5_n   <= rst_core_n;
    rst_cdc_lnk2_n   <= rst_core_n;
  end

  // Shared region
  (* keep *)
  always_ff @(posedge clk_core_shared) begin
    rst_quiet_lnk6_n <= rst_core_n;
    rst_quiet_lnk5_n <= rst_core_n;
    rst_quiet_lnk2_n <= rst_core_n;
    rst_ingress_n    <= rst_core_n;
    rst_recon_n      <= rst_core_n;
    rst_retry_n      <= rst_core_n;
  end

  // --------------------------------------------------------------------------
  // Register file on ctl_clk
  // --------------------------------------------------------------------------

  logic [15:0]    tsf_prescale;
  link_config_t   config_lnk6;
  link_config_t   config_lnk5;
  link_config_t   config_lnk2;
  link_counters_t counters_lnk6;
  link_counters_t counters_lnk5;
  link_counters_t counters_lnk2;
  link_status_t   status_lnk6;
  link_status_t   status_lnk5;
  link_status_t   status_lnk2;
  logic [31:0]    desc_errors;
  logic [31:0]    setup_count;
  logic [31:0]    release_count;
  logic [31:0]    retry_count;
  logic           recon_ready;
  logic           retry_init_done;

  axil_regs u_axil_regs (
    .clk           (clk_ctl),
    .rst_n         (rst_ctl_n),
    .awaddr        (axil_awaddr),
    .awvalid       (axil_awvalid),
    .awready       (axil_awready),
    .wdata         (axil_wdata),
    .wstrb         (axil_wstrb),
    .wvalid        (axil_wvalid),
    .wready        (axil_wready),
    .bresp         (axil_bresp),
    .bvalid        (axil_bvalid),
    .bready        (axil_bready),
    .araddr        (axil_araddr),
    .arvalid       (axil_arvalid),
    .arready       (axil_arready),
    .rdata         (axil_rdata),
    .rresp         (axil_rresp),
    .rvalid        (axil_rvalid),
    .rready        (axil_rready),
    .tsf_prescale  (tsf_prescale),
    .gate_hold     (gate_hold),
    .config_lnk6   (config_lnk6),
    .config_lnk5   (config_lnk5),
    .config_lnk2   (config_lnk2),
    .counters_lnk6 (counters_lnk6),
    .counters_lnk5 (counters_lnk5),
    .counters_lnk2 (counters_lnk2),
    .status_lnk6   (status_lnk6),
    .status_lnk5   (status_lnk5),
    .status_lnk2   (status_lnk2),
    .desc_errors   (desc_errors),
    .setup_count   (setup_count),
    .release_count (release_count),
    .retry_count   (retry_count),
    .init_done     (recon_ready & retry_init_done)
  );

  // --------------------------------------------------------------------------
  // Link crossings
  // --------------------------------------------------------------------------

  logic [47:0] event_data_lnk6;
  logic        event_valid_lnk6;
  logic        event_ready_lnk6;
  logic [63:0] beat_data_lnk6;
  logic        beat_last_lnk6;
  logic        beat_valid_lnk6;
  logic        beat_ready_lnk6;
  logic [15:0] cut_data_lnk6;
  logic        cut_valid_lnk6;
  logic        cut_ready_lnk6;
  logic        flush_lnk6;
  logic        reset_request_lnk6;
  logic        crossing_wake_lnk6;
  logic        end_done_lnk6;
  logic [STAMP_BITS-1:0] ends_done_lnk6;

  link_cdc u_link_cdc_lnk6 (
    .clk_link       (clk_lnk6),
    .rst_link_n     (rst_lnk6_n),
    .mpdu_data      (lnk6_mpdu_data),
    .mpdu_valid     (lnk6_mpdu_valid),
    .mpdu_ready     (lnk6_mpdu_ready),
    .ba_data        (lnk6_ba_data),
    .ba_last        (lnk6_ba_last),
    .ba_valid       (lnk6_ba_valid),
    .ba_ready       (lnk6_ba_ready),
    .cut_data       (lnk6_cut_data),
    .cut_valid      (lnk6_cut_valid),
    .cut_ready      (lnk6_cut_ready),
    .clk_core       (clk_core_lnk6),
    .clk_free       (clk_core_free),
    .rst_core_n     (rst_cdc_lnk6_n),
    .rst_early_n    (rst_core_n),
    .event_data     (event_data_lnk6),
    .event_valid    (event_valid_lnk6),
    .event_ready    (event_ready_lnk6),
    .beat_data      (beat_data_lnk6),
    .beat_last      (beat_last_lnk6),
    .beat_valid     (beat_valid_lnk6),
    .beat_ready     (beat_ready_lnk6),
    .core_cut_data  (cut_data_lnk6),
    .core_cut_valid (cut_valid_lnk6),
    .core_cut_ready (cut_ready_lnk6),
    .end_done       (end_done_lnk6),
    .flush          (flush_lnk6),
    .reset_request  (reset_request_lnk6),
    .wake           (crossing_wake_lnk6),
    .reset_busy     (status_lnk6.reset_busy)
  );

  logic [47:0] event_data_lnk5;
  logic        event_valid_lnk5;
  logic        event_ready_lnk5;
  logic [63:0] beat_data_lnk5;
  logic        beat_last_lnk5;
  logic        beat_valid_lnk5;
  logic        beat_ready_lnk5;
  logic [15:0] cut_data_lnk5;
  logic        cut_valid_lnk5;
  logic        cut_ready_lnk5;
  logic        flush_lnk5;
  logic        reset_request_lnk5;
  logic        crossing_wake_lnk5;
  logic        end_done_lnk5;
  logic [STAMP_BITS-1:0] ends_done_lnk5;

  link_cdc u_link_cdc_lnk5 (
    .clk_link       (clk_lnk5),
    .rst_link_n     (rst_lnk5_n),
    .mpdu_data      (lnk5_mpdu_data),
    .mpdu_valid     (lnk5_mpdu_valid),
    .mpdu_ready     (lnk5_mpdu_ready),
    .ba_data        (lnk5_ba_data),
    .ba_last        (lnk5_ba_last),
    .ba_valid       (lnk5_ba_valid),
    .ba_ready       (lnk5_ba_ready),
    .cut_data       (lnk5_cut_data),
    .cut_valid      (lnk5_cut_valid),
    .cut_ready      (lnk5_cut_ready),
    .clk_core       (clk_core_lnk5),
    .clk_free       (clk_core_free),
    .rst_core_n     (rst_cdc_lnk5_n),
    .rst_early_n    (rst_core_n),
    .event_data     (event_data_lnk5),
    .event_valid    (event_valid_lnk5),
    .event_ready    (event_ready_lnk5),
    .beat_data      (beat_data_lnk5),
    .beat_last      (beat_last_lnk5),
    .beat_valid     (beat_valid_lnk5),
    .beat_ready     (beat_ready_lnk5),
    .core_cut_data  (cut_data_lnk5),
    .core_cut_valid (cut_valid_lnk5),
    .core_cut_ready (cut_ready_lnk5),
    .end_done       (end_done_lnk5),
    .flush          (flush_lnk5),
    .reset_request  (reset_request_lnk5),
    .wake           (crossing_wake_lnk5),
    .reset_busy     (status_lnk5.reset_busy)
  );

  logic [47:0] event_data_lnk2;
  logic        event_valid_lnk2;
  logic        event_ready_lnk2;
  logic [63:0] beat_data_lnk2;
  logic        beat_last_lnk2;
  logic        beat_valid_lnk2;
  logic        beat_ready_lnk2;
  logic [15:0] cut_data_lnk2;
  logic        cut_valid_lnk2;
  logic        cut_ready_lnk2;
  logic        flush_lnk2;
  logic        reset_request_lnk2;
  logic        crossing_wake_lnk2;
  logic        end_done_lnk2;
  logic [STAMP_BITS-1:0] ends_done_lnk2;

  link_cdc u_link_cdc_lnk2 (
    .clk_link       (clk_lnk2),
    .rst_link_n     (rst_lnk2_n),
    .mpdu_data      (lnk2_mpdu_data),
    .mpdu_valid     (lnk2_mpdu_valid),
    .mpdu_ready     (lnk2_mpdu_ready),
    .ba_data        (lnk2_ba_data),
    .ba_last        (lnk2_ba_last),
    .ba_valid       (lnk2_ba_valid),
    .ba_ready       (lnk2_ba_ready),
    .cut_data       (lnk2_cut_data),
    .cut_valid      (lnk2_cut_valid),
    .cut_ready      (lnk2_cut_ready),
    .clk_core       (clk_core_lnk2),
    .clk_free       (clk_core_free),
    .rst_core_n     (rst_cdc_lnk2_n),
    .rst_early_n    (rst_core_n),
    .event_data     (event_data_lnk2),
    .event_valid    (event_valid_lnk2),
    .event_ready    (event_ready_lnk2),
    .beat_data      (beat_data_lnk2),
    .beat_last      (beat_last_lnk2),
    .beat_valid     (beat_valid_lnk2),
    .beat_ready     (beat_ready_lnk2),
    .core_cut_data  (cut_data_lnk2),
    .core_cut_valid (cut_valid_lnk2),
    .core_cut_ready (cut_ready_lnk2),
    .end_done       (end_done_lnk2),
    .flush          (flush_lnk2),
    .reset_request  (reset_request_lnk2),
    .wake           (crossing_wake_lnk2),
    .reset_busy     (status_lnk2.reset_busy)
  );

  // --------------------------------------------------------------------------
  // BlockAck assembly
  // --------------------------------------------------------------------------

  ba_record_t record_lnk6;
  logic       record_valid_lnk6;
  logic       record_ready_lnk6;
  logic       assembler_busy_lnk6;
  logic [STAMP_BITS-1:0] records_done_lnk6;

  ba_assembler u_ba_assembler_lnk6 (
    .clk          (clk_core_lnk6),
    .rst_n        (rst_assembler_lnk6_n),
    .flush        (flush_lnk6),
    .beat_data    (beat_data_lnk6),
    .beat_last    (beat_last_lnk6),
    .beat_valid   (beat_valid_lnk6),
    .beat_ready   (beat_ready_lnk6),
    .record       (record_lnk6),
    .record_valid (record_valid_lnk6),
    .record_ready (record_ready_lnk6),
    .ends_done    (ends_done_lnk6),
    .records_done (records_done_lnk6),
    .busy         (assembler_busy_lnk6),
    .drop_count   (counters_lnk6.ba_drops)
  );

  ba_record_t record_lnk5;
  logic       record_valid_lnk5;
  logic       record_ready_lnk5;
  logic       assembler_busy_lnk5;
  logic [STAMP_BITS-1:0] records_done_lnk5;

  ba_assembler u_ba_assembler_lnk5 (
    .clk          (clk_core_lnk5),
    .rst_n        (rst_assembler_lnk5_n),
    .flush        (flush_lnk5),
    .beat_data    (beat_data_lnk5),
    .beat_last    (beat_last_lnk5),
    .beat_valid   (beat_valid_lnk5),
    .beat_ready   (beat_ready_lnk5),
    .record       (record_lnk5),
    .record_valid (record_valid_lnk5),
    .record_ready (record_ready_lnk5),
    .ends_done    (ends_done_lnk5),
    .records_done (records_done_lnk5),
    .busy         (assembler_busy_lnk5),
    .drop_count   (counters_lnk5.ba_drops)
  );

  ba_record_t record_lnk2;
  logic       record_valid_lnk2;
  logic       record_ready_lnk2;
  logic       assembler_busy_lnk2;
  logic [STAMP_BITS-1:0] records_done_lnk2;

  ba_assembler u_ba_assembler_lnk2 (
    .clk          (clk_core_lnk2),
    .rst_n        (rst_assembler_lnk2_n),
    .flush        (flush_lnk2),
    .beat_data    (beat_data_lnk2),
    .beat_last    (beat_last_lnk2),
    .beat_valid   (beat_valid_lnk2),
    .beat_ready   (beat_ready_lnk2),
    .record       (record_lnk2),
    .record_valid (record_valid_lnk2),
    .record_ready (record_ready_lnk2),
    .ends_done    (ends_done_lnk2),
    .records_done (records_done_lnk2),
    .busy         (assembler_busy_lnk2),
    .drop_count   (counters_lnk2.ba_drops)
  );

  // --------------------------------------------------------------------------
  // Schedule engines
  // --------------------------------------------------------------------------

  sched_write_t  sched_write;
  logic [2:0]    sched_write_valid;
  logic [2:0]    sched_write_ready;
  sched_enable_t sched_enable;
  logic [2:0]    sched_enable_valid;

  logic [63:0] tsf_lnk6;
  logic        sp_valid_lnk6;
  logic [31:0] sp_start_lnk6;
  logic [31:0] sp_start_next_lnk6;
  logic [15:0] sp_duration_lnk6;
  logic [15:0] sp_interval_lnk6;
  logic [63:0] sp_members_lnk6;
  logic        sched_wake_lnk6;
  logic        sched_busy_lnk6;

  sched_engine u_sched_engine_lnk6 (
    .clk_free      (clk_core_free),
    .clk           (clk_core_shared),
    .rst_n         (rst_sched_lnk6_n),
    .tsf_prescale  (tsf_prescale),
    .tsf_value     (config_lnk6.tsf_value),
    .tsf_toggle    (config_lnk6.tsf_toggle),
    .config_valid  (rst_ctl_n),
    .write         (sched_write),
    .write_valid   (sched_write_valid[0]),
    .write_ready   (sched_write_ready[0]),
    .enable        (sched_enable),
    .enable_valid  (sched_enable_valid[0]),
    .tsf           (tsf_lnk6),
    .sp_valid      (sp_valid_lnk6),
    .sp_start      (sp_start_lnk6),
    .sp_start_next (sp_start_next_lnk6),
    .sp_duration   (sp_duration_lnk6),
    .sp_interval   (sp_interval_lnk6),
    .sp_members    (sp_members_lnk6),
    .wake          (sched_wake_lnk6),
    .busy          (sched_busy_lnk6)
  );

  logic [63:0] tsf_lnk5;
  logic        sp_valid_lnk5;
  logic [31:0] sp_start_lnk5;
  logic [31:0] sp_start_next_lnk5;
  logic [15:0] sp_duration_lnk5;
  logic [15:0] sp_interval_lnk5;
  logic [63:0] sp_members_lnk5;
  logic        sched_wake_lnk5;
  logic        sched_busy_lnk5;

  sched_engine u_sched_engine_lnk5 (
    .clk_free      (clk_core_free),
    .clk           (clk_core_shared),
    .rst_n         (rst_sched_lnk5_n),
    .tsf_prescale  (tsf_prescale),
    .tsf_value     (config_lnk5.tsf_value),
    .tsf_toggle    (config_lnk5.tsf_toggle),
    .config_valid  (rst_ctl_n),
    .write         (sched_write),
    .write_valid   (sched_write_valid[1]),
    .write_ready   (sched_write_ready[1]),
    .enable        (sched_enable),
    .enable_valid  (sched_enable_valid[1]),
    .tsf           (tsf_lnk5),
    .sp_valid      (sp_valid_lnk5),
    .sp_start      (sp_start_lnk5),
    .sp_start_next (sp_start_next_lnk5),
    .sp_duration   (sp_duration_lnk5),
    .sp_interval   (sp_interval_lnk5),
    .sp_members    (sp_members_lnk5),
    .wake          (sched_wake_lnk5),
    .busy          (sched_busy_lnk5)
  );

  logic [63:0] tsf_lnk2;
  logic        sp_valid_lnk2;
  logic [31:0] sp_start_lnk2;
  logic [31:0] sp_start_next_lnk2;
  logic [15:0] sp_duration_lnk2;
  logic [15:0] sp_interval_lnk2;
  logic [63:0] sp_members_lnk2;
  logic        sched_wake_lnk2;
  logic        sched_busy_lnk2;

  sched_engine u_sched_engine_lnk2 (
    .clk_free      (clk_core_free),
    .clk           (clk_core_shared),
    .rst_n         (rst_sched_lnk2_n),
    .tsf_prescale  (tsf_prescale),
    .tsf_value     (config_lnk2.tsf_value),
    .tsf_toggle    (config_lnk2.tsf_toggle),
    .config_valid  (rst_ctl_n),
    .write         (sched_write),
    .write_valid   (sched_write_valid[2]),
    .write_ready   (sched_write_ready[2]),
    .enable        (sched_enable),
    .enable_valid  (sched_enable_valid[2]),
    .tsf           (tsf_lnk2),
    .sp_valid      (sp_valid_lnk2),
    .sp_start      (sp_start_lnk2),
    .sp_start_next (sp_start_next_lnk2),
    .sp_duration   (sp_duration_lnk2),
    .sp_interval   (sp_interval_lnk2),
    .sp_members    (sp_members_lnk2),
    .wake          (sched_wake_lnk2),
    .busy          (sched_busy_lnk2)
  );

  assign status_lnk6.tsf      = tsf_lnk6;
  assign status_lnk6.sp_valid = sp_valid_lnk6;
  assign status_lnk6.sp_start = sp_start_lnk6;
  assign status_lnk5.tsf      = tsf_lnk5;
  assign status_lnk5.sp_valid = sp_valid_lnk5;
  assign status_lnk5.sp_start = sp_start_lnk5;
  assign status_lnk2.tsf      = tsf_lnk2;
  assign status_lnk2.sp_valid = sp_valid_lnk2;
  assign status_lnk2.sp_start = sp_start_lnk2;

  // --------------------------------------------------------------------------
  // Truncation units
  // --------------------------------------------------------------------------

  mark_t mark_lnk6;
  logic  mark_valid_lnk6;
  logic  mark_ready_lnk6;
  logic  trunc_busy_lnk6;

  trunc_unit #(
    .MPDU_WINDOW (MPDU_WINDOW)
  ) u_trunc_unit_lnk6 (
    .clk              (clk_core_lnk6),
    .rst_n            (rst_trunc_lnk6_n),
    .flush            (flush_lnk6),
    .event_data       (event_data_lnk6),
    .event_valid      (event_valid_lnk6),
    .event_ready      (event_ready_lnk6),
    .tsf              (tsf_lnk6[31:0]),
    .sp_valid         (sp_valid_lnk6),
    .sp_start_next    (sp_start_next_lnk6),
    .sp_members       (sp_members_lnk6),
    .ba_response_time (config_lnk6.ba_response_time),
    .cut_data         (cut_data_lnk6),
    .cut_valid        (cut_valid_lnk6),
    .cut_ready        (cut_ready_lnk6),
    .mark             (mark_lnk6),
    .mark_valid       (mark_valid_lnk6),
    .mark_ready       (mark_ready_lnk6),
    .records_done     (records_done_lnk6),
    .ends_done        (ends_done_lnk6),
    .end_done         (end_done_lnk6),
    .busy             (trunc_busy_lnk6),
    .cut_count        (counters_lnk6.cut_count),
    .event_errors     (counters_lnk6.event_errors)
  );

  mark_t mark_lnk5;
  logic  mark_valid_lnk5;
  logic  mark_ready_lnk5;
  logic  trunc_busy_lnk5;

  trunc_unit #(
    .MPDU_WINDOW (MPDU_WINDOW)
  ) u_trunc_unit_lnk5 (
    .clk              (clk_core_lnk5),
    .rst_n            (rst_trunc_lnk5_n),
    .flush            (flush_lnk5),
    .event_data       (event_data_lnk5),
    .event_valid      (event_valid_lnk5),
    .event_ready      (event_ready_lnk5),
    .tsf              (tsf_lnk5[31:0]),
    .sp_valid         (sp_valid_lnk5),
    .sp_start_next    (sp_start_next_lnk5),
    .sp_members       (sp_members_lnk5),
    .ba_response_time (config_lnk5.ba_response_time),
    .cut_data         (cut_data_lnk5),
    .cut_valid        (cut_valid_lnk5),
    .cut_ready        (cut_ready_lnk5),
    .mark             (mark_lnk5),
    .mark_valid       (mark_valid_lnk5),
    .mark_ready       (mark_ready_lnk5),
    .records_done     (records_done_lnk5),
    .ends_done        (ends_done_lnk5),
    .end_done         (end_done_lnk5),
    .busy             (trunc_busy_lnk5),
    .cut_count        (counters_lnk5.cut_count),
    .event_errors     (counters_lnk5.event_errors)
  );

  mark_t mark_lnk2;
  logic  mark_valid_lnk2;
  logic  mark_ready_lnk2;
  logic  trunc_busy_lnk2;

  trunc_unit #(
    .MPDU_WINDOW (MPDU_WINDOW)
  ) u_trunc_unit_lnk2 (
    .clk              (clk_core_lnk2),
    .rst_n            (rst_trunc_lnk2_n),
    .flush            (flush_lnk2),
    .event_data       (event_data_lnk2),
    .event_valid      (event_valid_lnk2),
    .event_ready      (event_ready_lnk2),
    .tsf              (tsf_lnk2[31:0]),
    .sp_valid         (sp_valid_lnk2),
    .sp_start_next    (sp_start_next_lnk2),
    .sp_members       (sp_members_lnk2),
    .ba_response_time (config_lnk2.ba_response_time),
    .cut_data         (cut_data_lnk2),
    .cut_valid        (cut_valid_lnk2),
    .cut_ready        (cut_ready_lnk2),
    .mark             (mark_lnk2),
    .mark_valid       (mark_valid_lnk2),
    .mark_ready       (mark_ready_lnk2),
    .records_done     (records_done_lnk2),
    .ends_done        (ends_done_lnk2),
    .end_done         (end_done_lnk2),
    .busy             (trunc_busy_lnk2),
    .cut_count        (counters_lnk2.cut_count),
    .event_errors     (counters_lnk2.event_errors)
  );

  // --------------------------------------------------------------------------
  // Quiet elements
  // --------------------------------------------------------------------------

  logic [63:0] quiet_data_lnk6;
  logic        quiet_valid_lnk6;
  logic        quiet_busy_lnk6;

  quiet_arm u_quiet_arm_lnk6 (
    .clk             (clk_core_shared),
    .rst_n           (rst_quiet_lnk6_n),
    .tsf             (tsf_lnk6),
    .sp_valid        (sp_valid_lnk6),
    .sp_start        (sp_start_lnk6),
    .sp_duration     (sp_duration_lnk6),
    .sp_interval     (sp_interval_lnk6),
    .beacon_interval (config_lnk6.beacon_interval),
    .tbtt_value      (config_lnk6.tbtt_value),
    .tbtt_toggle     (config_lnk6.tbtt_toggle),
    .config_valid    (rst_ctl_n),
    .quiet_enable    (config_lnk6.quiet_enable),
    .next_tbtt       (status_lnk6.next_tbtt),
    .quiet_data      (quiet_data_lnk6),
    .quiet_valid     (quiet_valid_lnk6),
    .quiet_ready     (quiet6_ready & enable_shared & rst_core_n),
    .busy            (quiet_busy_lnk6)
  );

  logic [63:0] quiet_data_lnk5;
  logic        quiet_valid_lnk5;
  logic        quiet_busy_lnk5;

  quiet_arm u_quiet_arm_lnk5 (
    .clk             (clk_core_shared),
    .rst_n           (rst_quiet_lnk5_n),
    .tsf             (tsf_lnk5),
    .sp_valid        (sp_valid_lnk5),
    .sp_start        (sp_start_lnk5),
    .sp_duration     (sp_duration_lnk5),
    .sp_interval     (sp_interval_lnk5),
    .beacon_interval (config_lnk5.beacon_interval),
    .tbtt_value      (config_lnk5.tbtt_value),
    .tbtt_toggle     (config_lnk5.tbtt_toggle),
    .config_valid    (rst_ctl_n),
    .quiet_enable    (config_lnk5.quiet_enable),
    .next_tbtt       (status_lnk5.next_tbtt),
    .quiet_data      (quiet_data_lnk5),
    .quiet_valid     (quiet_valid_lnk5),
    .quiet_ready     (quiet5_ready & enable_shared & rst_core_n),
    .busy            (quiet_busy_lnk5)
  );

  logic [63:0] quiet_data_lnk2;
  logic        quiet_valid_lnk2;
  logic        quiet_busy_lnk2;

  quiet_arm u_quiet_arm_lnk2 (
    .clk             (clk_core_shared),
    .rst_n           (rst_quiet_lnk2_n),
    .tsf             (tsf_lnk2),
    .sp_valid        (sp_valid_lnk2),
    .sp_start        (sp_start_lnk2),
    .sp_duration     (sp_duration_lnk2),
    .sp_interval     (sp_interval_lnk2),
    .beacon_interval (config_lnk2.beacon_interval),
    .tbtt_value      (config_lnk2.tbtt_value),
    .tbtt_toggle     (config_lnk2.tbtt_toggle),
    .config_valid    (rst_ctl_n),
    .quiet_enable    (config_lnk2.quiet_enable),
    .next_tbtt       (status_lnk2.next_tbtt),
    .quiet_data      (quiet_data_lnk2),
    .quiet_valid     (quiet_valid_lnk2),
    .quiet_ready     (quiet2_ready & enable_shared & rst_core_n),
    .busy            (quiet_busy_lnk2)
  );

  // A gated region completes a handshake only on an edge that clocks it
  assign quiet6_data  = quiet_data_lnk6;
  assign quiet6_valid = quiet_valid_lnk6 & enable_shared & rst_core_n;
  assign quiet5_data  = quiet_data_lnk5;
  assign quiet5_valid = quiet_valid_lnk5 & enable_shared & rst_core_n;
  assign quiet2_data  = quiet_data_lnk2;
  assign quiet2_valid = quiet_valid_lnk2 & enable_shared & rst_core_n;

  // --------------------------------------------------------------------------
  // Descriptor ingress
  // --------------------------------------------------------------------------

  setup_t setup;
  logic   setup_valid;
  logic   setup_ready;
  logic   ingress_ready;
  logic   ingress_busy;

  // Host descriptors wait until the scoreboards and queue state are cleared
  logic ingress_open;

  assign ingress_open = enable_shared & rst_core_n & recon_ready & retry_init_done;

  desc_ingress u_desc_ingress (
    .clk                (clk_core_shared),
    .rst_n              (rst_ingress_n),
    .tdata              (desc_tdata),
    .tvalid             (desc_tvalid & ingress_open),
    .tready             (ingress_ready),
    .sched_write        (sched_write),
    .sched_write_valid  (sched_write_valid),
    .sched_write_ready  (sched_write_ready),
    .sched_enable       (sched_enable),
    .sched_enable_valid (sched_enable_valid),
    .setup              (setup),
    .setup_valid        (setup_valid),
    .setup_ready        (setup_ready),
    .desc_errors        (desc_errors),
    .busy               (ingress_busy)
  );

  assign desc_tready = ingress_ready & ingress_open;

  // --------------------------------------------------------------------------
  // BlockAck reconciliation
  // --------------------------------------------------------------------------

  release_t release_record;
  logic     release_valid;
  logic     release_pop;
  logic     recon_busy;

  // Link order
  // Within a link, trunc_unit offers a MARK once the finished records have
  // reached its stamp, and ba_assembler a record once the finished ENDs have
  // reached its stamp. Both counts finish in link port order, so neither runs
  // ahead of a waiting stamp.

  // A grant pops a record or MARK in its link region, so it may be given only
  // on an edge that also clocks ba_recon

  ba_recon u_ba_recon (
    .clk                (clk_core_shared),
    .rst_n              (rst_recon_n),
    .record_lnk6        (record_lnk6),
    .record_valid_lnk6  (record_valid_lnk6 & enable_shared),
    .record_ready_lnk6  (record_ready_lnk6),
    .record_lnk5        (record_lnk5),
    .record_valid_lnk5  (record_valid_lnk5 & enable_shared),
    .record_ready_lnk5  (record_ready_lnk5),
    .record_lnk2        (record_lnk2),
    .record_valid_lnk2  (record_valid_lnk2 & enable_shared),
    .record_ready_lnk2  (record_ready_lnk2),
    .mark_lnk6          (mark_lnk6),
    .mark_valid_lnk6    (mark_valid_lnk6 & enable_shared),
    .mark_ready_lnk6    (mark_ready_lnk6),
    .mark_lnk5          (mark_lnk5),
    .mark_valid_lnk5    (mark_valid_lnk5 & enable_shared),
    .mark_ready_lnk5    (mark_ready_lnk5),
    .mark_lnk2          (mark_lnk2),
    .mark_valid_lnk2    (mark_valid_lnk2 & enable_shared),
    .mark_ready_lnk2    (mark_ready_lnk2),
    .setup              (setup),
    .setup_valid        (setup_valid),
    .setup_ready        (setup_ready),
    .release_record     (release_record),
    .release_valid      (release_valid),
    .release_pop        (release_pop),
    .ready              (recon_ready),
    .ba_count_lnk6      (counters_lnk6.ba_count),
    .ba_count_lnk5      (counters_lnk5.ba_count),
    .ba_count_lnk2      (counters_lnk2.ba_count),
    .mark_count_lnk6    (counters_lnk6.mark_count),
    .mark_count_lnk5    (counters_lnk5.mark_count),
    .mark_count_lnk2    (counters_lnk2.mark_count),
    .setup_count        (setup_count),
    .busy               (recon_busy)
  );

  // --------------------------------------------------------------------------
  // Retry queue manager
  // --------------------------------------------------------------------------

  logic [63:0] retry_data_raw;
  logic        retry_valid_raw;
  logic        retry_busy;

  retry_mgr u_retry_mgr (
    .clk            (clk_core_shared),
    .rst_n          (rst_retry_n),
    .release_record (release_record),
    .release_valid  (release_valid),
    .release_pop    (release_pop),
    .tsf_lnk6       (tsf_lnk6[31:0]),
    .tsf_lnk5       (tsf_lnk5[31:0]),
    .tsf_lnk2       (tsf_lnk2[31:0]),
    .retry_data     (retry_data_raw),
    .retry_valid    (retry_valid_raw),
    .retry_ready    (retry_ready & enable_shared & rst_core_n),
    .init_done      (retry_init_done),
    .release_count  (release_count),
    .retry_count    (retry_count),
    .busy           (retry_busy)
  );

  assign retry_data  = retry_data_raw;
  assign retry_valid = retry_valid_raw & enable_shared & rst_core_n;

  // --------------------------------------------------------------------------
  // Region wake-up
  // --------------------------------------------------------------------------

  // Link regions
  assign wake_lnk6 = crossing_wake_lnk6 | assembler_busy_lnk6 | trunc_busy_lnk6;
  assign wake_lnk5 = crossing_wake_lnk5 | assembler_busy_lnk5 | trunc_busy_lnk5;
  assign wake_lnk2 = crossing_wake_lnk2 | assembler_busy_lnk2 | trunc_busy_lnk2;

  // Shared region
  // A link reset request keeps the shared region clocked, so the queued MARK and
  // the handshake's acknowledge are not held up by a closed gate.
  assign wake_shared = desc_tvalid
                     | record_valid_lnk6 | record_valid_lnk5 | record_valid_lnk2
                     | mark_valid_lnk6 | mark_valid_lnk5 | mark_valid_lnk2
                     | reset_request_lnk6 | reset_request_lnk5 | reset_request_lnk2
                     | sched_wake_lnk6 | sched_wake_lnk5 | sched_wake_lnk2
                     | sched_busy_lnk6 | sched_busy_lnk5 | sched_busy_lnk2
                     | quiet_busy_lnk6 | quiet_busy_lnk5 | quiet_busy_lnk2
                     | ingress_busy | recon_busy | retry_busy;

endmodule
