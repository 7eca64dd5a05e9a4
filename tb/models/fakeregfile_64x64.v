// Simulation model of the fakeregfile_64x64 macro
//
// Read data is registered and holds until the next read. A read and a write of
// one word in one cycle read the old word. A bit can be made to read stuck
// (sram_stuck_bit.v).

module fakeregfile_64x64 (
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  localparam WORDS = 64;
  localparam ADDR_BITS = 6;
  localparam WIDTH = 64;

  reg [WIDTH-1:0] memory [0:WORDS-1];
  integer index;

  // Stuck bit injection
  wire [ADDR_BITS-1:0] stuck_address;
  wire [WIDTH-1:0]     stuck_keep;
  wire [WIDTH-1:0]     stuck_set;

  sram_stuck_bit #(
    .WORDS     (WORDS),
    .ADDR_BITS (ADDR_BITS),
    .WIDTH     (WIDTH)
  ) u_stuck (
    .address (stuck_address),
    .keep    (stuck_keep),
    .set     (stuck_set)
  );

  // Read port
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      if (raddr_in == stuck_address) begin
        rdata_out <= (memory[raddr_in] & stuck_keep) | stuck_set;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= {WIDTH{1'bx}};
    end
  end

  // Write port with bit mask
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (index = 0; index < WORDS; index = index + 1) begin
        memory[index] <= {WIDTH{1'bx}};
      end
    end
  end

endmodule
