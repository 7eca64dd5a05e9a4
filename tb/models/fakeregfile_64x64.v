// Simulation model of the fakeregfile_64x64 macro (sram_register_file.v)

module fakeregfile_64x64 (
  input         rclk,
  input         ren_in,
  input  [5:0]  raddr_in,
  output [63:0] rdata_out,
  input         wclk,
  input         wen_in,
  input  [5:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  sram_register_file #(
    .WORDS     (64),
    .ADDR_BITS (6),
    .WIDTH     (64)
  ) u_memory (
    .rclk  (rclk),
    .ren   (ren_in),
    .raddr (raddr_in),
    .rdata (rdata_out),
    .wclk  (wclk),
    .wen   (wen_in),
    .waddr (waddr_in),
    .wdata (wdata_in),
    .wmask (wmask_in)
  );

endmodule
