// We decide here whether each message of one trace source is written,
// dropped or held, and add its time and overrun messages. The encoder keeps
// one candidate message in its registers, and a written one goes to the
// packer one field per cycle, behind a time message when its upper time bits
// have changed. A drop or a queue loss leaves an overrun message owed, which
// goes ahead of anything else as soon as the level allows. With
// CERTAIN_WRITE, a candidate that is loaded while any message would fit is
// written for certain, and the encoder may fold the branches behind it at
// once.
module trc_msg_control
  import trc_pkg::*;
#(
  parameter int SRC = 0,
  parameter bit CERTAIN_WRITE = 1'b0
) (
  input  logic clk,
  input  logic free_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [TIME_WIDTH-1:0] time_now,
  input  logic stall_mode,
  input  logic [7:0] threshold,
  input  logic [7:0] level,
  output logic reserve,
  output logic [2:0] reserve_words,
  output logic overrun,

  // candidate message
  input  logic msg_load,
  output logic msg_ready,
  output logic msg_pending,
  output logic msg_settled,
  output logic msg_sure,
  output logic msg_drop,
  input  logic [TIME_WIDTH-1:0] msg_time,
  input  logic [63:0] msg_field1,
  input  logic [6:0] msg_field1_len,
  input  logic msg_field2_valid,
  input  logic [63:0] msg_field2,
  input  logic [6:0] msg_field2_len,
  input  logic msg_field3_valid,
  input  logic [63:0] msg_field3,
  input  logic [6:0] msg_field3_len,
  input  logic loss,

  // nothing to do at the next edge, for the encoder's unit gate
  output logic idle,

  // packer
  output logic field_valid,
  output field_t field,
  input  logic field_ready
);

  localparam logic [1:0] NEXT_FIELD1 = 2'd1;
  localparam logic [1:0] NEXT_FIELD2 = 2'd2;
  localparam logic [1:0] NEXT_FIELD3 = 2'd3;
  localparam logic [3:0] SOURCE = 4'(SRC);
  localparam logic [3:0] SHORT_LEN = 4'd2;
  localparam logic [3:0] ECODE_OVERRUN = 4'd1;

  logic pending_q;
  logic committed_q;
  logic sending_q;
  logic [1:0] next_q;
  logic overrun_pending_q;
  logic [27:0] time_high_q;
  logic time_valid_q;
  logic reserve_q;
  logic [2:0] reserve_words_q;
  logic overrun_q;
  logic field_valid_q;
  field_t field_q;

  // room below the limit
  // The FIFO counts a reservation only from the cycle after reserve, so we
  // take it off ourselves. A message write leaves the candidate sending or
  // empty, so the cycle after it decides nothing. Only an error write can be
  // followed by a decision, and it reserves one word.
  logic [8:0] room_threshold;
  logic [8:0] room_fifo;
  logic [8:0] room;

  assign room_threshold = {1'b0, threshold} - {1'b0, level};
  assign room_fifo = 9'd128 - {1'b0, level};
  assign room = stall_mode ? room_fifo : room_threshold;

  // words of the candidate
  logic need_time;
  logic [3:0] msg_len;
  logic [2:0] msg_words;
  logic [2:0] total_words;
  logic [2:0] demand;
  logic fits;
  logic error_fits;

  assign need_time = !time_valid_q || (msg_time[TIME_WIDTH-1:18] != time_high_q);
  assign msg_len = msg_field1[21:18];
  assign msg_words = 3'((msg_len + 4'd1) >> 1);
  assign total_words = msg_words + {2'b00, need_time};
  assign demand = total_words + {2'b00, reserve_q};
  assign fits = !room[8] && (room[7:0] >= {5'd0, demand});
  assign error_fits = !room_threshold[8] && (room_threshold[7:0] >= (reserve_q ? 8'd6 : 8'd5));

  // decisions
  logic field_free;
  logic error_write;
  logic msg_write;
  logic single_field;
  logic move;
  logic move_last;

  assign field_free = !field_valid_q || field_ready;
  assign error_write = overrun_pending_q && !sending_q && error_fits && field_free;
  assign msg_write = pending_q && !overrun_pending_q && fits && field_free;
  assign msg_drop = pending_q && !committed_q && !stall_mode && (overrun_pending_q ? !error_fits : !fits);
  assign single_field = !msg_field2_valid && !msg_field3_valid;
  assign move = sending_q && field_free;

  always_comb begin
    case (next_q)
      NEXT_FIELD1: move_last = single_field;
      NEXT_FIELD2: move_last = !msg_field3_valid;
      default: move_last = 1'b1;
    endcase
  end

  assign msg_ready = (!pending_q && !sending_q) || (move && move_last);
  assign msg_pending = pending_q;
  assign msg_settled = !pending_q || committed_q || msg_write;

  // certain write
  // With 8 words of room a cycle ago, no reservation now and no overrun
  // message owed, the level leaves room for the longest message and its
  // time message in the cycle after a load. We take that as the decision
  // and never drop the candidate, so that a register write of THRESHOLD or
  // STALL_MODE in between can only delay it.
  // This flop and reserve_words_q follow the level and the threshold in
  // every cycle, so they run on the ungated clock and the unit gate need
  // not wait for them.
  logic room_ahead_q;

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      room_ahead_q <= 1'b0;
    end else begin
      room_ahead_q <= !room_threshold[8] && room_threshold[7:0] >= 8'd8;
    end
  end

  assign msg_sure = CERTAIN_WRITE && (stall_mode || (room_ahead_q && !reserve_q && !overrun_pending_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed_q <= 1'b0;
    end else if (msg_load) begin
      committed_q <= msg_sure;
    end
  end

  // candidate state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      sending_q <= 1'b0;
    end else begin
      if (msg_load) begin
        pending_q <= 1'b1;
      end else if (msg_write || msg_drop) begin
        pending_q <= 1'b0;
      end

      if (msg_write) begin
        sending_q <= need_time || !single_field;
      end else if (move && move_last) begin
        sending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_q <= NEXT_FIELD1;
    end else if (msg_write) begin
      if (need_time) begin
        next_q <= NEXT_FIELD1;
      end else begin
        next_q <= msg_field2_valid ? NEXT_FIELD2 : NEXT_FIELD3;
      end
    end else if (move && !move_last) begin
      if (next_q == NEXT_FIELD1) begin
        next_q <= msg_field2_valid ? NEXT_FIELD2 : NEXT_FIELD3;
      end else begin
        next_q <= NEXT_FIELD3;
      end
    end
  end

  // overrun message owed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_pending_q <= 1'b0;
    end else begin
      overrun_pending_q <= loss || msg_drop || (overrun_pending_q && !error_write);
    end
  end

  // upper time bits last written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_high_q <= '0;
      time_valid_q <= 1'b0;
    end else if (error_write) begin
      time_high_q <= time_now[TIME_WIDTH-1:18];
      time_valid_q <= 1'b1;
    end else if (msg_write && need_time) begin
      time_high_q <= msg_time[TIME_WIDTH-1:18];
      time_valid_q <= 1'b1;
    end
  end

  // reservation and overrun pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_q <= 1'b0;
      overrun_q <= 1'b0;
    end else begin
      reserve_q <= msg_write || error_write;
      overrun_q <= msg_drop || loss;
    end
  end

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      reserve_words_q <= '0;
    end else begin
      reserve_words_q <= error_write ? 3'd1 : total_words;
    end
  end

  // no decision right after a message write
  assert property (@(posedge clk) disable iff (!rst_n) msg_write |=> !(msg_write || msg_drop || error_write));

  assign reserve = reserve_q;
  assign reserve_words = reserve_words_q;
  assign overrun = overrun_q;

  // next field for the packer
  field_t time_field;
  field_t error_field;
  field_t first_field;
  field_t field_next;

  assign time_field.last = 1'b1;
  assign time_field.len = 7'd64;
  assign time_field.data = {4'd0, msg_time[TIME_WIDTH-1:18], TCODE_TIME, SOURCE, SHORT_LEN, msg_time[17:0]};
  assign error_field.last = 1'b1;
  assign error_field.len = 7'd64;
  assign error_field.data = {ECODE_OVERRUN, time_now[TIME_WIDTH-1:18], TCODE_ERROR, SOURCE, SHORT_LEN, time_now[17:0]};
  assign first_field.last = single_field;
  assign first_field.len = msg_field1_len;
  assign first_field.data = msg_field1;

  always_comb begin
    field_next = first_field;
    if (error_write) begin
      field_next = error_field;
    end else if (msg_write && need_time) begin
      field_next = time_field;
    end else if (sending_q && next_q == NEXT_FIELD2) begin
      field_next.last = !msg_field3_valid;
      field_next.len = msg_field2_len;
      field_next.data = msg_field2;
    end else if (sending_q && next_q == NEXT_FIELD3) begin
      field_next.last = 1'b1;
      field_next.len = msg_field3_len;
      field_next.data = msg_field3;
    end
  end

  // field register
  // Its enable is known early in the cycle, so it takes its own gate. It may
  // load a field that is not sent; field_valid tells.
  logic field_load;
  logic field_enable;
  logic field_clk;

  assign field_load = error_write || msg_write || move;
  assign field_enable = !rst_n || (field_free && (pending_q || sending_q || overrun_pending_q));

  trc_clock_gate u_field_gate (
    .clk(clk),
    .enable(field_enable),
    .test_enable(scan_en),
    .gclk(field_clk)
  );

  always_ff @(posedge field_clk) begin
    if (!rst_n) begin
      field_q <= '0;
    end else begin
      field_q <= field_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_valid_q <= 1'b0;
    end else if (field_load) begin
      field_valid_q <= 1'b1;
    end else if (field_ready) begin
      field_valid_q <= 1'b0;
    end
  end

  assign field_valid = field_valid_q;
  assign field = field_q;

  // Idle holds every register on clk as it is, provided the encoder loads
  // no candidate and reports no loss.
  assign idle = !pending_q && !sending_q && !overrun_pending_q && !reserve_q && !overrun_q && !field_valid_q;

endmodule
