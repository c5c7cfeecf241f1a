// Snoop read encoder: a bus address message for the AR transfer and a bus
// data message for the R transfer of each entry, in that order. The AR
// address is compressed against the last one, its length found a cycle
// ahead.
module trc_snoop_rd_encoder
  import trc_pkg::*;
#(
  parameter int SRC = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [TIME_WIDTH-1:0] time_now,
  input  logic [7:0] threshold,
  input  logic head_valid,
  input  snoop_rd_entry_t head,
  input  logic head_lost,
  output logic pop,
  input  logic lost_pending,
  output logic lost_ack,
  input  logic [7:0] level,
  output logic reserve,
  output logic [2:0] reserve_words,
  output logic field_valid,
  output field_t field,
  input  logic field_ready,
  output logic overrun
);

  localparam logic [3:0] SOURCE = 4'(SRC);
  localparam logic [5:0] SHORT_ALEN_MAX = 6'd27;

  logic data_step_q;
  logic lost_taken_q;
  logic need_sync_q;
  logic [47:0] last_addr_q;
  logic [5:0] alen_q;
  logic alen_fresh_q;
  logic [62:0] msg_field1_q;
  logic [63:0] msg_field2_q;
  logic [27:0] msg_time_high_q;

  logic msg_load;
  logic msg_ready;
  logic msg_pending;
  logic msg_settled;
  logic msg_drop;
  logic loss;

  // address compression, one cycle ahead
  logic [47:0] addr_delta;
  logic [5:0] delta_length;

  assign addr_delta = head.ar_addr ^ last_addr_q;

  trc_lead_length #(
    .WIDTH(48)
  ) u_lead_length (
    .value(addr_delta),
    .length(delta_length)
  );

  // plan
  logic at_address;
  logic take_loss;
  logic take_lost_pending;
  logic sync_now;
  logic plan_address;
  logic plan_data;
  logic plan_skip;
  logic address_ok;

  assign at_address = !data_step_q;
  assign take_loss = head_valid && head_lost && at_address && !lost_taken_q;
  assign take_lost_pending = !head_valid && lost_pending;
  assign sync_now = need_sync_q || (at_address && head.sync);
  assign plan_address = head_valid && !take_loss && at_address && head.ar_valid;
  assign plan_data = head_valid && !take_loss && (data_step_q || (!head.ar_valid && head.r_valid));
  assign plan_skip = head_valid && !take_loss && at_address && !head.ar_valid && !head.r_valid;
  assign address_ok = sync_now || alen_fresh_q;

  // actions
  logic act;
  logic address_load;

  assign msg_load = ((plan_address && address_ok) || plan_data) && msg_ready;
  assign address_load = msg_load && plan_address;
  assign act = msg_load || (msg_settled && plan_skip) || loss;
  assign loss = !msg_pending && (take_loss || take_lost_pending);
  assign lost_ack = !msg_pending && take_lost_pending;
  assign pop = (msg_load && !(plan_address && head.r_valid)) || (msg_settled && plan_skip);

  // unit gate
  // With no entry at the head, no loss pending and the message control idle,
  // no register of the encoder changes, so its clock stops.
  logic control_idle;
  logic unit_clk;

  trc_clock_gate u_unit_gate (
    .clk(clk),
    .enable(head_valid || lost_pending || alen_fresh_q || !control_idle || !rst_n),
    .test_enable(scan_en),
    .gclk(unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      data_step_q <= 1'b0;
      lost_taken_q <= 1'b0;
    end else if (pop) begin
      data_step_q <= 1'b0;
      lost_taken_q <= 1'b0;
    end else if (act && take_loss) begin
      lost_taken_q <= 1'b1;
    end else if (address_load) begin
      data_step_q <= 1'b1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      need_sync_q <= 1'b1;
    end else if (msg_drop || loss) begin
      need_sync_q <= 1'b1;
    end else if (act) begin
      need_sync_q <= sync_now && !address_load;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      last_addr_q <= '0;
    end else if (address_load) begin
      last_addr_q <= head.ar_addr;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      alen_fresh_q <= 1'b0;
    end else begin
      alen_fresh_q <= head_valid && !pop && !address_load;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      alen_q <= '0;
    end else if (head_valid && !alen_fresh_q) begin
      alen_q <= delta_length;
    end
  end

  // candidate fields
  logic [5:0] alen_next;
  logic [3:0] address_len;
  logic [17:0] time_low;
  logic [62:0] address_field1;
  logic [62:0] data_field1;

  assign alen_next = sync_now ? 6'd48 : alen_q;
  assign address_len = (alen_next <= SHORT_ALEN_MAX) ? 4'd3 : 4'd4;
  assign time_low = head.event_time[17:0];
  assign address_field1 = {head.ar_burst, head.ar_size, head.ar_len, 8'd0, head.ar_seq, head.ar_id,
                           sync_now ? TCODE_BUS_ADDRESS_SYNC : TCODE_BUS_ADDRESS, SOURCE, address_len, time_low};
  assign data_field1 = {6'd0, head.r_resp, head.r_last, head.r_beat, 4'd0, head.r_seq, head.r_id,
                        TCODE_BUS_DATA, SOURCE, 4'd4, time_low};

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      msg_field1_q <= '0;
      msg_field2_q <= '0;
      msg_time_high_q <= '0;
    end else if (msg_load) begin
      if (plan_address) begin
        msg_field1_q <= address_field1;
        msg_field2_q <= {10'd0, sync_now ? head.ar_addr : addr_delta, alen_next};
      end else begin
        msg_field1_q <= data_field1;
        msg_field2_q <= head.r_data;
      end
      msg_time_high_q <= head.event_time[TIME_WIDTH-1:18];
    end
  end

  // field layout of the candidate
  logic msg_is_data;
  logic [6:0] field2_len;

  assign msg_is_data = msg_field1_q[31:26] == TCODE_BUS_DATA;
  assign field2_len = msg_is_data ? 7'd64 : 7'd6 + {1'b0, msg_field2_q[5:0]};

  trc_msg_control #(
    .SRC(SRC)
  ) u_control (
    .clk(unit_clk),
    .free_clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .time_now(time_now),
    .stall_mode(1'b0),
    .threshold(threshold),
    .level(level),
    .reserve(reserve),
    .reserve_words(reserve_words),
    .overrun(overrun),
    .msg_load(msg_load),
    .msg_ready(msg_ready),
    .msg_pending(msg_pending),
    .msg_settled(msg_settled),
    // folding ahead of a write is for the program trace alone
    /* verilator lint_off PINCONNECTEMPTY */
    .msg_sure(),
    /* verilator lint_on PINCONNECTEMPTY */
    .msg_drop(msg_drop),
    .msg_time({msg_time_high_q, msg_field1_q[17:0]}),
    .msg_field1({1'b0, msg_field1_q}),
    .msg_field1_len(7'd63),
    .msg_field2_valid(1'b1),
    .msg_field2(msg_field2_q),
    .msg_field2_len(field2_len),
    .msg_field3_valid(1'b0),
    .msg_field3(64'd0),
    .msg_field3_len(7'd0),
    .loss(loss),
    .field_valid(field_valid),
    .field(field),
    .field_ready(field_ready),
    .idle(control_idle)
  );

endmodule
