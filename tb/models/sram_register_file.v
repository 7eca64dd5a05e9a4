// Register file model behind the fakeregfile models: one read and one write port
//
// Read data is registered and holds until the next read. A read and a write of
// one word in one cycle read the old word. A bit can be made to read stuck
// (sram_stuck_bit.v).

module sram_register_file #(
  parameter WORDS = 64,
  parameter ADDR_BITS = 6,
  parameter WIDTH = 64
) (
  input                      rclk,
  input                      ren,
  input      [ADDR_BITS-1:0] raddr,
  output reg [WIDTH-1:0]     rdata,
  input                      wclk,
  input                      wen,
  input      [ADDR_BITS-1:0] waddr,
  input      [WIDTH-1:0]     wdata,
  input      [WIDTH-1:0]     wmask
);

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
    if (ren === 1'b1 && ^raddr !== 1'bx) begin
      if (raddr == stuck_address) begin
        rdata <= (memory[raddr] & stuck_keep) | stuck_set;
      end else begin
        rdata <= memory[raddr];
      end
    end else if (ren !== 1'b0) begin
      rdata <= {WIDTH{1'bx}};
    end
  end

  // Write port with bit mask
  always @(posedge wclk) begin
    if (wen === 1'b1 && ^waddr !== 1'bx) begin
      memory[waddr] <= (memory[waddr] & ~wmask) | (wdata & wmask);
    end else if (wen !== 1'b0) begin
      for (index = 0; index < WORDS; index = index + 1) begin
        memory[index] <= {WIDTH{1'bx}};
      end
    end
  end

endmodule
