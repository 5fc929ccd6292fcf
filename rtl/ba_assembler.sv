// ----------------------------------------------------------------------------
// ba_assembler.sv
// BlockAck beats into one record
// ----------------------------------------------------------------------------

module ba_assembler
  import rtwt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  input  logic        beat_valid,
  output logic        beat_ready,
  output ba_record_t  record,
  output logic        record_valid,
  input  logic        record_ready,
  input  logic [STAMP_BITS-1:0] ends_done,
  output logic [STAMP_BITS-1:0] records_done,
  output logic        busy,
  output logic [31:0] drop_count
);

  logic [2:0]   held;
  logic         dropping;
  logic [5:0]   flow;
  logic [11:0]  ssn;
  logic [STAMP_BITS-1:0] stamp;
  logic [191:0] bitmap_low;
  logic         fifth;
  logic         accept;
  logic         bad_record;
  logic         drop_waiting;
  logic         drop_done;
  logic         in_order;
  logic         drop_count_busy;
  logic [STAMP_BITS-1:0] record_lead;

  assign fifth = held == 3'd4;

  // --------------------------------------------------------------------------
  // Record output
  // --------------------------------------------------------------------------

  // A record is offered once the finished ENDs have reached its stamp. The
  // fifth beat stays in the crossing until the record is granted, and the top
  // of the bitmap is read from it there.
  assign record_lead   = ends_done - stamp;
  assign in_order      = !record_lead[STAMP_BITS-1];
  assign record_valid  = fifth && beat_valid && beat_last && in_order;
  assign record.flow   = flow;
  assign record.ssn    = ssn;
  assign record.bitmap = {beat_data, bitmap_low};
  assign record.stamp  = stamp;

  assign beat_ready = (!(fifth && beat_last) || record_ready) && !drop_waiting;
  assign accept     = beat_valid && beat_ready;
  assign busy       = held != 3'd0 || drop_waiting || drop_count_busy;

  // --------------------------------------------------------------------------
  // Beat count and drop state
  // --------------------------------------------------------------------------

  // A record that ends early, or runs past its fifth beat, is dropped up to
  // and including its last beat. It is counted at once but finished in its
  // turn, and the beats behind it wait until then.
  assign bad_record = accept && !dropping && (beat_last != fifth);
  assign drop_done  = drop_waiting && in_order;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      drop_waiting <= 1'b0;
    end else if (bad_record) begin
      drop_waiting <= 1'b1;
    end else if (drop_done) begin
      drop_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      held     <= '0;
      dropping <= 1'b0;
    end else if (accept) begin
      if (dropping) begin
        dropping <= !beat_last;
      end else if (beat_last) begin
        held <= '0;
      end else if (fifth) begin
        held     <= '0;
        dropping <= 1'b1;
      end else begin
        held <= held + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Header and bitmap capture
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flow       <= '0;
      ssn        <= '0;
      stamp      <= '0;
      bitmap_low <= '0;
    end else if (accept && !dropping && (held == 3'd0 || !beat_last)) begin
      case (held)
        3'd0: begin
          flow  <= beat_data[5:0];
          ssn   <= beat_data[27:16];
          stamp <= beat_data[HEADER_STAMP_LSB +: STAMP_BITS];
        end
        3'd1: begin
          bitmap_low[63:0] <= beat_data;
        end
        3'd2: begin
          bitmap_low[127:64] <= beat_data;
        end
        3'd3: begin
          bitmap_low[191:128] <= beat_data;
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Finished records
  // --------------------------------------------------------------------------

  // A dropped record is finished too, because its header was counted at the
  // link port
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      records_done <= '0;
    end else if ((record_valid && record_ready) || drop_done) begin
      records_done <= records_done + STAMP_BITS'(1);
    end
  end

  // --------------------------------------------------------------------------
  // Drop counter
  // --------------------------------------------------------------------------

  event_counter u_drop_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (bad_record),
    .count     (drop_count),
    .busy      (drop_count_busy)
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Checked only once a reset has been applied, because the power-up state
  // need not meet them. The flag starts from its initializer, not from a
  // reset, and is read only here.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The finished ENDs never pass the stamp of a record in assembly, and trail
  // it by at most the ENDs that the link port lets through unfinished
  always @(posedge clk) begin
    if (rst_n && reset_seen && ((held != 3'd0 && !dropping) || drop_waiting)) begin
      assert ($signed(record_lead) <= 0);
      assert ($signed(record_lead) >= -MARK_DEPTH);
    end
  end

endmodule
