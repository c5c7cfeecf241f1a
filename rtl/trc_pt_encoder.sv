// Program trace encoder of one core. We walk through the head entry in steps
// (watchpoint, slot 0, slot 1, correlation), and each cycle either plans the
// entry's next message into the candidate registers or folds direct branches
// into the history, both slots at once where they fit. When trc_msg_control
// says that a new candidate cannot be dropped, the direct branches behind it
// in the entry fold into the fresh history in the same cycle, so a bundle of
// two direct branches takes one cycle even when the history fills. The
// history, ICNT and last target run ahead as if the candidate were written.
module trc_pt_encoder
  import trc_pkg::*;
#(
  parameter int SRC = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [TIME_WIDTH-1:0] time_now,
  input  logic stall_mode,
  input  logic [7:0] threshold,
  input  logic head_valid,
  input  pt_entry_t head,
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

  typedef enum logic [1:0] {
    STEP_WATCH,
    STEP_SLOT0,
    STEP_SLOT1,
    STEP_CORRELATION
  } step_t;

  localparam logic [3:0] SOURCE = 4'(SRC);
  localparam logic [3:0] RCODE_HISTORY = 4'd1;

  step_t step_q;
  logic lost_taken_q;
  logic need_sync_q;
  logic [15:0] icnt_q;
  logic [31:0] hist_q;
  logic [5:0] hlen_q;
  logic [47:0] last_target_q;
  logic [5:0] alen_q;
  logic alen_fresh_q;
  logic [61:0] msg_field1_q;
  logic [48:0] msg_field2_q;
  logic [31:0] msg_field3_q;
  logic [27:0] msg_time_high_q;

  logic msg_load;
  logic msg_ready;
  logic msg_pending;
  logic msg_settled;
  logic msg_drop;
  logic msg_sure;
  logic loss;

  // current slot
  logic at_slot1;
  branch_t slot;

  assign at_slot1 = step_q == STEP_SLOT1;
  assign slot = at_slot1 ? head.slot1 : head.slot0;

  // target compression, one cycle ahead
  logic [47:0] target_delta;
  logic [5:0] delta_length;

  assign target_delta = slot.target ^ last_target_q;

  trc_lead_length #(
    .WIDTH(48)
  ) u_lead_length (
    .value(target_delta),
    .length(delta_length)
  );

  // what the current step holds
  logic entry_start;
  logic take_loss;
  logic take_lost_pending;
  logic sync_now;
  logic watch_message;
  logic [15:0] icnt_sum;
  logic [15:0] pair_sum;
  logic direct;
  logic hist_full;
  logic slot1_direct;
  logic pair_fold;

  assign entry_start = step_q == STEP_WATCH;
  assign take_loss = head_valid && head_lost && entry_start && !lost_taken_q;
  assign take_lost_pending = !head_valid && lost_pending;
  assign sync_now = need_sync_q || (entry_start && head.sync);
  assign watch_message = entry_start && (head.wp_hits != 8'd0);

  // ICNT never passes 65535. A message restarts it after at most 31 direct
  // branches of at most 2047 instructions, and the indirect branch that ends
  // them adds at most 2047 more, so we never send RCODE 0.
  assign icnt_sum = icnt_q + {5'd0, slot.icnt};
  assign pair_sum = icnt_q + {5'd0, head.slot0.icnt} + {5'd0, head.slot1.icnt};
  assign direct = !slot.btype[1];
  assign hist_full = hlen_q == 6'd32;
  assign slot1_direct = head.slot1.valid && !head.slot1.btype[1];
  assign pair_fold = slot1_direct && hlen_q != 6'd31;

  logic in_slot;
  logic plan_watch;
  logic plan_skip;
  logic plan_sync;
  logic plan_full;
  logic plan_branch;
  logic plan_fold;
  logic plan_correlation;

  assign in_slot = head_valid && !take_loss && !watch_message && step_q != STEP_CORRELATION;
  assign plan_watch = head_valid && !take_loss && watch_message;
  assign plan_skip = in_slot && !slot.valid;
  assign plan_sync = in_slot && slot.valid && sync_now;
  assign plan_full = in_slot && slot.valid && !sync_now && direct && hist_full;
  assign plan_branch = in_slot && slot.valid && !sync_now && !direct;
  assign plan_fold = in_slot && slot.valid && !sync_now && direct && !hist_full;
  assign plan_correlation = head_valid && step_q == STEP_CORRELATION;

  // folds behind a message of the same cycle
  // A pair that finds 30 bits splits: slot 0 completes the 31 bits of a
  // resource full message and slot 1 starts the next history.
  logic split_pair;
  logic after_slot0;
  logic fold_after;

  assign split_pair = plan_fold && !at_slot1 && slot1_direct && hlen_q == 6'd31;
  assign after_slot0 = (plan_sync || plan_branch) && !at_slot1 && slot1_direct;
  assign fold_after = msg_sure && (plan_full || split_pair || after_slot0);

  // step after this one
  step_t step_after_slot;
  logic done_after_slot;
  step_t step_next;
  logic entry_done;

  always_comb begin
    step_after_slot = STEP_CORRELATION;
    done_after_slot = !head.stop;
    if (!at_slot1 && head.slot1.valid) begin
      step_after_slot = STEP_SLOT1;
      done_after_slot = 1'b0;
    end
  end

  always_comb begin
    step_next = step_after_slot;
    entry_done = done_after_slot;
    if (plan_watch) begin
      step_next = STEP_SLOT0;
      entry_done = !(head.slot0.valid || head.slot1.valid || head.stop);
    end else if (plan_full && !msg_sure) begin
      step_next = at_slot1 ? STEP_SLOT1 : STEP_SLOT0;
      entry_done = 1'b0;
    end else if (((plan_fold && pair_fold) || fold_after) && !at_slot1 && slot1_direct) begin
      step_next = STEP_CORRELATION;
      entry_done = !head.stop;
    end else if (plan_correlation) begin
      entry_done = 1'b1;
    end
  end

  // actions
  // A message is loaded only into a free candidate register. Folds wait for
  // an undecided candidate, because a drop would turn the next branch into a
  // sync message, but go ahead in the cycle that writes it. A loss waits
  // until the candidate is decided, because its message comes before the
  // overrun message.
  logic want_load;
  logic fold_only;
  logic act;
  logic fresh_fold;
  logic target_load;
  logic clear_history;

  assign want_load = plan_watch || plan_sync || plan_full || (plan_branch && alen_fresh_q) || plan_correlation ||
                     (split_pair && msg_sure);
  assign msg_load = want_load && msg_ready;
  assign fold_only = plan_skip || (plan_fold && !(split_pair && msg_sure));
  assign act = msg_load || (msg_settled && fold_only) || loss;
  assign fresh_fold = msg_load && fold_after;
  assign loss = !msg_pending && (take_loss || take_lost_pending);
  assign lost_ack = !msg_pending && take_lost_pending;
  assign pop = act && head_valid && !take_loss && entry_done;
  assign target_load = msg_load && (plan_sync || plan_branch);
  assign clear_history = msg_drop || loss || (msg_load && (plan_sync || plan_full || plan_branch || plan_correlation));

  // history that starts behind the message
  logic [10:0] first_icnt;
  logic first_taken;
  logic second_fresh;
  logic [15:0] fresh_icnt;

  assign first_icnt = plan_full ? slot.icnt : head.slot1.icnt;
  assign first_taken = plan_full ? slot.btype[0] : head.slot1.btype[0];
  assign second_fresh = plan_full && !at_slot1 && slot1_direct;
  assign fresh_icnt = {5'd0, first_icnt} + (second_fresh ? {5'd0, head.slot1.icnt} : 16'd0);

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
      step_q <= STEP_WATCH;
      lost_taken_q <= 1'b0;
    end else if (pop) begin
      step_q <= STEP_WATCH;
      lost_taken_q <= 1'b0;
    end else if (act && take_loss) begin
      lost_taken_q <= 1'b1;
    end else if (act && head_valid) begin
      step_q <= step_next;
    end
  end

  // encoder state
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      need_sync_q <= 1'b1;
    end else if (msg_drop || loss) begin
      need_sync_q <= 1'b1;
    end else if (act) begin
      need_sync_q <= sync_now && !plan_sync;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      icnt_q <= '0;
      hist_q <= 32'd1;
      hlen_q <= 6'd1;
    end else if (fresh_fold) begin
      icnt_q <= fresh_icnt;
      hist_q <= second_fresh ? {30'd1, first_taken, head.slot1.btype[0]} : {31'd1, first_taken};
      hlen_q <= second_fresh ? 6'd3 : 6'd2;
    end else if (clear_history) begin
      icnt_q <= '0;
      hist_q <= 32'd1;
      hlen_q <= 6'd1;
    end else if (act && plan_fold) begin
      if (!at_slot1 && pair_fold) begin
        icnt_q <= pair_sum;
        hist_q <= {hist_q[29:0], head.slot0.btype[0], head.slot1.btype[0]};
        hlen_q <= hlen_q + 6'd2;
      end else begin
        icnt_q <= icnt_sum;
        hist_q <= {hist_q[30:0], slot.btype[0]};
        hlen_q <= hlen_q + 6'd1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      last_target_q <= '0;
    end else if (target_load) begin
      last_target_q <= slot.target;
    end
  end

  // The lead length is stale for a cycle after the target, the slot or the
  // entry changes, and a compressed branch waits for it.
  logic select_change;

  assign select_change = act && ((step_next == STEP_SLOT1) != at_slot1);

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      alen_fresh_q <= 1'b0;
    end else begin
      alen_fresh_q <= head_valid && !pop && !target_load && !select_change;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      alen_q <= '0;
    end else if (head_valid && !alen_fresh_q) begin
      alen_q <= delta_length;
    end
  end

  // message lengths
  logic [6:0] branch_bits;
  logic [3:0] branch_len;
  logic [3:0] short_len;

  assign branch_bits = {1'b0, alen_q} + {1'b0, hlen_q};
  assign short_len = (hlen_q <= 6'd6) ? 4'd2 : 4'd3;

  always_comb begin
    if (branch_bits <= 7'd2) begin
      branch_len = 4'd2;
    end else if (branch_bits <= 7'd34) begin
      branch_len = 4'd3;
    end else if (branch_bits <= 7'd66) begin
      branch_len = 4'd4;
    end else begin
      branch_len = 4'd5;
    end
  end

  // candidate fields
  // A resource full message always carries 31 bits. A split pair sends
  // them with slot 0 already folded in.
  logic [17:0] time_low;
  logic [15:0] full_icnt;
  logic [31:0] full_hist;
  logic [61:0] field1_next;

  assign time_low = head.event_time[17:0];
  assign full_icnt = split_pair ? icnt_sum : icnt_q;
  assign full_hist = split_pair ? {hist_q[30:0], slot.btype[0]} : hist_q;

  always_comb begin
    if (plan_watch) begin
      field1_next = {22'd0, head.wp_hits, TCODE_WATCHPOINT, SOURCE, 4'd2, time_low};
    end else if (plan_sync) begin
      field1_next = {6'd1, 6'd48, 5'd0, slot.icnt, slot.btype, TCODE_BRANCH_HISTORY_SYNC, SOURCE, 4'd4, time_low};
    end else if (plan_branch) begin
      field1_next = {hlen_q, alen_q, icnt_sum, slot.btype, TCODE_BRANCH_HISTORY, SOURCE, branch_len, time_low};
    end else if (plan_full || split_pair) begin
      field1_next = {4'd0, 6'd32, full_icnt, RCODE_HISTORY, TCODE_RESOURCE_FULL, SOURCE, 4'd3, time_low};
    end else begin
      field1_next = {4'd0, hlen_q, icnt_q, head.evcode, TCODE_CORRELATION, SOURCE, short_len, time_low};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      msg_field1_q <= '0;
      msg_time_high_q <= '0;
    end else if (msg_load) begin
      msg_field1_q <= field1_next;
      msg_time_high_q <= head.event_time[TIME_WIDTH-1:18];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      msg_field2_q <= '0;
    end else if (target_load) begin
      msg_field2_q <= plan_sync ? {1'b1, slot.target} : {1'b0, target_delta};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      msg_field3_q <= '0;
    end else if (msg_load && !plan_watch && !plan_sync) begin
      msg_field3_q <= full_hist;
    end
  end

  // field layout of the candidate
  logic [5:0] msg_tcode;
  logic msg_is_watch;
  logic msg_is_sync;
  logic msg_is_branch;
  logic [5:0] msg_alen;
  logic [6:0] field1_len;
  logic field2_valid;
  logic [6:0] field2_len;
  logic field3_valid;
  logic [6:0] field3_len;

  assign msg_tcode = msg_field1_q[31:26];
  assign msg_is_watch = msg_tcode == TCODE_WATCHPOINT;
  assign msg_is_sync = msg_tcode == TCODE_BRANCH_HISTORY_SYNC;
  assign msg_is_branch = msg_tcode == TCODE_BRANCH_HISTORY;
  assign msg_alen = msg_field1_q[55:50];
  assign field1_len = msg_is_watch ? 7'd64 : (msg_is_sync || msg_is_branch) ? 7'd62 : 7'd58;
  assign field2_valid = msg_is_sync || (msg_is_branch && msg_alen != 6'd0);
  assign field2_len = msg_is_sync ? 7'd49 : {1'b0, msg_alen};
  assign field3_valid = !msg_is_watch && !msg_is_sync;
  assign field3_len = msg_is_branch ? {1'b0, msg_field1_q[61:56]} : {1'b0, msg_field1_q[57:52]};

  trc_msg_control #(
    .SRC(SRC),
    .CERTAIN_WRITE(1'b1)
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
    .msg_sure(msg_sure),
    .msg_drop(msg_drop),
    .msg_time({msg_time_high_q, msg_field1_q[17:0]}),
    .msg_field1({2'b00, msg_field1_q}),
    .msg_field1_len(field1_len),
    .msg_field2_valid(field2_valid),
    .msg_field2({15'd0, msg_field2_q}),
    .msg_field2_len(field2_len),
    .msg_field3_valid(field3_valid),
    .msg_field3({32'd0, msg_field3_q}),
    .msg_field3_len(field3_len),
    .loss(loss),
    .field_valid(field_valid),
    .field(field),
    .field_ready(field_ready),
    .idle(control_idle)
  );

endmodule
