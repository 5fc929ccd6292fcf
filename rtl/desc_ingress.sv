// ----------------------------------------------------------------------------
// desc_ingress.sv
// Host descriptor decode and dispatch
// ----------------------------------------------------------------------------

module desc_ingress
  import rtwt_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic [127:0]  tdata,
  input  logic          tvalid,
  output logic          tready,
  output sched_write_t  sched_write,
  output logic [2:0]    sched_write_valid,
  input  logic [2:0]    sched_write_ready,
  output sched_enable_t sched_enable,
  output logic [2:0]    sched_enable_valid,
  output setup_t        setup,
  output logic          setup_valid,
  input  logic          setup_ready,
  output logic [31:0]   desc_errors,
  output logic          busy
);

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  localparam logic [1:0] KIND_WRITE  = 2'd0;
  localparam logic [1:0] KIND_ENABLE = 2'd1;
  localparam logic [1:0] KIND_SETUP  = 2'd2;

  // value carries the SSN of a set-up, or the enable bit in bit 11
  typedef struct packed {
    logic [1:0]  kind;
    logic [1:0]  link;
    logic [6:0]  row;
    logic [5:0]  index;
    logic [11:0] value;
    logic [63:0] data;
  } request_t;

  logic [3:0] in_op;
  logic [1:0] in_link;
  logic       in_error;
  logic       in_fire;
  request_t   in_request;

  assign in_op   = tdata[127:124];
  assign in_link = tdata[123:122];
  assign in_fire = tvalid & tready;

  always_comb begin
    in_error         = in_link == 2'd3;
    in_request.link  = in_link;
    in_request.row   = tdata[121:115];
    in_request.index = tdata[113:108];
    in_request.value = tdata[107:96];
    in_request.data  = tdata[63:0];
    in_request.kind  = KIND_WRITE;
    case (in_op)
      OP_SCHED_WRITE: begin
        in_request.kind = KIND_WRITE;
      end
      OP_SCHED_ENABLE: begin
        in_request.kind = KIND_ENABLE;
      end
      OP_FLOW_SETUP: begin
        in_request.kind = KIND_SETUP;
      end
      OP_FLOW_TEARDOWN: begin
        in_request.kind  = KIND_SETUP;
        in_request.value = '0;
      end
      default: begin
        in_error = 1'b1;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Skid register
  // --------------------------------------------------------------------------

  // tready is the inverse of the skid flag, so it never depends on the
  // downstream readies in the same cycle.
  logic     skid_full;
  request_t skid;
  logic     source_valid;
  request_t source;
  logic     source_taken;

  logic     write_free;
  logic     setup_free;
  logic     write_fire;

  assign tready = ~skid_full;

  assign source_valid = skid_full | (in_fire & ~in_error);
  assign source       = skid_full ? skid : in_request;

  assign write_fire = |(sched_write_valid & sched_write_ready);
  assign write_free = ~(|sched_write_valid) | write_fire;
  assign setup_free = ~setup_valid | setup_ready;

  // An enable waits behind a held table write, so a write and a following
  // enable of the same entry reach the engine in order.
  always_comb begin
    case (source.kind)
      KIND_WRITE, KIND_ENABLE: begin
        source_taken = source_valid & write_free;
      end
      default: begin
        source_taken = source_valid & setup_free;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_full <= 1'b0;
    end else begin
      skid_full <= source_valid & ~source_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid <= '0;
    end else if (in_fire) begin
      skid <= in_request;
    end
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  logic [2:0] source_link;

  assign source_link = 3'b001 << source.link;

  // The fields of a free output follow the source, so the decode of a port
  // descriptor reaches only the valid flags. Nothing reads them while the
  // valid flags are clear.

  // Schedule table writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_write       <= '0;
      sched_write_valid <= '0;
    end else begin
      if (write_free) begin
        sched_write.row  <= source.row;
        sched_write.data <= source.data;
      end
      if (source_taken && (source.kind == KIND_WRITE)) begin
        sched_write_valid <= source_link;
      end else if (write_fire) begin
        sched_write_valid <= '0;
      end
    end
  end

  // Valid-map updates, taken by the engine in the cycle they are offered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_enable       <= '0;
      sched_enable_valid <= '0;
    end else if (source_taken && (source.kind == KIND_ENABLE)) begin
      sched_enable.entry  <= source.index;
      sched_enable.enable <= source.value[11];
      sched_enable_valid  <= source_link;
    end else begin
      sched_enable_valid <= '0;
    end
  end

  // Flow set-up and tear-down
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup       <= '0;
      setup_valid <= 1'b0;
    end else begin
      if (setup_free) begin
        setup.link <= source.link;
        setup.flow <= source.index;
        setup.ssn  <= source.value;
      end
      if (source_taken && (source.kind == KIND_SETUP)) begin
        setup_valid <= 1'b1;
      end else if (setup_ready) begin
        setup_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Error count
  // --------------------------------------------------------------------------

  logic desc_errors_busy;

  event_counter u_desc_errors (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (in_fire & in_error),
    .count     (desc_errors),
    .busy      (desc_errors_busy)
  );

  assign busy = skid_full | desc_errors_busy | (|sched_write_valid) | (|sched_enable_valid) | setup_valid;

endmodule
