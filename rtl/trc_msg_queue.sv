// Event queue in front of an encoder
//
// The head entry has a register of its own, so the encoder reads it straight
// from flops, and the other DEPTH - 1 entries form a ring behind it. A push
// into an empty queue goes to the head, any other push to the ring, and a pop
// refills the head from the oldest ring entry. A push that finds the queue
// full is refused and sets lost_pending, and the next entry taken carries the
// loss in its lost flag.
module trc_msg_queue #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic head_lost,
  input  logic pop,
  output logic lost_pending,
  input  logic lost_ack
);

  localparam int RING = DEPTH - 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // push and pop
  logic full;
  logic ring_empty;
  logic taken;
  logic refused;
  logic popped;
  logic head_load;
  logic ring_write;

  assign full = (count == COUNT_WIDTH'(DEPTH));
  assign ring_empty = (count <= COUNT_WIDTH'(1));
  assign taken = push && !full;
  assign refused = push && full;
  assign popped = pop && head_valid;

  // Pop arrives late from the encoder, so the ring's gate enables are formed
  // without it. A push behind a valid head always goes into the ring, and when
  // a pop with the ring empty also moves it straight to the head, the read
  // side skips that copy.
  logic read_advance;

  assign head_load = pop || (taken && !head_valid);
  assign ring_write = taken && head_valid;
  assign read_advance = popped && (!ring_empty || taken);

  // unit gate
  // The encoder pops and acknowledges a loss only while an entry or a loss
  // is pending, so without those and without a push nothing here changes.
  logic unit_clk;

  trc_clock_gate u_unit_gate (
    .clk(clk),
    .enable(push || head_valid || lost_pending || !rst_n),
    .test_enable(scan_en),
    .gclk(unit_clk)
  );

  // entry as stored: loss flag and event
  logic [WIDTH:0] new_entry;
  logic [WIDTH:0] ring_head;

  assign new_entry = {lost_pending && !lost_ack, push_data};

  // ring, with one-hot pointers
  logic [RING-1:0] write_select;
  logic [RING-1:0] read_select;
  logic [WIDTH:0] ring [RING];

  for (genvar entry = 0; entry < RING; entry++) begin : g_entry
    logic entry_clk;
    logic [WIDTH:0] stored;

    trc_clock_gate u_gate (
      .clk(unit_clk),
      .enable((ring_write && write_select[entry]) || !rst_n),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= new_entry;
      end
    end

    assign ring[entry] = stored;
  end

  always_comb begin
    ring_head = '0;
    for (int entry = 0; entry < RING; entry++) begin
      ring_head = ring_head | (ring[entry] & {(WIDTH + 1){read_select[entry]}});
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      write_select <= RING'(1);
    end else if (ring_write) begin
      write_select <= {write_select[RING-2:0], write_select[RING-1]};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      read_select <= RING'(1);
    end else if (read_advance) begin
      read_select <= {read_select[RING-2:0], read_select[RING-1]};
    end
  end

  // head
  // A pop that empties the queue loads a stale entry, which head_valid marks.
  logic head_clk;

  trc_clock_gate u_gate_head (
    .clk(unit_clk),
    .enable(head_load || !rst_n),
    .test_enable(scan_en),
    .gclk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      {head_lost, head_data} <= '0;
    end else begin
      {head_lost, head_data} <= ring_empty ? new_entry : ring_head;
    end
  end

  // count and flags
  // Both outcomes of a pop are formed ahead, so that pop only selects.
  logic [COUNT_WIDTH-1:0] count_kept;
  logic [COUNT_WIDTH-1:0] count_popped;

  assign count_kept = taken ? count + 1'b1 : count;
  assign count_popped = taken ? count : count - 1'b1;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      count <= '0;
      head_valid <= 1'b0;
      lost_pending <= 1'b0;
    end else begin
      count <= popped ? count_popped : count_kept;
      head_valid <= popped ? (taken || !ring_empty) : (head_valid || taken);
      lost_pending <= refused || (lost_pending && !taken && !lost_ack);
    end
  end

endmodule
