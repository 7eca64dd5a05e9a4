// Simulation model of the fakeram7_256x256 macro (sram_single_port.v)

module fakeram7_256x256 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [255:0] wd_in,
  output [255:0] rd_out
);

  sram_single_port #(
    .WORDS     (256),
    .ADDR_BITS (8),
    .WIDTH     (256)
  ) u_memory (
    .clk  (clk),
    .ce   (ce_in),
    .we   (we_in),
    .addr (addr_in),
    .wd   (wd_in),
    .rd   (rd_out)
  );

endmodule
