// 256x256 single-port SRAM with its BIST collar

module scf_sram_256x256 (
  input          clk,
  input          scan_en,
  input          ce,
  input          we,
  input  [7:0]   addr,
  input  [255:0] wdata,
  output [255:0] rdata,
  input  [15:0]  bist_ctl,
  output         bist_fail
);

  wire         macro_ce;
  wire         macro_we;
  wire [7:0]   macro_addr;
  wire [255:0] macro_wdata;

  scf_bist_collar_wide u_collar (
    .clk        (clk),
    .bist_ctl   (bist_ctl),
    .func_pins  ({ce, we, addr, wdata}),
    .macro_pins ({macro_ce, macro_we, macro_addr, macro_wdata}),
    .read_data  (rdata),
    .bist_fail  (bist_fail)
  );

  // Clock gate
  // The macro's clock runs only in cycles with an access, from the function or from
  // BIST, because the macro takes clock power at every edge. Shift passes every edge.
  wire macro_clk;

  scf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (scan_en),
    .gclk        (macro_clk)
  );

  fakeram7_256x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
