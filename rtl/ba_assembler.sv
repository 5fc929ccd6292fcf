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
  logic         drop_count_busy;

  assign fifth = held == 3'd4;

  // --------------------------------------------------------------------------
  // Record output
  // --------------------------------------------------------------------------

  // The fifth beat stays in the crossing until the record is granted, and the
  // top of the bitmap is read from it there
  assign record_valid  = fifth && beat_valid && beat_last;
  assign record.flow   = flow;
  assign record.ssn    = ssn;
  assign record.bitmap = {beat_data, bitmap_low};
  assign record.stamp  = stamp;

  assign beat_ready = !(fifth && beat_last) || record_ready;
  assign accept     = beat_valid && beat_ready;
  assign busy       = held != 3'd0 || drop_count_busy;

  // --------------------------------------------------------------------------
  // Beat count and drop state
  // --------------------------------------------------------------------------

  // A record that ends early, or runs past its fifth beat, is dropped up to
  // and including its last beat
  assign bad_record = accept && !dropping && (beat_last != fifth);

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
    end else if (accept && !dropping && !beat_last) begin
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
    end else if ((record_valid && record_ready) || bad_record) begin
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

endmodule
