// Snoop capture at the north edge. Every snoop input is registered at the
// pins (S1), the burst counters give each transfer its sequence number and
// beat index, and the AR and R transfers of a cycle leave as one read entry,
// the AW, W and B transfers as one write entry (S2). The counters run on the
// crossbar's own reset, whatever the trace reset and the source enables do.
module trc_snoop_capture
  import trc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [TIME_WIDTH-1:0] time_now,
  input  logic rd_enable,
  input  logic wr_enable,

  input  logic aresetn,
  input  logic arvalid,
  input  logic arready,
  input  logic [5:0] arid,
  input  logic [47:0] araddr,
  input  logic [7:0] arlen,
  input  logic [2:0] arsize,
  input  logic [1:0] arburst,
  input  logic rvalid,
  input  logic rready,
  input  logic [5:0] rid,
  input  logic [63:0] rdata,
  input  logic [1:0] rresp,
  input  logic rlast,
  input  logic awvalid,
  input  logic awready,
  input  logic [5:0] awid,
  input  logic [47:0] awaddr,
  input  logic [7:0] awlen,
  input  logic [2:0] awsize,
  input  logic [1:0] awburst,
  input  logic wvalid,
  input  logic wready,
  input  logic [63:0] wdata,
  input  logic [7:0] wstrb,
  input  logic wlast,
  input  logic bvalid,
  input  logic bready,
  input  logic [5:0] bid,
  input  logic [1:0] bresp,

  output logic rd_push,
  output snoop_rd_entry_t rd_entry,
  output logic wr_push,
  output snoop_wr_entry_t wr_entry
);

  localparam int IDS = 64;

  // transfers at the pins
  logic ar_pin;
  logic r_pin;
  logic aw_pin;
  logic w_pin;
  logic b_pin;
  logic rd_pin;
  logic wr_pin;

  assign ar_pin = arvalid && arready;
  assign r_pin = rvalid && rready;
  assign aw_pin = awvalid && awready;
  assign w_pin = wvalid && wready;
  assign b_pin = bvalid && bready;
  assign rd_pin = (ar_pin || r_pin) && rd_enable;
  assign wr_pin = (aw_pin || w_pin || b_pin) && wr_enable;

  // crossbar reset
  // The sampled aresetn is the reset of the counters, so it has no reset
  // of its own, like a reset synchronizer.
  logic counters_run;

  always_ff @(posedge clk) begin
    counters_run <= aresetn;
  end

  // S1 handshakes for the counters
  logic ar_fire;
  logic r_fire;
  logic aw_fire;
  logic w_fire;
  logic b_fire;
  logic [5:0] ar_id;
  logic [5:0] r_id;
  logic r_last;
  logic [5:0] aw_id;
  logic w_last;
  logic [5:0] b_id;

  always_ff @(posedge clk) begin
    if (!counters_run) begin
      ar_fire <= 1'b0;
      r_fire <= 1'b0;
      aw_fire <= 1'b0;
      w_fire <= 1'b0;
      b_fire <= 1'b0;
    end else begin
      ar_fire <= ar_pin;
      r_fire <= r_pin;
      aw_fire <= aw_pin;
      w_fire <= w_pin;
      b_fire <= b_pin;
    end
  end

  always_ff @(posedge clk) begin
    if (!counters_run) begin
      ar_id <= '0;
    end else if (ar_pin) begin
      ar_id <= arid;
    end
  end

  always_ff @(posedge clk) begin
    if (!counters_run) begin
      r_id <= '0;
      r_last <= 1'b0;
    end else if (r_pin) begin
      r_id <= rid;
      r_last <= rlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!counters_run) begin
      aw_id <= '0;
    end else if (aw_pin) begin
      aw_id <= awid;
    end
  end

  always_ff @(posedge clk) begin
    if (!counters_run) begin
      w_last <= 1'b0;
    end else if (w_pin) begin
      w_last <= wlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!counters_run) begin
      b_id <= '0;
    end else if (b_pin) begin
      b_id <= bid;
    end
  end

  // S1 source enables of the pin cycle
  logic rd_enabled;
  logic wr_enabled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_enabled <= 1'b0;
      wr_enabled <= 1'b0;
    end else begin
      rd_enabled <= rd_enable;
      wr_enabled <= wr_enable;
    end
  end

  // S1 payload, loaded only for a source that traces
  logic ar_pin_clk;
  logic r_pin_clk;
  logic aw_pin_clk;
  logic w_pin_clk;
  logic time_pin_clk;

  trc_clock_gate u_ar_pin_gate (
    .clk(clk),
    .enable(ar_pin && rd_enable || !rst_n),
    .test_enable(scan_en),
    .gclk(ar_pin_clk)
  );

  trc_clock_gate u_r_pin_gate (
    .clk(clk),
    .enable(r_pin && rd_enable || !rst_n),
    .test_enable(scan_en),
    .gclk(r_pin_clk)
  );

  trc_clock_gate u_aw_pin_gate (
    .clk(clk),
    .enable(aw_pin && wr_enable || !rst_n),
    .test_enable(scan_en),
    .gclk(aw_pin_clk)
  );

  trc_clock_gate u_w_pin_gate (
    .clk(clk),
    .enable(w_pin && wr_enable || !rst_n),
    .test_enable(scan_en),
    .gclk(w_pin_clk)
  );

  trc_clock_gate u_time_pin_gate (
    .clk(clk),
    .enable(rd_pin || wr_pin || !rst_n),
    .test_enable(scan_en),
    .gclk(time_pin_clk)
  );

  logic [47:0] ar_addr;
  logic [7:0] ar_len;
  logic [2:0] ar_size;
  logic [1:0] ar_burst;
  logic [63:0] r_data;
  logic [1:0] r_resp;
  logic [47:0] aw_addr;
  logic [7:0] aw_len;
  logic [2:0] aw_size;
  logic [1:0] aw_burst;
  logic [63:0] w_data;
  logic [7:0] w_strb;
  logic [1:0] b_resp;
  logic [TIME_WIDTH-1:0] pin_time;

  always_ff @(posedge ar_pin_clk) begin
    if (!rst_n) begin
      ar_addr <= '0;
      ar_len <= '0;
      ar_size <= '0;
      ar_burst <= '0;
    end else begin
      ar_addr <= araddr;
      ar_len <= arlen;
      ar_size <= arsize;
      ar_burst <= arburst;
    end
  end

  always_ff @(posedge r_pin_clk) begin
    if (!rst_n) begin
      r_data <= '0;
      r_resp <= '0;
    end else begin
      r_data <= rdata;
      r_resp <= rresp;
    end
  end

  always_ff @(posedge aw_pin_clk) begin
    if (!rst_n) begin
      aw_addr <= '0;
      aw_len <= '0;
      aw_size <= '0;
      aw_burst <= '0;
    end else begin
      aw_addr <= awaddr;
      aw_len <= awlen;
      aw_size <= awsize;
      aw_burst <= awburst;
    end
  end

  always_ff @(posedge w_pin_clk) begin
    if (!rst_n) begin
      w_data <= '0;
      w_strb <= '0;
    end else begin
      w_data <= wdata;
      w_strb <= wstrb;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_resp <= '0;
    end else if (b_pin && wr_enable) begin
      b_resp <= bresp;
    end
  end

  // time_now in the pin cycle is the event time, so no subtraction is needed
  always_ff @(posedge time_pin_clk) begin
    if (!rst_n) begin
      pin_time <= '0;
    end else begin
      pin_time <= time_now;
    end
  end

  // S2 counter stage
  // Each table is read in S1 and written back from S2. A transfer in S1
  // with the same ID as the one in S2 takes the S2 result instead of the
  // table, which is written only at the end of that cycle.
  logic ar_valid_out;
  logic [5:0] ar_id_out;
  logic [3:0] ar_seq_out;
  logic r_valid_out;
  logic [5:0] r_id_out;
  logic r_last_out;
  logic [3:0] r_seq_out;
  logic [7:0] r_beat_out;
  logic aw_valid_out;
  logic [5:0] aw_id_out;
  logic [3:0] aw_seq_out;
  logic [7:0] aw_wseq_out;
  logic w_valid_out;
  logic w_last_out;
  logic [7:0] w_seq_out;
  logic [7:0] w_beat_out;
  logic b_valid_out;
  logic [5:0] b_id_out;
  logic [3:0] b_seq_out;

  // per-ID tables
  logic [IDS-1:0][3:0] ar_count;
  logic [IDS-1:0][3:0] r_burst;
  logic [IDS-1:0][7:0] r_beat;
  logic [IDS-1:0][3:0] aw_count;
  logic [IDS-1:0][3:0] b_count;

  // values after the S2 transfer
  logic [3:0] ar_seq_after;
  logic [3:0] r_seq_after;
  logic [7:0] r_beat_after;
  logic [3:0] aw_seq_after;
  logic [3:0] b_seq_after;

  assign ar_seq_after = ar_seq_out + 4'd1;
  assign r_seq_after = r_last_out ? r_seq_out + 4'd1 : r_seq_out;
  assign r_beat_after = r_last_out ? 8'd0 : r_beat_out + 8'd1;
  assign aw_seq_after = aw_seq_out + 4'd1;
  assign b_seq_after = b_seq_out + 4'd1;

  // Table clocks
  // A table changes only on a transfer of its channel in S2, or while the
  // crossbar reset holds the counters, so its rows share one clock gate and
  // keep their own enables behind it. Without it each row's gate is a sink
  // of the main clock tree, which toggles in every cycle.
  logic ar_table_clk;
  logic r_table_clk;
  logic aw_table_clk;
  logic b_table_clk;

  trc_clock_gate u_ar_table_gate (
    .clk(clk),
    .enable(ar_valid_out || !counters_run),
    .test_enable(scan_en),
    .gclk(ar_table_clk)
  );

  trc_clock_gate u_r_table_gate (
    .clk(clk),
    .enable(r_valid_out || !counters_run),
    .test_enable(scan_en),
    .gclk(r_table_clk)
  );

  trc_clock_gate u_aw_table_gate (
    .clk(clk),
    .enable(aw_valid_out || !counters_run),
    .test_enable(scan_en),
    .gclk(aw_table_clk)
  );

  trc_clock_gate u_b_table_gate (
    .clk(clk),
    .enable(b_valid_out || !counters_run),
    .test_enable(scan_en),
    .gclk(b_table_clk)
  );

  for (genvar id = 0; id < IDS; id++) begin : g_table
    always_ff @(posedge ar_table_clk) begin
      if (!counters_run) begin
        ar_count[id] <= '0;
      end else if (ar_valid_out && ar_id_out == 6'(id)) begin
        ar_count[id] <= ar_seq_after;
      end
    end

    always_ff @(posedge r_table_clk) begin
      if (!counters_run) begin
        r_burst[id] <= '0;
        r_beat[id] <= '0;
      end else if (r_valid_out && r_id_out == 6'(id)) begin
        r_burst[id] <= r_seq_after;
        r_beat[id] <= r_beat_after;
      end
    end

    always_ff @(posedge aw_table_clk) begin
      if (!counters_run) begin
        aw_count[id] <= '0;
      end else if (aw_valid_out && aw_id_out == 6'(id)) begin
        aw_count[id] <= aw_seq_after;
      end
    end

    always_ff @(posedge b_table_clk) begin
      if (!counters_run) begin
        b_count[id] <= '0;
      end else if (b_valid_out && b_id_out == 6'(id)) begin
        b_count[id] <= b_seq_after;
      end
    end
  end

  // table reads with forwarding
  logic [3:0] ar_seq_read;
  logic [3:0] r_seq_read;
  logic [7:0] r_beat_read;
  logic [3:0] aw_seq_read;
  logic [3:0] b_seq_read;

  always_comb begin
    if (ar_valid_out && ar_id_out == ar_id) begin
      ar_seq_read = ar_seq_after;
    end else begin
      ar_seq_read = ar_count[ar_id];
    end
  end

  always_comb begin
    if (r_valid_out && r_id_out == r_id) begin
      r_seq_read = r_seq_after;
      r_beat_read = r_beat_after;
    end else begin
      r_seq_read = r_burst[r_id];
      r_beat_read = r_beat[r_id];
    end
  end

  always_comb begin
    if (aw_valid_out && aw_id_out == aw_id) begin
      aw_seq_read = aw_seq_after;
    end else begin
      aw_seq_read = aw_count[aw_id];
    end
  end

  always_comb begin
    if (b_valid_out && b_id_out == b_id) begin
      b_seq_read = b_seq_after;
    end else begin
      b_seq_read = b_count[b_id];
    end
  end

  // global write counters, read and updated in S1
  logic [7:0] aw_total;
  logic [7:0] w_burst;
  logic [7:0] w_beat;

  always_ff @(posedge clk) begin
    if (!counters_run) begin
      aw_total <= '0;
    end else if (aw_fire) begin
      aw_total <= aw_total + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!counters_run) begin
      w_burst <= '0;
      w_beat <= '0;
    end else if (w_fire) begin
      w_burst <= w_last ? w_burst + 8'd1 : w_burst;
      w_beat <= w_last ? 8'd0 : w_beat + 8'd1;
    end
  end

  // S2 counter registers
  always_ff @(posedge clk) begin
    if (!counters_run) begin
      ar_valid_out <= 1'b0;
      r_valid_out <= 1'b0;
      aw_valid_out <= 1'b0;
      w_valid_out <= 1'b0;
      b_valid_out <= 1'b0;
    end else begin
      ar_valid_out <= ar_fire;
      r_valid_out <= r_fire;
      aw_valid_out <= aw_fire;
      w_valid_out <= w_fire;
      b_valid_out <= b_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (!counters_run) begin
      ar_id_out <= '0;
      ar_seq_out <= '0;
    end else if (ar_fire) begin
      ar_id_out <= ar_id;
      ar_seq_out <= ar_seq_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!counters_run) begin
      r_id_out <= '0;
      r_last_out <= 1'b0;
      r_seq_out <= '0;
      r_beat_out <= '0;
    end else if (r_fire) begin
      r_id_out <= r_id;
      r_last_out <= r_last;
      r_seq_out <= r_seq_read;
      r_beat_out <= r_beat_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!counters_run) begin
      aw_id_out <= '0;
      aw_seq_out <= '0;
      aw_wseq_out <= '0;
    end else if (aw_fire) begin
      aw_id_out <= aw_id;
      aw_seq_out <= aw_seq_read;
      aw_wseq_out <= aw_total;
    end
  end

  always_ff @(posedge clk) begin
    if (!counters_run) begin
      w_last_out <= 1'b0;
      w_seq_out <= '0;
      w_beat_out <= '0;
    end else if (w_fire) begin
      w_last_out <= w_last;
      w_seq_out <= w_burst;
      w_beat_out <= w_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!counters_run) begin
      b_id_out <= '0;
      b_seq_out <= '0;
    end else if (b_fire) begin
      b_id_out <= b_id;
      b_seq_out <= b_seq_read;
    end
  end

  // S2 pushes and synchronization marks
  logic rd_take;
  logic wr_take;
  logic rd_sync_pending;
  logic wr_sync_pending;
  logic rd_sync_out;
  logic wr_sync_out;

  assign rd_take = rd_enabled && (ar_fire || r_fire);
  assign wr_take = wr_enabled && (aw_fire || w_fire || b_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_push <= 1'b0;
      wr_push <= 1'b0;
    end else begin
      rd_push <= rd_take;
      wr_push <= wr_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_sync_pending <= 1'b1;
    end else if (!rd_enabled) begin
      rd_sync_pending <= 1'b1;
    end else if (rd_take) begin
      rd_sync_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_sync_pending <= 1'b1;
    end else if (!wr_enabled) begin
      wr_sync_pending <= 1'b1;
    end else if (wr_take) begin
      wr_sync_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_sync_out <= 1'b0;
    end else if (rd_take) begin
      rd_sync_out <= rd_sync_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_sync_out <= 1'b0;
    end else if (wr_take) begin
      wr_sync_out <= wr_sync_pending;
    end
  end

  // S2 payload
  logic ar_out_clk;
  logic r_out_clk;
  logic rd_time_clk;
  logic aw_out_clk;
  logic w_out_clk;
  logic wr_time_clk;

  trc_clock_gate u_ar_out_gate (
    .clk(clk),
    .enable(ar_fire && rd_enabled || !rst_n),
    .test_enable(scan_en),
    .gclk(ar_out_clk)
  );

  trc_clock_gate u_r_out_gate (
    .clk(clk),
    .enable(r_fire && rd_enabled || !rst_n),
    .test_enable(scan_en),
    .gclk(r_out_clk)
  );

  trc_clock_gate u_rd_time_gate (
    .clk(clk),
    .enable(rd_take || !rst_n),
    .test_enable(scan_en),
    .gclk(rd_time_clk)
  );

  trc_clock_gate u_aw_out_gate (
    .clk(clk),
    .enable(aw_fire && wr_enabled || !rst_n),
    .test_enable(scan_en),
    .gclk(aw_out_clk)
  );

  trc_clock_gate u_w_out_gate (
    .clk(clk),
    .enable(w_fire && wr_enabled || !rst_n),
    .test_enable(scan_en),
    .gclk(w_out_clk)
  );

  trc_clock_gate u_wr_time_gate (
    .clk(clk),
    .enable(wr_take || !rst_n),
    .test_enable(scan_en),
    .gclk(wr_time_clk)
  );

  logic [47:0] ar_addr_out;
  logic [7:0] ar_len_out;
  logic [2:0] ar_size_out;
  logic [1:0] ar_burst_out;
  logic [63:0] r_data_out;
  logic [1:0] r_resp_out;
  logic [TIME_WIDTH-1:0] rd_time_out;
  logic [47:0] aw_addr_out;
  logic [7:0] aw_len_out;
  logic [2:0] aw_size_out;
  logic [1:0] aw_burst_out;
  logic [63:0] w_data_out;
  logic [7:0] w_strb_out;
  logic [1:0] b_resp_out;
  logic [TIME_WIDTH-1:0] wr_time_out;

  always_ff @(posedge ar_out_clk) begin
    if (!rst_n) begin
      ar_addr_out <= '0;
      ar_len_out <= '0;
      ar_size_out <= '0;
      ar_burst_out <= '0;
    end else begin
      ar_addr_out <= ar_addr;
      ar_len_out <= ar_len;
      ar_size_out <= ar_size;
      ar_burst_out <= ar_burst;
    end
  end

  always_ff @(posedge r_out_clk) begin
    if (!rst_n) begin
      r_data_out <= '0;
      r_resp_out <= '0;
    end else begin
      r_data_out <= r_data;
      r_resp_out <= r_resp;
    end
  end

  always_ff @(posedge rd_time_clk) begin
    if (!rst_n) begin
      rd_time_out <= '0;
    end else begin
      rd_time_out <= pin_time;
    end
  end

  always_ff @(posedge aw_out_clk) begin
    if (!rst_n) begin
      aw_addr_out <= '0;
      aw_len_out <= '0;
      aw_size_out <= '0;
      aw_burst_out <= '0;
    end else begin
      aw_addr_out <= aw_addr;
      aw_len_out <= aw_len;
      aw_size_out <= aw_size;
      aw_burst_out <= aw_burst;
    end
  end

  always_ff @(posedge w_out_clk) begin
    if (!rst_n) begin
      w_data_out <= '0;
      w_strb_out <= '0;
    end else begin
      w_data_out <= w_data;
      w_strb_out <= w_strb;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_resp_out <= '0;
    end else if (b_fire && wr_enabled) begin
      b_resp_out <= b_resp;
    end
  end

  always_ff @(posedge wr_time_clk) begin
    if (!rst_n) begin
      wr_time_out <= '0;
    end else begin
      wr_time_out <= pin_time;
    end
  end

  // entries
  assign rd_entry.event_time = rd_time_out;
  assign rd_entry.r_beat = r_beat_out;
  assign rd_entry.r_seq = r_seq_out;
  assign rd_entry.r_last = r_last_out;
  assign rd_entry.r_resp = r_resp_out;
  assign rd_entry.r_data = r_data_out;
  assign rd_entry.r_id = r_id_out;
  assign rd_entry.r_valid = r_valid_out;
  assign rd_entry.ar_seq = ar_seq_out;
  assign rd_entry.ar_burst = ar_burst_out;
  assign rd_entry.ar_size = ar_size_out;
  assign rd_entry.ar_len = ar_len_out;
  assign rd_entry.ar_addr = ar_addr_out;
  assign rd_entry.ar_id = ar_id_out;
  assign rd_entry.ar_valid = ar_valid_out;
  assign rd_entry.sync = rd_sync_out;

  assign wr_entry.event_time = wr_time_out;
  assign wr_entry.b_seq = b_seq_out;
  assign wr_entry.b_resp = b_resp_out;
  assign wr_entry.b_id = b_id_out;
  assign wr_entry.b_valid = b_valid_out;
  assign wr_entry.w_beat = w_beat_out;
  assign wr_entry.w_seq = w_seq_out;
  assign wr_entry.w_last = w_last_out;
  assign wr_entry.w_strb = w_strb_out;
  assign wr_entry.w_data = w_data_out;
  assign wr_entry.w_valid = w_valid_out;
  assign wr_entry.aw_wseq = aw_wseq_out;
  assign wr_entry.aw_seq = aw_seq_out;
  assign wr_entry.aw_burst = aw_burst_out;
  assign wr_entry.aw_size = aw_size_out;
  assign wr_entry.aw_len = aw_len_out;
  assign wr_entry.aw_addr = aw_addr_out;
  assign wr_entry.aw_id = aw_id_out;
  assign wr_entry.aw_valid = aw_valid_out;
  assign wr_entry.sync = wr_sync_out;

endmodule
