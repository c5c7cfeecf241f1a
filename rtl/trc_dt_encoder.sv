// Data trace encoder of one core.
//
// Every entry holds one load or store and gives one message. The address is
// sent as its XOR with the last address, whose length is found a cycle
// ahead. A U-ADDR of up to 24 bits is joined to the fixed fields, so most
// messages take two packer fields.
module trc_dt_encoder
  import trc_pkg::*;
#(
  parameter int SRC = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [TIME_WIDTH-1:0] time_now,
  input  logic stall_mode,
  input  logic [7:0] threshold,
  input  logic head_valid,
  input  dt_entry_t head,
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
  output logic overrun,
  output logic holding
);

  localparam logic [3:0] SOURCE = 4'(SRC);
  localparam int FIXED_BITS = 40;
  localparam logic [5:0] JOIN_MAX = 6'd24;

  logic lost_taken_q;
  logic need_sync_q;
  logic [47:0] last_addr_q;
  logic [5:0] alen_q;
  logic alen_fresh_q;
  logic [63:0] msg_field1_q;
  logic [47:0] msg_field2_q;
  logic [63:0] msg_field3_q;
  logic [27:0] msg_time_high_q;

  logic msg_load;
  logic msg_ready;
  logic msg_pending;
  logic msg_settled;
  logic msg_drop;
  logic loss;

  access_t access;

  assign access = head.access;

  // address compression, one cycle ahead
  logic [47:0] addr_delta;
  logic [5:0] delta_length;

  assign addr_delta = access.addr ^ last_addr_q;

  trc_lead_length #(
    .WIDTH(48)
  ) u_lead_length (
    .value(addr_delta),
    .length(delta_length)
  );

  // plan
  logic take_loss;
  logic take_lost_pending;
  logic sync_now;
  logic plan_skip;
  logic plan_sync;
  logic plan_access;

  assign take_loss = head_valid && head_lost && !lost_taken_q;
  assign take_lost_pending = !head_valid && lost_pending;
  assign sync_now = need_sync_q || head.sync;
  assign plan_skip = head_valid && !take_loss && !access.valid;
  assign plan_sync = head_valid && !take_loss && access.valid && sync_now;
  assign plan_access = head_valid && !take_loss && access.valid && !sync_now;

  // actions
  logic act;

  assign msg_load = (plan_sync || (plan_access && alen_fresh_q)) && msg_ready;
  assign act = msg_load || (msg_settled && plan_skip) || loss;
  assign loss = !msg_pending && (take_loss || take_lost_pending);
  assign lost_ack = !msg_pending && take_lost_pending;
  assign pop = msg_load || (msg_settled && plan_skip);

  // The loaded message counts for the stall until the FIFO level shows its
  // words, which is from the cycle after reserve.
  assign holding = msg_pending || reserve;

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
      lost_taken_q <= 1'b0;
    end else if (pop) begin
      lost_taken_q <= 1'b0;
    end else if (act && take_loss) begin
      lost_taken_q <= 1'b1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      need_sync_q <= 1'b1;
    end else if (msg_drop || loss) begin
      need_sync_q <= 1'b1;
    end else if (act) begin
      need_sync_q <= sync_now && !msg_load;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      last_addr_q <= '0;
    end else if (msg_load) begin
      last_addr_q <= access.addr;
    end
  end

  // The lead length is stale for a cycle after the address or the entry
  // changes, and a compressed access waits for it.
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      alen_fresh_q <= 1'b0;
    end else begin
      alen_fresh_q <= head_valid && !pop;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      alen_q <= '0;
    end else if (head_valid && !alen_fresh_q) begin
      alen_q <= delta_length;
    end
  end

  // message length
  logic [5:0] msg_alen_next;
  logic [6:0] data_bits;
  logic [7:0] msg_bits;
  logic [3:0] msg_len_next;
  logic join_next;

  assign msg_alen_next = plan_sync ? 6'd48 : alen_q;
  assign data_bits = 7'd8 << access.size;
  assign msg_bits = 8'(FIXED_BITS) + {2'b00, msg_alen_next} + {1'b0, data_bits};
  assign msg_len_next = 4'((msg_bits + 8'd31) >> 5);
  assign join_next = msg_alen_next <= JOIN_MAX;

  // candidate fields
  logic [5:0] tcode_next;
  logic [63:0] data_masked;

  always_comb begin
    case ({plan_sync, access.write})
      2'b00: tcode_next = TCODE_DATA_READ;
      2'b01: tcode_next = TCODE_DATA_WRITE;
      2'b10: tcode_next = TCODE_DATA_READ_SYNC;
      default: tcode_next = TCODE_DATA_WRITE_SYNC;
    endcase
  end

  always_comb begin
    case (access.size)
      2'd0: data_masked = {56'd0, access.data[7:0]};
      2'd1: data_masked = {48'd0, access.data[15:0]};
      2'd2: data_masked = {32'd0, access.data[31:0]};
      default: data_masked = access.data;
    endcase
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      msg_field1_q <= '0;
      msg_field3_q <= '0;
      msg_time_high_q <= '0;
    end else if (msg_load) begin
      msg_field1_q <= {join_next ? addr_delta[23:0] : 24'd0, msg_alen_next, access.size,
                       tcode_next, SOURCE, msg_len_next, head.event_time[17:0]};
      msg_field3_q <= data_masked;
      msg_time_high_q <= head.event_time[TIME_WIDTH-1:18];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      msg_field2_q <= '0;
    end else if (msg_load && !join_next) begin
      msg_field2_q <= plan_sync ? access.addr : addr_delta;
    end
  end

  // field layout of the candidate
  logic [5:0] msg_alen;
  logic msg_joined;
  logic [6:0] field1_len;
  logic [6:0] field3_len;

  assign msg_alen = msg_field1_q[39:34];
  assign msg_joined = msg_alen <= JOIN_MAX;
  assign field1_len = msg_joined ? 7'(FIXED_BITS) + {1'b0, msg_alen} : 7'(FIXED_BITS);
  assign field3_len = 7'd8 << msg_field1_q[33:32];

  trc_msg_control #(
    .SRC(SRC)
  ) u_control (
    .clk(unit_clk),
    .free_clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .time_now(time_now),
    .stall_mode(stall_mode),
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
    .msg_field1(msg_field1_q),
    .msg_field1_len(field1_len),
    .msg_field2_valid(!msg_joined),
    .msg_field2({16'd0, msg_field2_q}),
    .msg_field2_len({1'b0, msg_alen}),
    .msg_field3_valid(1'b1),
    .msg_field3(msg_field3_q),
    .msg_field3_len(field3_len),
    .loss(loss),
    .field_valid(field_valid),
    .field(field),
    .field_ready(field_ready),
    .idle(control_idle)
  );

endmodule
