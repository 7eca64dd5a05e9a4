// 64x64 register file (one read, one write port) with its BIST collar

module scf_sram_rf64x64 (
  input         clk,
  input         scan_en,
  input         ren,
  input  [5:0]  raddr,
  output [63:0] rdata,
  input         wen,
  input  [5:0]  waddr,
  input  [63:0] wdata,
  input  [63:0] wmask,
  input  [15:0] bist_ctl,
  output        bist_fail
);

  wire        macro_ren;
  wire [5:0]  macro_raddr;
  wire        macro_wen;
  wire [5:0]  macro_waddr;
  wire [63:0] macro_wdata;
  wire [63:0] macro_wmask;

  scf_bist_collar #(
    .WIDTH     (64),
    .ADDR_BITS (6),
    .TWO_PORT  (1)
  ) u_collar (
    .clk        (clk),
    .bist_ctl   (bist_ctl),
    .func_pins  ({ren, raddr, wen, waddr, wdata, wmask}),
    .macro_pins ({macro_ren, macro_raddr, macro_wen, macro_waddr, macro_wdata, macro_wmask}),
    .read_data  (rdata),
    .bist_fail  (bist_fail)
  );

  // Clock gates, one a port
  // Each clock pin takes power at every edge, so it runs only in cycles in which its port
  // is used, by the function or by BIST. Shift passes every edge.
  wire read_clk;
  wire write_clk;

  scf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (macro_ren),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  scf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (macro_wen),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wclk      (write_clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
  );

endmodule
