// Trace FIFO of one source. Words from the packer go into the SRAM and are read ahead into
// two prefetch registers, the head (head_data) and the word behind it, so the arbiter can pop
// one word every cycle although an SRAM read takes a cycle. While the SRAM is empty and the
// prefetch has room, a word goes straight into the prefetch and the SRAM stays idle. We count
// complete messages, and msg_avail only rises once the whole message at the head is written.
module trc_fifo
  import trc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic wr_valid,
  input  logic [63:0] wr_data,
  input  logic wr_eom,
  input  logic reserve,
  input  logic [2:0] reserve_words,
  output logic [7:0] level,
  output logic msg_avail,
  output logic [63:0] head_data,
  input  logic pop,
  input  logic pop_last
);

  // unit gate
  // With no write, reservation, pop or SRAM read in flight, only msg_avail
  // could still change, and only if it does not yet show the prefetch. The
  // SRAM and its own gate stay on the ungated clock.
  logic unit_clk;
  logic head_valid;
  logic read_pending;
  logic sram_empty;
  logic popping;
  logic [7:0] message_count;
  logic settled;

  assign settled = msg_avail == (head_valid && message_count != 8'd0 && !popping);

  trc_clock_gate u_unit_gate (
    .clk(clk),
    .enable(wr_valid || reserve || pop || read_pending || !sram_empty || !settled || !rst_n),
    .test_enable(scan_en),
    .gclk(unit_clk)
  );

  // fill level
  logic [7:0] level_reserved;
  logic [7:0] level_next;

  assign level_reserved = reserve ? level + {5'd0, reserve_words} : level;
  assign level_next = pop ? level_reserved - 8'd1 : level_reserved;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      level <= '0;
    end else if (reserve || pop) begin
      level <= level_next;
    end
  end

  // prefetch occupancy after this cycle's pop
  logic next_valid;
  logic [63:0] next_data;
  logic kept_none;
  logic kept_one;
  logic kept_two;

  assign kept_none = !head_valid || (pop && !next_valid);
  assign kept_two = next_valid && !pop;
  assign kept_one = !kept_none && !kept_two;

  // SRAM pointers, with a wrap bit
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;

  // what enters the prefetch
  logic bypass;
  logic arrival;
  logic [63:0] arrival_data;
  logic [63:0] sram_rdata;
  logic sram_write;
  logic sram_read;

  assign bypass = wr_valid && sram_empty && !read_pending && !kept_two;
  assign arrival = read_pending || bypass;
  assign arrival_data = read_pending ? sram_rdata : wr_data;
  assign sram_write = wr_valid && !bypass;

  // A read is started only if its word will find a free register next cycle even without a
  // pop. The word written in this cycle is not yet counted in sram_empty, so a read never
  // meets the write of the same word.
  assign sram_read = !sram_empty && (kept_none || (kept_one && !read_pending));

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (sram_write) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (sram_read) begin
      read_pointer <= read_pointer + 8'd1;
    end
  end

  // The empty flag is kept in a flop so that the pointer compare stays off the SRAM enables.
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      sram_empty <= 1'b1;
    end else if (sram_write != sram_read) begin
      sram_empty <= sram_read && read_pointer + 8'd1 == write_pointer;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= sram_read;
    end
  end

  trc_sram_128x64 u_sram (
    .clk(clk),
    .scan_en(scan_en),
    .wen(sram_write),
    .waddr(write_pointer[6:0]),
    .wdata(wr_data),
    .ren(sram_read),
    .raddr(read_pointer[6:0]),
    .rdata(sram_rdata)
  );

  // prefetch registers
  logic head_load;
  logic next_load;
  logic head_valid_next;

  assign head_load = pop ? (next_valid || arrival) : (!head_valid && arrival);
  assign next_load = arrival && kept_one;
  assign head_valid_next = !kept_none || arrival;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      head_data <= '0;
    end else if (head_load) begin
      head_data <= (pop && next_valid) ? next_data : arrival_data;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      next_data <= '0;
    end else if (next_load) begin
      next_data <= arrival_data;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      next_valid <= kept_two || (kept_one && arrival);
    end
  end

  // complete messages
  logic [7:0] message_count_next;
  logic message_in;
  logic message_out;
  logic messages_next;
  logic popping_next;

  assign message_in = wr_valid && wr_eom;
  assign message_out = pop && pop_last;
  assign popping_next = pop ? !pop_last : popping;

  // The count stays nonzero unless its last message leaves and none arrives, because a message
  // only leaves while the count is at least one. Testing the registered count keeps the adder
  // off the pop path.
  assign messages_next = message_in || (message_count != 8'd0 && !(message_count == 8'd1 && message_out));

  always_comb begin
    message_count_next = message_count;
    if (message_in) begin
      message_count_next = message_count_next + 8'd1;
    end
    if (message_out) begin
      message_count_next = message_count_next - 8'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      message_count <= '0;
    end else if (message_in || message_out) begin
      message_count <= message_count_next;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      popping <= 1'b0;
    end else if (pop) begin
      popping <= popping_next;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      msg_avail <= 1'b0;
    end else begin
      msg_avail <= head_valid_next && messages_next && !popping_next;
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

  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) pop |-> head_valid);
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) pop && !popping |-> msg_avail);
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) level <= 8'(FIFO_WORDS));
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
                   sram_write |-> write_pointer != (read_pointer ^ 8'h80));
  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) sram_empty == (write_pointer == read_pointer));

endmodule
