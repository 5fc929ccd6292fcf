// ----------------------------------------------------------------------------
// rtwt_pkg.sv
// Shared widths, codes and record types
// ----------------------------------------------------------------------------

package rtwt_pkg;

  // Sizes
  localparam int LINKS       = 3;
  localparam int FLOWS       = 64;
  localparam int SN_BITS     = 12;
  localparam int ROW_BITS    = 256;
  localparam int LISTS       = 256;
  localparam int POOL_WORDS  = 256;
  localparam int TAG_BITS    = 4;
  localparam int STAMP_BITS  = 5;
  localparam int MARK_DEPTH  = 4;

  // Link indices in records
  localparam logic [1:0] LINK6 = 2'd0;
  localparam logic [1:0] LINK5 = 2'd1;
  localparam logic [1:0] LINK2 = 2'd2;

  // MPDU event kinds, lnkN_mpdu_data[47:46]
  localparam logic [1:0] EVENT_MPDU  = 2'b00;
  localparam logic [1:0] EVENT_START = 2'b01;
  localparam logic [1:0] EVENT_END   = 2'b10;

  // Host descriptor opcodes, desc_tdata[127:124]
  localparam logic [3:0] OP_SCHED_WRITE   = 4'h1;
  localparam logic [3:0] OP_SCHED_ENABLE  = 4'h2;
  localparam logic [3:0] OP_FLOW_SETUP    = 4'h3;
  localparam logic [3:0] OP_FLOW_TEARDOWN = 4'h4;

  // Order stamps that link_cdc writes into reserved bits at the link port
  localparam int END_STAMP_LSB    = 41;
  localparam int HEADER_STAMP_LSB = 59;

  // BlockAck record from ba_assembler, stamped with the ENDs before its header
  typedef struct packed {
    logic [5:0]            flow;
    logic [11:0]           ssn;
    logic [255:0]          bitmap;
    logic [STAMP_BITS-1:0] stamp;
  } ba_record_t;

  // MARK request from trunc_unit, stamped with the headers before its END
  typedef struct packed {
    logic [5:0]            flow;
    logic [11:0]           ssn;
    logic [8:0]            sent;
    logic [8:0]            total;
    logic [STAMP_BITS-1:0] stamp;
  } mark_t;

  // SETUP request from desc_ingress
  typedef struct packed {
    logic [1:0]  link;
    logic [5:0]  flow;
    logic [11:0] ssn;
  } setup_t;

  // Release record from ba_recon to retry_mgr
  // A SETUP sends flush = 1 with an empty mask, so the old list is freed in order.
  typedef struct packed {
    logic         flush;
    logic [1:0]   link;
    logic [5:0]   flow;
    logic [11:0]  base;
    logic [255:0] mask;
  } release_t;

  // Schedule table write from desc_ingress
  typedef struct packed {
    logic [6:0]  row;
    logic [63:0] data;
  } sched_write_t;

  // Schedule valid-map update from desc_ingress
  typedef struct packed {
    logic [5:0] entry;
    logic       enable;
  } sched_enable_t;

  // Per-link configuration from axil_regs
  typedef struct packed {
    logic [15:0] ba_response_time;
    logic [15:0] beacon_interval;
    logic [31:0] tbtt_value;
    logic        tbtt_toggle;
    logic [63:0] tsf_value;
    logic        tsf_toggle;
    logic        quiet_enable;
  } link_config_t;

  // Per-link counters kept on core_clk
  typedef struct packed {
    logic [31:0] ba_count;
    logic [31:0] mark_count;
    logic [31:0] cut_count;
    logic [31:0] ba_drops;
    logic [31:0] event_errors;
  } link_counters_t;

  // Per-link status read back over the core-to-ctl path
  typedef struct packed {
    logic [63:0] tsf;
    logic [31:0] next_tbtt;
    logic        sp_valid;
    logic [31:0] sp_start;
    logic        reset_busy;
  } link_status_t;

endpackage
