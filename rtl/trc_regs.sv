// Register map in the trace domain. An access arrives as a one-cycle bus_req
// from the register port and is answered in the next cycle with bus_ack and
// the read data. Every register loads only on its own write, and every
// output to the units comes straight from a flop.
module trc_regs
  import trc_pkg::*;
#(
  parameter int WATCHPOINTS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic bus_req,
  input  logic bus_we,
  input  logic [9:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic bus_ack,
  output logic [31:0] bus_rdata,

  input  logic [TIME_WIDTH-1:0] time_now,
  input  logic [SOURCES-1:0] overrun_set,
  input  logic [SOURCES-1:0][7:0] level,

  output logic [SOURCES-1:0] src_enable,
  output logic [7:0] stall_mode,
  output logic [7:0] start_mode,
  output logic [7:0] arb_limit,
  output logic [SOURCES-1:0][7:0] threshold,
  output logic [CORES-1:0][WATCHPOINTS-1:0][9:0] wp_ctrl,
  output logic [CORES-1:0][WATCHPOINTS-1:0][47:0] wp_lo,
  output logic [CORES-1:0][WATCHPOINTS-1:0][47:0] wp_hi,
  output logic [CORES-1:0][WATCHPOINTS-1:0][63:0] wp_data,
  output logic [CORES-1:0][WATCHPOINTS-1:0][63:0] wp_mask
);

  // addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_ENABLE = 10'h001;
  localparam logic [9:0] ADDR_STALL_MODE = 10'h002;
  localparam logic [9:0] ADDR_START_MODE = 10'h003;
  localparam logic [9:0] ADDR_ARB_LIMIT = 10'h004;
  localparam logic [9:0] ADDR_OVERRUN = 10'h005;
  localparam logic [9:0] ADDR_TIME_LO = 10'h006;
  localparam logic [9:0] ADDR_TIME_HI = 10'h007;
  localparam logic [9:0] ADDR_THRESHOLD = 10'h010;
  localparam logic [9:0] ADDR_LEVEL = 10'h020;
  localparam logic [9:0] ADDR_WP = 10'h100;

  localparam logic [31:0] ID_VALUE = 32'h4742_5443;
  localparam logic [7:0] ARB_LIMIT_RESET = 8'd16;
  localparam logic [7:0] THRESHOLD_RESET = 8'd96;

  function automatic logic [7:0] clamp_threshold(input logic [7:0] value);
    if (value < 8'(THRESHOLD_MIN)) begin
      return 8'(THRESHOLD_MIN);
    end
    if (value > 8'(FIFO_WORDS)) begin
      return 8'(FIFO_WORDS);
    end
    return value;
  endfunction

  function automatic logic [9:0] wp_address(input int core, input int wp, input int word);
    return ADDR_WP + 10'(core * 'h80 + wp * 'h10 + word);
  endfunction

  logic write;

  assign write = bus_req && bus_we;

  // Configuration clock
  // Every configuration register loads only on a write or in reset, so all
  // of them share one clock gate, and their own write enables stay behind
  // it. Without it each register's gate is a sink of the main clock tree,
  // which toggles in every cycle whether or not the units trace.
  logic config_clk;

  trc_clock_gate u_config_gate (
    .clk(clk),
    .enable(write || !rst_n),
    .test_enable(scan_en),
    .gclk(config_clk)
  );

  // source control
  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      src_enable <= '0;
    end else if (write && bus_addr == ADDR_ENABLE) begin
      src_enable <= bus_wdata[SOURCES-1:0];
    end
  end

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      stall_mode <= '0;
    end else if (write && bus_addr == ADDR_STALL_MODE) begin
      stall_mode <= bus_wdata[7:0];
    end
  end

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      start_mode <= '0;
    end else if (write && bus_addr == ADDR_START_MODE) begin
      start_mode <= bus_wdata[7:0];
    end
  end

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      arb_limit <= ARB_LIMIT_RESET;
    end else if (write && bus_addr == ADDR_ARB_LIMIT) begin
      arb_limit <= bus_wdata[7:0];
    end
  end

  // overrun flags
  // A drop reported in the same cycle as a clear of its bit sets it again,
  // so that no drop goes unreported.
  logic [SOURCES-1:0] overrun;
  logic overrun_write;
  logic [SOURCES-1:0] overrun_clear;

  assign overrun_write = write && bus_addr == ADDR_OVERRUN;
  assign overrun_clear = overrun_write ? bus_wdata[SOURCES-1:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun <= '0;
    end else if (overrun_write || overrun_set != '0) begin
      overrun <= (overrun & ~overrun_clear) | overrun_set;
    end
  end

  // thresholds
  // The written value is kept for reads, and the clamped copy beside it
  // drives the units, so no unit has the compare on its path.
  logic [SOURCES-1:0][7:0] threshold_written;

  for (genvar source = 0; source < SOURCES; source++) begin : g_threshold
    always_ff @(posedge config_clk) begin
      if (!rst_n) begin
        threshold_written[source] <= THRESHOLD_RESET;
        threshold[source] <= THRESHOLD_RESET;
      end else if (write && bus_addr == ADDR_THRESHOLD + 10'(source)) begin
        threshold_written[source] <= bus_wdata[7:0];
        threshold[source] <= clamp_threshold(bus_wdata[7:0]);
      end
    end
  end

  // watchpoints
  for (genvar core = 0; core < CORES; core++) begin : g_core
    for (genvar wp = 0; wp < WATCHPOINTS; wp++) begin : g_wp
      logic [8:0] word_write;

      for (genvar word = 0; word < 9; word++) begin : g_word
        assign word_write[word] = write && bus_addr == wp_address(core, wp, word);
      end

      always_ff @(posedge config_clk) begin
        if (!rst_n) begin
          wp_ctrl[core][wp] <= '0;
        end else if (word_write[0]) begin
          wp_ctrl[core][wp] <= bus_wdata[9:0];
        end
      end

      always_ff @(posedge config_clk) begin
        if (!rst_n) begin
          wp_lo[core][wp][31:0] <= '0;
        end else if (word_write[1]) begin
          wp_lo[core][wp][31:0] <= bus_wdata;
        end
      end

      always_ff @(posedge config_clk) begin
        if (!rst_n) begin
          wp_lo[core][wp][47:32] <= '0;
        end else if (word_write[2]) begin
          wp_lo[core][wp][47:32] <= bus_wdata[15:0];
        end
      end

      always_ff @(posedge config_clk) begin
        if (!rst_n) begin
          wp_hi[core][wp][31:0] <= '0;
        end else if (word_write[3]) begin
          wp_hi[core][wp][31:0] <= bus_wdata;
        end
      end

      always_ff @(posedge config_clk) begin
        if (!rst_n) begin
          wp_hi[core][wp][47:32] <= '0;
        end else if (word_write[4]) begin
          wp_hi[core][wp][47:32] <= bus_wdata[15:0];
        end
      end

      always_ff @(posedge config_clk) begin
        if (!rst_n) begin
          wp_data[core][wp][31:0] <= '0;
        end else if (word_write[5]) begin
          wp_data[core][wp][31:0] <= bus_wdata;
        end
      end

      always_ff @(posedge config_clk) begin
        if (!rst_n) begin
          wp_data[core][wp][63:32] <= '0;
        end else if (word_write[6]) begin
          wp_data[core][wp][63:32] <= bus_wdata;
        end
      end

      always_ff @(posedge config_clk) begin
        if (!rst_n) begin
          wp_mask[core][wp][31:0] <= '0;
        end else if (word_write[7]) begin
          wp_mask[core][wp][31:0] <= bus_wdata;
        end
      end

      always_ff @(posedge config_clk) begin
        if (!rst_n) begin
          wp_mask[core][wp][63:32] <= '0;
        end else if (word_write[8]) begin
          wp_mask[core][wp][63:32] <= bus_wdata;
        end
      end
    end
  end

  // read multiplexer
  // Built as an OR of decoded terms, because the addresses never overlap
  // and a flat OR tree is shallower than a priority chain.
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;

    read_value |= (bus_addr == ADDR_ID) ? ID_VALUE : '0;
    read_value |= (bus_addr == ADDR_ENABLE) ? 32'(src_enable) : '0;
    read_value |= (bus_addr == ADDR_STALL_MODE) ? 32'(stall_mode) : '0;
    read_value |= (bus_addr == ADDR_START_MODE) ? 32'(start_mode) : '0;
    read_value |= (bus_addr == ADDR_ARB_LIMIT) ? 32'(arb_limit) : '0;
    read_value |= (bus_addr == ADDR_OVERRUN) ? 32'(overrun) : '0;
    read_value |= (bus_addr == ADDR_TIME_LO) ? time_now[31:0] : '0;
    read_value |= (bus_addr == ADDR_TIME_HI) ? 32'(time_now[TIME_WIDTH-1:32]) : '0;

    for (int source = 0; source < SOURCES; source++) begin
      read_value |= (bus_addr == ADDR_THRESHOLD + 10'(source)) ? 32'(threshold_written[source]) : '0;
      read_value |= (bus_addr == ADDR_LEVEL + 10'(source)) ? 32'(level[source]) : '0;
    end

    for (int core = 0; core < CORES; core++) begin
      for (int wp = 0; wp < WATCHPOINTS; wp++) begin
        read_value |= (bus_addr == wp_address(core, wp, 0)) ? 32'(wp_ctrl[core][wp]) : '0;
        read_value |= (bus_addr == wp_address(core, wp, 1)) ? wp_lo[core][wp][31:0] : '0;
        read_value |= (bus_addr == wp_address(core, wp, 2)) ? 32'(wp_lo[core][wp][47:32]) : '0;
        read_value |= (bus_addr == wp_address(core, wp, 3)) ? wp_hi[core][wp][31:0] : '0;
        read_value |= (bus_addr == wp_address(core, wp, 4)) ? 32'(wp_hi[core][wp][47:32]) : '0;
        read_value |= (bus_addr == wp_address(core, wp, 5)) ? wp_data[core][wp][31:0] : '0;
        read_value |= (bus_addr == wp_address(core, wp, 6)) ? wp_data[core][wp][63:32] : '0;
        read_value |= (bus_addr == wp_address(core, wp, 7)) ? wp_mask[core][wp][31:0] : '0;
        read_value |= (bus_addr == wp_address(core, wp, 8)) ? wp_mask[core][wp][63:32] : '0;
      end
    end
  end

  // answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_ack <= 1'b0;
    end else begin
      bus_ack <= bus_req;
    end
  end

  // A write answers with zero, since the port shows no data for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_rdata <= '0;
    end else if (bus_req) begin
      bus_rdata <= bus_we ? '0 : read_value;
    end
  end

endmodule
