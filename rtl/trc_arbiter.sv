// Output arbiter. We keep a registered view of each FIFO's head message (complete, class,
// length) and, in the cycle in which the last word of the current message is popped, grant
// the next one from that view: a starved source first, else the highest class, each group
// round robin. Popped words wait in a two-word buffer and are sent low half first through the
// output skid buffer, behind five resynchronization words after every reset.
module trc_arbiter
  import trc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [7:0] arb_limit,
  input  logic [SOURCES-1:0] msg_avail,
  input  logic [SOURCES-1:0][63:0] head_data,
  output logic [SOURCES-1:0] pop,
  output logic [SOURCES-1:0] pop_last,
  output logic [31:0] tx_data,
  output logic tx_valid,
  input  logic tx_ready
);

  // classes, highest priority first
  localparam int CLASSES = 5;
  localparam logic [CLASSES-1:0] CLASS_ERROR = 5'b00001;
  localparam logic [CLASSES-1:0] CLASS_WATCHPOINT = 5'b00010;
  localparam logic [CLASSES-1:0] CLASS_PROGRAM = 5'b00100;
  localparam logic [CLASSES-1:0] CLASS_DATA = 5'b01000;
  localparam logic [CLASSES-1:0] CLASS_BUS = 5'b10000;

  // A time message, or a code that no encoder writes, goes with its source's usual traffic.
  function automatic logic [CLASSES-1:0] class_of(input logic [5:0] tcode, input int source);
    logic [CLASSES-1:0] usual;
    if (source >= 2 * CORES) begin
      usual = CLASS_BUS;
    end else if (source % 2 == 0) begin
      usual = CLASS_PROGRAM;
    end else begin
      usual = CLASS_DATA;
    end
    case (tcode)
      TCODE_ERROR: class_of = CLASS_ERROR;
      TCODE_WATCHPOINT: class_of = CLASS_WATCHPOINT;
      TCODE_RESOURCE_FULL: class_of = CLASS_PROGRAM;
      TCODE_BRANCH_HISTORY: class_of = CLASS_PROGRAM;
      TCODE_BRANCH_HISTORY_SYNC: class_of = CLASS_PROGRAM;
      TCODE_CORRELATION: class_of = CLASS_PROGRAM;
      TCODE_DATA_WRITE: class_of = CLASS_DATA;
      TCODE_DATA_READ: class_of = CLASS_DATA;
      TCODE_DATA_WRITE_SYNC: class_of = CLASS_DATA;
      TCODE_DATA_READ_SYNC: class_of = CLASS_DATA;
      TCODE_BUS_ADDRESS: class_of = CLASS_BUS;
      TCODE_BUS_ADDRESS_SYNC: class_of = CLASS_BUS;
      TCODE_BUS_DATA: class_of = CLASS_BUS;
      TCODE_BUS_RESPONSE: class_of = CLASS_BUS;
      default: class_of = usual;
    endcase
  endfunction

  // FIFO words after the first one, from LEN in 32-bit words. LEN outside 2 to 5 is clamped
  // so that a bad header can never make the port wait for a count of zero.
  function automatic logic [1:0] rest_of(input logic [3:0] length);
    if (length <= 4'd2) begin
      rest_of = 2'd0;
    end else if (length <= 4'd4) begin
      rest_of = 2'd1;
    end else begin
      rest_of = 2'd2;
    end
  endfunction

  function automatic logic [SOURCES-1:0] first_of(input logic [SOURCES-1:0] vector);
    logic [SOURCES-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < SOURCES; i++) begin
      below[i] = below[i-1] | vector[i-1];
    end
    first_of = vector & ~below;
  endfunction

  function automatic logic [SOURCES-1:0] above(input logic [SOURCES-1:0] last);
    above[0] = 1'b0;
    for (int i = 1; i < SOURCES; i++) begin
      above[i] = above[i-1] | last[i-1];
    end
  endfunction

  // clock of every register but the output stage, from the unit gate
  logic unit_clk;

  // head decode
  logic [SOURCES-1:0][CLASSES-1:0] head_class;
  logic [SOURCES-1:0][1:0] head_rest;
  logic [SOURCES-1:0] head_odd;

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      head_class[source] = class_of(head_data[source][31:26], source);
      head_rest[source] = rest_of(head_data[source][21:18]);
      head_odd[source] = head_data[source][18];
    end
  end

  // registered view of the heads
  logic [SOURCES-1:0] seen;
  logic [SOURCES-1:0][CLASSES-1:0] seen_class;
  logic [SOURCES-1:0][1:0] seen_rest;
  logic [SOURCES-1:0] seen_odd;

  always_ff @(posedge unit_clk) begin
    for (int source = 0; source < SOURCES; source++) begin
      if (!rst_n) begin
        seen[source] <= 1'b0;
        seen_class[source] <= '0;
        seen_rest[source] <= '0;
        seen_odd[source] <= 1'b0;
      end else if (msg_avail[source] || seen[source]) begin
        seen[source] <= msg_avail[source];
        seen_class[source] <= head_class[source];
        seen_rest[source] <= head_rest[source];
        seen_odd[source] <= head_odd[source];
      end
    end
  end

  // pop sequencer state
  logic [SOURCES-1:0] active;
  logic [1:0] remaining;
  logic active_odd;
  logic [SOURCES-1:0] popped;

  // A source is left out of the view from its grant until its view shows the FIFO after its
  // last pop, which is two cycles after that pop.
  logic [SOURCES-1:0] busy;
  logic [SOURCES-1:0] candidate;

  assign busy = (remaining != 2'd0 ? active : '0) | pop | popped;
  assign candidate = seen & ~busy;

  // round robin within each class
  logic [CLASSES-1:0][SOURCES-1:0] last_served;
  logic [CLASSES-1:0][SOURCES-1:0] class_request;
  logic [CLASSES-1:0][SOURCES-1:0] later_request;
  logic [CLASSES-1:0][SOURCES-1:0] class_winner;
  logic [SOURCES-1:0] class_pick;
  logic class_found;

  always_comb begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      for (int source = 0; source < SOURCES; source++) begin
        class_request[class_index][source] = candidate[source] && seen_class[source][class_index];
      end
      later_request[class_index] = class_request[class_index] & above(last_served[class_index]);
      if (|later_request[class_index]) begin
        class_winner[class_index] = first_of(later_request[class_index]);
      end else begin
        class_winner[class_index] = first_of(class_request[class_index]);
      end
    end
  end

  always_comb begin
    class_pick = '0;
    class_found = 1'b0;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      if (!class_found && |class_request[class_index]) begin
        class_pick = class_winner[class_index];
        class_found = 1'b1;
      end
    end
  end

  // starved sources go first, round robin among themselves
  logic [SOURCES-1:0] starved;
  logic [SOURCES-1:0] starving;
  logic [SOURCES-1:0] later_starving;
  logic [SOURCES-1:0] last_rescued;
  logic [SOURCES-1:0] rescue_pick;
  logic [SOURCES-1:0] winner;
  logic rescue;
  logic found;

  assign starving = candidate & starved;
  assign later_starving = starving & above(last_rescued);
  assign rescue_pick = |later_starving ? first_of(later_starving) : first_of(starving);
  assign rescue = |starving;
  assign winner = rescue ? rescue_pick : class_pick;
  assign found = |candidate;

  logic [CLASSES-1:0] winner_class;
  logic [1:0] winner_rest;
  logic winner_odd;

  always_comb begin
    winner_class = '0;
    winner_rest = '0;
    for (int source = 0; source < SOURCES; source++) begin
      winner_class = winner_class | (winner[source] ? seen_class[source] : '0);
      winner_rest = winner_rest | (winner[source] ? seen_rest[source] : '0);
    end
  end

  assign winner_odd = |(winner & seen_odd);

  // The view lags the FIFO by a cycle, which would leave a gap between two messages of the
  // same source. When the view offers nothing, the active source's next message is taken
  // straight from its FIFO outputs instead.
  logic fresh;
  logic [CLASSES-1:0] fresh_class;
  logic [1:0] fresh_rest;
  logic fresh_odd;

  always_comb begin
    fresh_class = '0;
    fresh_rest = '0;
    for (int source = 0; source < SOURCES; source++) begin
      fresh_class = fresh_class | (active[source] ? head_class[source] : '0);
      fresh_rest = fresh_rest | (active[source] ? head_rest[source] : '0);
    end
  end

  assign fresh = |(active & msg_avail & ~pop);
  assign fresh_odd = |(active & head_odd);

  // word buffer and serializer
  logic [1:0][63:0] word_data;
  logic [1:0] word_single;
  logic word_write;
  logic word_read;
  logic [1:0] word_count;
  logic [1:0] word_count_next;
  logic high_half;
  logic [2:0] resync_count;
  logic skid_valid;
  logic [31:0] skid_data;
  logic push;
  logic [31:0] push_data;
  logic drain;
  logic capture;
  logic room;

  assign push = (resync_count != 3'd0 || word_count != 2'd0) && !skid_valid;
  assign drain = push && resync_count == 3'd0 && (high_half || word_single[word_read]);
  assign capture = |pop;

  always_comb begin
    if (resync_count != 3'd0) begin
      push_data = RESYNC_WORD;
    end else if (high_half) begin
      push_data = word_data[word_read][63:32];
    end else begin
      push_data = word_data[word_read][31:0];
    end
  end

  always_comb begin
    word_count_next = word_count;
    if (capture) begin
      word_count_next = word_count_next + 2'd1;
    end
    if (drain) begin
      word_count_next = word_count_next - 2'd1;
    end
  end

  // A pop is decided a cycle ahead and its word arrives a cycle later. We pop only when the
  // buffer would still have room if nothing drained meanwhile.
  assign room = word_count_next < 2'd2;

  // decision for the next cycle
  logic continuing;
  logic grant;
  logic fast;
  logic [SOURCES-1:0] pop_next;
  logic [SOURCES-1:0] pop_last_next;
  logic [SOURCES-1:0] active_next;
  logic [1:0] remaining_next;
  logic active_odd_next;

  assign continuing = remaining != 2'd0;
  assign grant = room && !continuing && found;
  assign fast = room && !continuing && !found && fresh;

  always_comb begin
    pop_next = '0;
    pop_last_next = '0;
    active_next = active;
    remaining_next = remaining;
    active_odd_next = active_odd;
    if (room && continuing) begin
      pop_next = active;
      pop_last_next = remaining == 2'd1 ? active : '0;
      remaining_next = remaining - 2'd1;
    end else if (grant) begin
      pop_next = winner;
      pop_last_next = winner_rest == 2'd0 ? winner : '0;
      active_next = winner;
      remaining_next = winner_rest;
      active_odd_next = winner_odd;
    end else if (fast) begin
      pop_next = active;
      pop_last_next = fresh_rest == 2'd0 ? active : '0;
      remaining_next = fresh_rest;
      active_odd_next = fresh_odd;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      pop <= '0;
      pop_last <= '0;
      popped <= '0;
    end else begin
      pop <= pop_next;
      pop_last <= pop_last_next;
      popped <= pop;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      active <= '0;
      remaining <= '0;
      active_odd <= 1'b0;
    end else begin
      active <= active_next;
      remaining <= remaining_next;
      active_odd <= active_odd_next;
    end
  end

  // round robin pointers
  always_ff @(posedge unit_clk) begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      if (!rst_n) begin
        last_served[class_index] <= '0;
      end else if (grant && winner_class[class_index]) begin
        last_served[class_index] <= winner;
      end else if (fast && fresh_class[class_index]) begin
        last_served[class_index] <= active;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      last_rescued <= '0;
    end else if (grant && rescue) begin
      last_rescued <= winner;
    end
  end

  // passes over waiting sources
  logic [SOURCES-1:0][7:0] passes;
  logic [SOURCES-1:0] served;
  logic [SOURCES-1:0] passed;
  logic [SOURCES-1:0] at_limit;
  logic [SOURCES-1:0] near_limit;

  assign served = grant ? winner : '0;
  assign passed = grant ? candidate & ~winner : '0;

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      at_limit[source] = passes[source] >= arb_limit;
      near_limit[source] = {1'b0, passes[source]} + 9'd1 >= {1'b0, arb_limit};
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int source = 0; source < SOURCES; source++) begin
      if (!rst_n) begin
        passes[source] <= '0;
      end else if (served[source]) begin
        passes[source] <= '0;
      end else if (passed[source] && !at_limit[source]) begin
        passes[source] <= passes[source] + 8'd1;
      end
    end
  end

  // The starved flags follow ARB_LIMIT in every cycle, so they run on the
  // ungated clock.
  always_ff @(posedge clk) begin
    for (int source = 0; source < SOURCES; source++) begin
      if (!rst_n) begin
        starved[source] <= 1'b0;
      end else if (served[source]) begin
        starved[source] <= arb_limit == 8'd0;
      end else if (passed[source]) begin
        starved[source] <= near_limit[source];
      end else begin
        starved[source] <= at_limit[source];
      end
    end
  end

  // word buffer
  logic [63:0] captured;

  always_comb begin
    captured = '0;
    for (int source = 0; source < SOURCES; source++) begin
      captured = captured | (pop[source] ? head_data[source] : '0);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      word_data <= '0;
      word_single <= '0;
    end else if (capture) begin
      word_data[word_write] <= captured;
      word_single[word_write] <= |pop_last && active_odd;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      word_write <= 1'b0;
    end else if (capture) begin
      word_write <= !word_write;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      word_read <= 1'b0;
    end else if (drain) begin
      word_read <= !word_read;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (capture || drain) begin
      word_count <= word_count_next;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      high_half <= 1'b0;
    end else if (push && resync_count == 3'd0) begin
      high_half <= !drain;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      resync_count <= 3'(RESYNC_WORDS);
    end else if (push && resync_count != 3'd0) begin
      resync_count <= resync_count - 3'd1;
    end
  end

  // unit gate
  // Nothing here changes while no FIFO offers a message and nothing is
  // seen, popped or buffered, and no resynchronization word is left. The
  // output stage below drives the port and stays on the ungated clock, so
  // its registers keep the port's skew budget.
  trc_clock_gate u_unit_gate (
    .clk(clk),
    .enable(|seen || |msg_avail || |pop || |pop_last || |popped || remaining != 2'd0 ||
            resync_count != 3'd0 || word_count != 2'd0 || !rst_n),
    .test_enable(scan_en),
    .gclk(unit_clk)
  );

  // output skid buffer
  logic send_load;

  assign send_load = !tx_valid || tx_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
    end else if (send_load) begin
      tx_valid <= skid_valid || push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_data <= '0;
    end else if (send_load && (skid_valid || push)) begin
      tx_data <= skid_valid ? skid_data : push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (send_load) begin
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else if (!send_load && push) begin
      skid_data <= push_data;
    end
  end

  // protocol checks
  // Registers and rst_n itself can start at random in simulation. The checks
  // are armed one edge after rst_n is first low at an edge, because disable
  // iff sees the values after that edge while the checks still sample the
  // start values.
  /* verilator lint_off PROCASSINIT */
  bit reset_seen = 1'b0;
  bit checks_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
    checks_armed <= reset_seen;
  end

  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) $onehot0(pop));
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) (pop_last & ~pop) == '0);

endmodule
