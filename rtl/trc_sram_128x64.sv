// Two-port 128 x 64 SRAM on one clock.
module trc_sram_128x64 (
  input  logic clk,
  input  logic scan_en,
  input  logic wen,
  input  logic [6:0] waddr,
  input  logic [63:0] wdata,
  input  logic ren,
  input  logic [6:0] raddr,
  output logic [63:0] rdata
);

  // The macro's clock runs only in cycles that read or write. Its two clock
  // pins take about 50 fF, which toggled in every idle cycle before.
  logic sram_clk;

  trc_clock_gate u_gate (
    .clk(clk),
    .enable(wen || ren),
    .test_enable(scan_en),
    .gclk(sram_clk)
  );

  // The packer always writes whole words. The bit mask is tied high, which also keeps its 64
  // wires out of the SRAM column.
  fakeregfile_128x64 u_macro (
    .wclk(sram_clk),
    .wen_in(wen),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in({64{1'b1}}),
    .rclk(sram_clk),
    .ren_in(ren),
    .raddr_in(raddr),
    .rdata_out(rdata)
  );

endmodule
