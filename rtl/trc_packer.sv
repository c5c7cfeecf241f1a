// Field packer
//
// A field from the encoder is registered with its bits above len cleared,
// then rotated to the running bit offset and merged into the partly filled
// word. A word that fills up is written out and the spilled bits start the
// next one. The last field of a message writes what is left with wr_eom, so
// the next message starts at bit 0. A last field that fills a word and still
// spills needs a second write, which takes an extra cycle while a waiting
// field is held back.
module trc_packer
  import trc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic field_valid,
  input  field_t field,
  output logic field_ready,
  output logic wr_valid,
  output logic [63:0] wr_data,
  output logic wr_eom
);

  // input register
  logic held;
  logic held_last;
  logic [6:0] held_len;
  logic [63:0] held_data;
  logic flush;
  logic unit_clk;
  logic take;
  logic take_clk;
  logic [63:0] len_mask;

  // unit gate
  trc_clock_gate u_unit_gate (
    .clk(clk),
    .enable(field_valid || held || flush || wr_valid || !rst_n),
    .test_enable(scan_en),
    .gclk(unit_clk)
  );

  assign field_ready = !(held && flush);
  assign take = field_valid && field_ready;
  assign len_mask = {64{1'b1}} >> (7'd64 - field.len);

  trc_clock_gate u_gate_input (
    .clk(unit_clk),
    .enable(take || !rst_n),
    .test_enable(scan_en),
    .gclk(take_clk)
  );

  always_ff @(posedge take_clk) begin
    if (!rst_n) begin
      held_last <= 1'b0;
      held_len <= '0;
      held_data <= '0;
    end else begin
      held_last <= field.last;
      held_len <= field.len;
      held_data <= field.data & len_mask;
    end
  end

  // merge at the offset
  logic merge;
  logic [5:0] offset;
  logic [63:0] partial;
  logic [6:0] total;
  logic word_full;
  logic spill;
  logic [63:0] upper;
  logic [63:0] rotated;
  logic [6:0][63:0] rotate_stage;
  logic [63:0] word;

  assign merge = held && !flush;
  assign total = {1'b0, offset} + held_len;
  assign word_full = total[6];
  assign spill = total[6] && (total[5:0] != 6'd0);
  assign upper = {64{1'b1}} << offset;

  assign rotate_stage[0] = held_data;
  for (genvar stage = 0; stage < 6; stage++) begin : g_rotate
    localparam int STEP = 2 ** stage;
    assign rotate_stage[stage + 1] = offset[stage]
      ? {rotate_stage[stage][63 - STEP:0], rotate_stage[stage][63:64 - STEP]}
      : rotate_stage[stage];
  end
  assign rotated = rotate_stage[6];

  // Bits of the partial word at and above the offset are stale, so the merge
  // takes them from the rotated field, whose bits there are zero past len.
  assign word = (rotated & upper) | (partial & ~upper);

  logic merge_clk;

  trc_clock_gate u_gate_merge (
    .clk(unit_clk),
    .enable(merge || !rst_n),
    .test_enable(scan_en),
    .gclk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    if (!rst_n) begin
      offset <= '0;
      partial <= '0;
    end else begin
      offset <= held_last ? 6'd0 : total[5:0];
      partial <= word_full ? (rotated & ~upper) : word;
    end
  end

  // control
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      flush <= 1'b0;
    end else begin
      held <= take || (held && flush);
      flush <= merge && held_last && spill;
    end
  end

  // word out
  logic write_word;
  logic out_clk;

  assign write_word = merge && (word_full || held_last);

  trc_clock_gate u_gate_output (
    .clk(unit_clk),
    .enable(write_word || flush || !rst_n),
    .test_enable(scan_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      wr_data <= '0;
      wr_eom <= 1'b0;
    end else begin
      wr_data <= flush ? partial : word;
      wr_eom <= flush || (held_last && !spill);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= write_word || flush;
    end
  end

endmodule
