// Simulation model of the fakeram_256x128 macro (sram_single_port.v)

module fakeram_256x128 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [127:0] wd_in,
  output [127:0] rd_out
);

  sram_single_port #(
    .WORDS     (256),
    .ADDR_BITS (8),
    .WIDTH     (128)
  ) u_memory (
    .clk  (clk),
    .ce   (ce_in),
    .we   (we_in),
    .addr (addr_in),
    .wd   (wd_in),
    .rd   (rd_out)
  );

endmodule
