// Simulation model of the fakeram7_128x64 macro (sram_single_port.v)

module fakeram7_128x64 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [6:0]  addr_in,
  input  [63:0] wd_in,
  output [63:0] rd_out
);

  sram_single_port #(
    .WORDS     (128),
    .ADDR_BITS (7),
    .WIDTH     (64)
  ) u_memory (
    .clk  (clk),
    .ce   (ce_in),
    .we   (we_in),
    .addr (addr_in),
    .wd   (wd_in),
    .rd   (rd_out)
  );

endmodule
